# eco2's RTL (release 1.0's with eco/eco2.patch), one lane

TOP := wheatear_dpd
BUILD := build/wheatear_dpd_eco2
DESIGN_JSON := designs/wheatear_dpd_eco2.json
