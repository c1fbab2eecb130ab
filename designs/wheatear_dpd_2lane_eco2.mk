# eco2's RTL at two lanes

LANES := 2
TOP := wheatear_dpd_2lane
BUILD := build/wheatear_dpd_2lane_eco2
DESIGN_JSON := designs/wheatear_dpd_2lane_eco2.json
SYNTH_PARAMETERS :=
