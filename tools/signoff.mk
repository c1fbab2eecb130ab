# sign-off runs; each --only or --early run has its own folder

SIGNOFF_DIR := $(BUILD)/signoff_runs
# SIGNOFF_FLAGS=--record has the whole run write its figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: early-synth
early: $(PLACE_DEF)
	signoff run $(CONFIG) --early $(PLACE_DEF) --out $(SIGNOFF_DIR)/early

early-synth: $(SYNTH_NETLIST)
	signoff run $(CONFIG) --early $(SYNTH_NETLIST) --out $(SIGNOFF_DIR)/early_synth

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/bench

# The whole sign-off, then the project's own checks of the routed block. Every
# part runs, and any failure fails the target at the end.
.PHONY: signoff-own
# A derivative's run first rebuilds release 1.0 and compares its final DEF.
signoff: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS) $(HANDOFF_VIEWS) $(SCAN_ENABLE_REPORT)
	@status=0; \
	$(if $(filter-out wheatear_dpd,$(TOP)),$(MAKE) --no-print-directory release-def-check || status=1;) \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	exit $$status

signoff-own:
	@status=0; \
	for check in scan-shift four-state dft-negative equiv-final equiv-final-negative; do \
	  $(MAKE) --no-print-directory $$check NETLIST=$(FINAL_NETLIST) || status=1; \
	done; \
	$(MAKE) --no-print-directory layout-figures LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SPEF=$(BUILD)/handoff/$(TOP)_%.spef || status=1; \
	$(PYTHON) scripts/check_floorplan.py $(FINAL_DEF) || status=1; \
	$(MAKE) --no-print-directory pin-order-check || status=1; \
	$(MAKE) --no-print-directory pin-timing-check || status=1; \
	exit $$status
