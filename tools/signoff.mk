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

# The whole sign-off of the design's layout and then of each ECO on it, each
# followed by the project's own checks of that layout. The run first rebuilds
# the released layouts of RELEASE_CHECKS (DESIGN or DESIGN:ECO) and compares
# their final DEFs: the design's own and, for a derivative, release 1.0's. A
# design's settings may name others and its own ECOS. Every part runs, and
# any failure fails the target at the end.
# Release 1.0's own make signoff rebuilds it, eco1 and eco2 to their released
# DEFs and signs off only the spare-cell layouts eco3 and eco4 on them.
ECOS_wheatear_dpd := eco3 eco4
ECOS ?= $(or $(ECOS_$(DESIGN)),eco1)
RELEASED_ECOS = $(foreach eco,$(ECOS),$(if $(RELEASED_DEF_MD5_$(TOP)_$(eco)),$(DESIGN):$(eco)))
RELEASE_CHECKS_wheatear_dpd := wheatear_dpd wheatear_dpd:eco1 wheatear_dpd:eco2
RELEASE_CHECKS ?= $(or $(RELEASE_CHECKS_$(DESIGN)),$(if $(RELEASED_DEF_MD5),$(DESIGN))) $(RELEASED_ECOS) \
  $(if $(filter-out wheatear_dpd,$(TOP)),wheatear_dpd)
SIGNOFF_BASE_wheatear_dpd := no
SIGNOFF_BASE ?= $(or $(SIGNOFF_BASE_$(DESIGN)),yes)
.PHONY: signoff-own signoff-layout-run
signoff:
	@status=0; \
	for check in $(RELEASE_CHECKS); do \
	  design=$${check%%:*}; eco=$$(echo $$check | sed -n 's/^.*://p'); \
	  $(MAKE) --no-print-directory DESIGN=$$design ECO=$$eco release-def-check || status=1; \
	done; \
	$(if $(filter yes,$(SIGNOFF_BASE)),$(MAKE) --no-print-directory signoff-layout-run || status=1;) \
	for eco in $(ECOS); do \
	  $(MAKE) --no-print-directory ECO=$$eco signoff-layout-run || status=1; \
	done; \
	exit $$status

# one layout: the released one, or with ECO=NAME that ECO's
signoff-layout-run: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(MACRO_DEF) $(MACRO_GDS) $(HANDOFF_VIEWS) $(SCAN_ENABLE_REPORT)
	@status=0; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	exit $$status

# An ECO's layout also has its pin loads checked; the released ones are over
# the bounds that the ECO was made for. A design's settings may add checks of
# its layout in LAYOUT_EXTRA_CHECKS, and an ECO its own in ECO_CHECKS_NAME:
# eco2 keeps eco1's pin timing and clock arrivals, is proved equal to its
# patched synthesis, fails on eco1's netlist, and reads only what each term
# uses.
LAYOUT_EXTRA_CHECKS ?=
ECO_CHECKS_eco2 := pin-compare-check clock-compare-check equiv-eco-synth equiv-eco-base-negative read-enable-check-final
# eco3 keeps eco2's logic, and eco4 is proved against its patched RTL with
# eco3's netlist as the negative; both keep eco1's pin timing and clocks, and
# have their spares checked. eco4's GDS differs from eco3's in metal alone,
# and its bench runs on its netlist.
ECO_CHECKS_eco3 := pin-compare-check clock-compare-check equiv-eco-synth read-enable-check-final spare-cell-check
ECO_CHECKS_eco4 := $(ECO_CHECKS_eco3) equiv-eco-base-negative gds-compare-check
signoff-own:
	@status=0; \
	for check in scan-shift four-state dft-negative equiv-final equiv-final-negative; do \
	  $(MAKE) --no-print-directory $$check NETLIST=$(MACRO_NETLIST) LAYOUT_DEF=$(MACRO_DEF) || status=1; \
	done; \
	$(MAKE) --no-print-directory layout-figures LAYOUT_DEF=$(MACRO_DEF) LAYOUT_SPEF=$(HANDOFF)/$(TOP)_%.spef || status=1; \
	$(MAKE) --no-print-directory floorplan-check FLOORPLAN_CHECK_DEF=$(MACRO_DEF) || status=1; \
	$(MAKE) --no-print-directory pin-order-check || status=1; \
	$(MAKE) --no-print-directory pin-timing-check || status=1; \
	for check in $(if $(ECO),pin-load-check) $(LAYOUT_EXTRA_CHECKS) $(ECO_CHECKS_$(ECO)); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status
