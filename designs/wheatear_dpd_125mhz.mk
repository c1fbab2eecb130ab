# 125 MHz speed grade of the one-lane macro: its own build folder, design
# description, functional-mode constraints and layout settings

BUILD := build/wheatear_dpd_125mhz
DESIGN_JSON := designs/wheatear_dpd_125mhz.json
FUNC_SDC := constraints/func_125mhz.sdc
FLOW_SETTINGS := flow/wheatear_dpd_125mhz.tcl
# The grade keeps release 1.0's pins, so its DEF is checked against 1.0's table.
PIN_TABLE := pin order
PICTURE := layout_125mhz
SYNTH_PARAMETERS :=

# Sign-off: the grade has no ECO and no released layout of its own. It checks
# release 1.0's and 1.0 eco1's final DEFs, and its own layout's pin loads and
# pin timing against 1.0 eco1's.
ECOS :=
RELEASE_CHECKS := wheatear_dpd wheatear_dpd:eco1
LAYOUT_EXTRA_CHECKS := frozen-outline-check pin-load-check pin-compare-check

# The layout's ECO stage trims its pins to the pin figures of 1.0 eco1.
PIN_REFERENCE_DESIGN := wheatear_dpd
PIN_REFERENCE_ECO := eco1
PIN_REFERENCE := build/eco1/final/reports/pin_figures.csv
