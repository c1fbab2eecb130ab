# eco4's RTL (eco2's with eco/eco4.patch), one lane

TOP := wheatear_dpd
BUILD := build/wheatear_dpd_eco4
DESIGN_JSON := designs/wheatear_dpd_eco4.json
