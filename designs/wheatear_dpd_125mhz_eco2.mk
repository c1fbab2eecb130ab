# eco2's RTL in the 125 MHz grade's top

TOP := wheatear_dpd_125mhz
BUILD := build/wheatear_dpd_125mhz_eco2
DESIGN_JSON := designs/wheatear_dpd_125mhz_eco2.json
FUNC_SDC := constraints/func_125mhz.sdc
SYNTH_PARAMETERS :=
