# Two-lane derivative: its own build folder, design description and layout settings

LANES := 2
BUILD := build/wheatear_dpd_2lane
DESIGN_JSON := designs/wheatear_dpd_2lane.json
SYNTH_PARAMETERS :=
FLOW_SETTINGS := flow/wheatear_dpd_2lane.tcl
PIN_TABLE := two-lane pin order
PICTURE := layout_2lane

# Power recovery ECO eco2 on eco1: the new paths stay above eco1's released
# worst setup slack
ECOS := eco1 eco2
ECO2_BASE_SETUP_SLACK := 0.375
# the close view of eco2's mask logic, its buffers and TX's enable gates
ECO2_CLOSE_AREA := 2040 200 2300 460
