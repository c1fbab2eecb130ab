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

# The whole sign-off of the released layout and then of each ECO on it, each
# followed by the project's own checks of that layout. The run first rebuilds
# the released layout and compares its final DEF, and a derivative's run
# release 1.0's too. Every part runs, and any failure fails the target at
# the end.
ECOS := eco1
.PHONY: signoff-own signoff-layout-run
signoff:
	@status=0; \
	$(MAKE) --no-print-directory release-def-check || status=1; \
	$(if $(filter-out wheatear_dpd,$(TOP)),$(MAKE) --no-print-directory DESIGN=wheatear_dpd release-def-check || status=1;) \
	$(MAKE) --no-print-directory signoff-layout-run || status=1; \
	for eco in $(ECOS); do \
	  $(MAKE) --no-print-directory ECO=$$eco signoff-layout-run || status=1; \
	done; \
	exit $$status

# one layout: the released one, or with ECO=NAME that ECO's
signoff-layout-run: $(SYNTH_NETLIST) $(MACRO_DEF) $(MACRO_GDS) $(HANDOFF_VIEWS) $(SCAN_ENABLE_REPORT)
	@status=0; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	exit $$status

# An ECO's layout also has its pin loads checked; the released ones are over
# the bounds that the ECO was made for.
signoff-own:
	@status=0; \
	for check in scan-shift four-state dft-negative equiv-final equiv-final-negative; do \
	  $(MAKE) --no-print-directory $$check NETLIST=$(MACRO_NETLIST) LAYOUT_DEF=$(MACRO_DEF) || status=1; \
	done; \
	$(MAKE) --no-print-directory layout-figures LAYOUT_DEF=$(MACRO_DEF) LAYOUT_SPEF=$(HANDOFF)/$(TOP)_%.spef || status=1; \
	$(PYTHON) scripts/check_floorplan.py $(MACRO_DEF) || status=1; \
	$(MAKE) --no-print-directory pin-order-check || status=1; \
	$(MAKE) --no-print-directory pin-timing-check || status=1; \
	$(if $(ECO),$(MAKE) --no-print-directory pin-load-check || status=1;) \
	exit $$status
