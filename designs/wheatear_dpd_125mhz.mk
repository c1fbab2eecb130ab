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

# Sign-off: the grade's own final DEF, release 1.0's and 1.0 eco1's, then the
# grade and its power recovery ECO eco2, which is made on the grade's final
# layout. The grade's pin loads and pin timing are checked against 1.0 eco1's,
# and eco2's pins against the grade's and against 1.0 eco1's outside the
# grade's listed figures.
ECOS := eco2
ECO2_BASE := flow
ECO2_BASE_SETUP_SLACK := 0.476
RELEASE_CHECKS = $(DESIGN) $(RELEASED_ECOS) wheatear_dpd wheatear_dpd:eco1
LAYOUT_EXTRA_CHECKS = frozen-outline-check $(if $(ECO),pin-compare-listed-check,pin-load-check pin-compare-check)
# the close view of eco2's mask logic and B3's enable gates
ECO2_CLOSE_AREA := 940 200 1160 320

# The layout's ECO stage trims its pins to the pin figures of 1.0 eco1.
PIN_REFERENCE_DESIGN := wheatear_dpd
PIN_REFERENCE_ECO := eco1
PIN_REFERENCE := build/eco1/final/reports/pin_figures.csv
