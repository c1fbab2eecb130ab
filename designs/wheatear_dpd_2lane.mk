# Two-lane derivative: its own build folder, design description and layout settings

LANES := 2
BUILD := build/wheatear_dpd_2lane
DESIGN_JSON := designs/wheatear_dpd_2lane.json
SYNTH_PARAMETERS :=
FLOW_SETTINGS := flow/wheatear_dpd_2lane.tcl
PIN_TABLE := two-lane pin order
PICTURE := layout_2lane
