# 125 MHz speed grade of the one-lane macro: its own build folder, design
# description, functional-mode constraints and layout settings

BUILD := build/wheatear_dpd_125mhz
DESIGN_JSON := designs/wheatear_dpd_125mhz.json
FUNC_SDC := constraints/func_125mhz.sdc
FLOW_SETTINGS := flow/wheatear_dpd_125mhz.tcl
PIN_TABLE := 125 MHz pin order
PICTURE := layout_125mhz
SYNTH_PARAMETERS :=
