# sign-off runs; each --only or --early run has its own folder

SIGNOFF_DIR := $(BUILD)/signoff_runs

.PHONY: early-synth
early: $(PLACE_DEF)
	signoff run $(CONFIG) --early $(PLACE_DEF) --out $(SIGNOFF_DIR)/early

early-synth: $(SYNTH_NETLIST)
	signoff run $(CONFIG) --early $(SYNTH_NETLIST) --out $(SIGNOFF_DIR)/early_synth

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_DIR)/bench

signoff: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	signoff run $(CONFIG)
