# Wheatear-DPD build

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place equiv early bench test signoff FORCE

PYTHON ?= python3
THREADS ?= 4

# The design to build. Release 1.0, wheatear_dpd, is the default. A
# derivative brings its own settings in designs/NAME.mk.
DESIGN ?= wheatear_dpd
TOP := $(DESIGN)
LANES ?= 1
BUILD := build
DESIGN_JSON := design.json
SYNTH_PARAMETERS = LANES=$(LANES)
# the functional mode's constraints, which synthesis and layout time against
FUNC_SDC := constraints/func.sdc
FLOW_SETTINGS :=
PIN_TABLE := pin order
PICTURE := layout
-include designs/$(DESIGN).mk
FLOW := $(BUILD)/flow

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# ECO=NAME takes that ECO of the released layout for the hand-off views, the
# chip view, the sign-off configuration and the own checks. eco1 is the
# pin-load ECO of release 1.2; without ECO they take the flow's final layout.
ECO ?=
ECO_SUFFIX := $(if $(ECO),_$(ECO))
CONFIG := signoff/$(TOP)$(ECO_SUFFIX).toml

# An ECO that changes the logic brings a design description of its own, whose
# RTL (a patched copy) its layout is checked against, and names the layout it
# is made on. eco2 is the power recovery ECO on eco1, or on the flow's final
# layout for a design without eco1 (ECO2_BASE = flow).
# eco3 adds spare cells alone, so it is checked against eco2's RTL; eco4 on
# eco3 brings its own.
ECO_DESIGN_wheatear_dpd_eco3 := wheatear_dpd_eco2
ECO_DESIGN := $(if $(ECO),$(or $(ECO_DESIGN_$(TOP)$(ECO_SUFFIX)),$(if $(wildcard designs/$(TOP)$(ECO_SUFFIX).json),$(TOP)$(ECO_SUFFIX))))
CHECK_RTL_FILES := $(if $(ECO_DESIGN),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(ECO_DESIGN).json"))["files"]))'),$(RTL_FILES))
ECO2_BASE ?= eco1
ECO_BASE_eco2 = $(ECO2_BASE)
ECO_BASE_eco3 := eco2
ECO_BASE_eco4 := eco3

# stage results, shared by the make includes
SYNTH_DIR := $(FLOW)/1_synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := $(SYNTH_DIR)/$(TOP).sdc
FLOORPLAN_DEF := $(FLOW)/2_floorplan/$(TOP).def
PLACE_DEF := $(FLOW)/3_place/$(TOP).def
FINAL_DEF := $(FLOW)/final/$(TOP).def
FINAL_GDS := $(FLOW)/final/$(TOP).gds
# the layout that is handed off, and where its views and checks go
MACRO_RESULTS := $(if $(ECO),$(BUILD)/$(ECO),$(FLOW))
MACRO_ODB := $(MACRO_RESULTS)/final/$(TOP).odb
MACRO_DEF := $(MACRO_RESULTS)/final/$(TOP).def
MACRO_NETLIST := $(MACRO_RESULTS)/final/$(TOP).v
MACRO_GDS := $(MACRO_RESULTS)/final/$(TOP).gds
HANDOFF := $(BUILD)/handoff$(ECO_SUFFIX)
CHIP_VIEW := $(BUILD)/chip_view$(ECO_SUFFIX)

# Pin loads that the pin-load ECO holds the inputs to, in pF, from the
# specification's "Pin loads"
PIN_LOAD_MAX := 0.015
CLOCK_PIN_LOAD_MAX := 0.025

# Content stamps
# A stage depends on a stamp that holds the hash of its inputs' content and
# settings. The stamp is rewritten only when the hash changes, so a fresh
# checkout with new file dates reuses the results already in build/.
# $(call content_stamp,STAMP,INPUT_FILES,SETTINGS)
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

# eco2's RTL: a copy of rtl/ with eco/eco2.patch applied, which eco2's design
# descriptions name (designs/*_eco2.json). The released RTL is not changed.
ECO2_RTL := build/eco2/rtl
ECO2_RTL_FILES := $(patsubst rtl/%,$(ECO2_RTL)/%,$(wildcard rtl/*.sv)) $(ECO2_RTL)/dpd_terms.sv $(ECO2_RTL)/dpd_build_mask.sv
$(eval $(call content_stamp,build/eco2/rtl.sha,$(wildcard rtl/*.sv) eco/eco2.patch,))

$(ECO2_RTL_FILES) &: build/eco2/rtl.sha
	rm -rf $(ECO2_RTL)
	mkdir -p $(ECO2_RTL)
	cp rtl/*.sv $(ECO2_RTL)/
	patch -p1 -s -d $(dir $(ECO2_RTL)) < eco/eco2.patch

.PHONY: eco2-rtl
eco2-rtl: $(ECO2_RTL_FILES)

# eco4's sources: eco2's RTL, the model and the testbench, with eco/eco4.patch
# (STATUS bit 4, LAG_LIMIT, in the RTL and the model) and eco/eco4_bench.patch
# (the bench's tests of it) applied. The released sources are not changed.
ECO4_SRC := build/eco4/src
ECO4_PATCHES := eco/eco4.patch eco/eco4_bench.patch
ECO4_SRC_FILES := $(patsubst $(ECO2_RTL)/%,$(ECO4_SRC)/rtl/%,$(ECO2_RTL_FILES)) $(ECO4_SRC)/model/wheatear_model.py \
  $(patsubst tb/%,$(ECO4_SRC)/tb/%,$(wildcard tb/*.sv tb/*.svh)) $(ECO4_SRC)/tests/cases/lag1.hex
$(eval $(call content_stamp,build/eco4/src.sha,$(ECO2_RTL_FILES) $(wildcard model/*.py tb/*.sv tb/*.svh tests/cases/*.hex) $(ECO4_PATCHES),))

$(ECO4_SRC_FILES) &: build/eco4/src.sha
	rm -rf $(ECO4_SRC)
	mkdir -p $(ECO4_SRC)/rtl $(ECO4_SRC)/model $(ECO4_SRC)/tb $(ECO4_SRC)/tests/cases
	cp $(ECO2_RTL)/*.sv $(ECO4_SRC)/rtl/
	cp model/*.py $(ECO4_SRC)/model/
	cp -r tb/* $(ECO4_SRC)/tb/
	cp tests/cases/*.hex $(ECO4_SRC)/tests/cases/
	for patch in $(ECO4_PATCHES); do patch -p1 -s -d $(ECO4_SRC) < $$patch || exit 1; done
	$(PYTHON) $(ECO4_SRC)/model/make_cases.py --outdir $(ECO4_SRC)/tests/cases lag1

.PHONY: eco4-src
eco4-src: $(ECO4_SRC_FILES)

# eco4's LAG_LIMIT runs must fail on RTL without LAG_LIMIT (eco2's) and on
# eco4's with the SINGULAR term taken out of it. Each is run from a design
# description of its own under build/eco4/negative, which keeps eco4's bench
# and only the runs of test lag_limit. A failure counts when its first
# mismatch is a STATUS check and not one of the bench's own.
ECO4_NEGATIVE := build/eco4/negative
ECO4_NO_SINGULAR := $(ECO4_NEGATIVE)/no_singular_rtl/dpd_ring_node.sv
.PHONY: eco4-bench-negative

$(ECO4_NO_SINGULAR): $(ECO4_SRC)/rtl/dpd_ring_node.sv
	@mkdir -p $(@D)
	sed 's/^\(  assign lag_limit = status_done && \)!copy_singular && /\1/' $< > $@
	@test $$(diff $< $@ | grep -c '^>') -eq 1 || { echo "FAIL: the SINGULAR term was not taken out"; exit 1; }

# $(call eco4_negative_json,NAME,FROM,TO): eco4's description with FROM replaced by TO in its RTL
# paths, rewritten only when it changes, since the bench's build depends on it
define eco4_negative_json
$(PYTHON) -c 'import json, sys; d = json.load(open("designs/wheatear_dpd_eco4.json")); \
  d["files"] = [f.replace(sys.argv[2], sys.argv[3]) for f in d["files"]]; \
  d["bench"]["plusargs"] = [p for p in d["bench"]["plusargs"] if "lag_limit" in p]; \
  json.dump(d, open(sys.argv[1], "w"), indent=2)' $(ECO4_NEGATIVE)/$(1).json.new $(2) $(3); \
cmp -s $(ECO4_NEGATIVE)/$(1).json.new $(ECO4_NEGATIVE)/$(1).json && rm $(ECO4_NEGATIVE)/$(1).json.new \
  || mv $(ECO4_NEGATIVE)/$(1).json.new $(ECO4_NEGATIVE)/$(1).json
endef

eco4-bench-negative: $(ECO4_SRC_FILES) $(ECO2_RTL_FILES) $(ECO4_NO_SINGULAR)
	@mkdir -p $(ECO4_NEGATIVE)
	@$(call eco4_negative_json,eco2,$(ECO4_SRC)/rtl/,$(ECO2_RTL)/)
	@$(call eco4_negative_json,no_singular,$(ECO4_SRC)/rtl/dpd_ring_node.sv,$(ECO4_NO_SINGULAR))
	@status=0; \
	for variant in eco2 no_singular; do \
	  case $$variant in eco2) label="eco2's RTL, without LAG_LIMIT";; *) label="eco4's RTL without the SINGULAR term";; esac; \
	  runs=$(ECO4_NEGATIVE)/$$variant/tb/$(notdir $(SIM_QUICK_DIR)); \
	  rm -f $$runs/summary.txt $$runs/test=*.log; \
	  $(MAKE) --no-print-directory DESIGN=wheatear_dpd_eco4 DESIGN_JSON=$(ECO4_NEGATIVE)/$$variant.json \
	    BUILD=$(ECO4_NEGATIVE)/$$variant sim-quick > $(ECO4_NEGATIVE)/$$variant.log 2>&1; \
	  first=$$(cat $$runs/test=lag_limit*.log 2>/dev/null | grep -m1 '^BENCH FAIL at' | sed 's/^BENCH FAIL at //'); \
	  run=$$(cut -d' ' -f1 $$runs/summary.txt 2>/dev/null | tr '\n' ' ' | sed 's/ $$//'); \
	  if grep -q FAIL $$runs/summary.txt 2>/dev/null && echo "$$first" | grep -q STATUS && ! echo "$$first" | grep -q 'ns: bench:'; \
	  then echo "pass: $$label fails $$run at $$first"; \
	  else echo "FAIL: $$label is not caught by $${run:-no run} ($${first:-no mismatch}, see $(ECO4_NEGATIVE)/$$variant.log)"; status=1; fi; \
	done; \
	exit $$status

include $(sort $(wildcard tools/*.mk))

all: synth place equiv early bench

# CI checks, each run on its own so that every one is counted. The
# derivative's checks run the same targets with DESIGN set.
DERIVATIVE := wheatear_dpd_2lane
GRADE := wheatear_dpd_125mhz
ECO2_DESIGN := wheatear_dpd_eco2
ECO4_DESIGN := wheatear_dpd_eco4
TEST_CHECKS ?= model bench lane-gate synth place equiv early floorplan-check scan-shift four-state \
  $(addprefix $(DERIVATIVE)-,synth place equiv early floorplan-check) \
  $(addprefix $(GRADE)-,synth place equiv early floorplan-check) \
  eco2-rtl $(ECO2_DESIGN)-synth read-enable-check \
  $(DERIVATIVE)_eco2-synth $(DERIVATIVE)-read-enable-check \
  eco4-src $(ECO4_DESIGN)-synth $(ECO4_DESIGN)-sim-quick eco4-bench-negative

$(DERIVATIVE)-%: FORCE
	@$(MAKE) --no-print-directory DESIGN=$(DERIVATIVE) $*

$(GRADE)-%: FORCE
	@$(MAKE) --no-print-directory DESIGN=$(GRADE) $*

$(ECO2_DESIGN)-%: FORCE
	@$(MAKE) --no-print-directory DESIGN=$(ECO2_DESIGN) $*

$(ECO4_DESIGN)-%: FORCE
	@$(MAKE) --no-print-directory DESIGN=$(ECO4_DESIGN) $*

$(DERIVATIVE)_eco2-%: FORCE
	@$(MAKE) --no-print-directory DESIGN=$(DERIVATIVE)_eco2 $*

test:
	@passed=0; failed=0; \
	for check in $(TEST_CHECKS); do \
	  echo "=== $$check"; started=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check; then \
	    passed=$$((passed + 1)); result=passed; \
	  else \
	    failed=$$((failed + 1)); result=FAILED; \
	  fi; \
	  echo "=== $$check $$result in $$(( $$(date +%s) - started )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: model floorplan-check pin-order-doc pin-order-check
model:
	$(PYTHON) -m pytest -q tests

# Share of singular solves against the feedback level, from the model, for
# white and band-limited Gaussian captures (scripts/singular_level.py).
SINGULAR_LEVELS ?= -30:-3:0.5
SINGULAR_TRIALS ?= 200
SINGULAR_JOBS ?= 8
.PHONY: singular-level
singular-level:
	@mkdir -p build/singular_level
	@for kind in white band; do \
	  $(PYTHON) scripts/singular_level.py --kind $$kind --levels=$(SINGULAR_LEVELS) --trials $(SINGULAR_TRIALS) \
	    --jobs $(SINGULAR_JOBS) > build/singular_level/$$kind.txt || exit 1; \
	  cat build/singular_level/$$kind.txt; \
	done

# Floorplan and scan targets of the placed layout, or with
# FLOORPLAN_CHECK_DEF=FILE of another. A scan flop may stay off the chains
# only as an unused spare flop (spare_*, tied as it was placed) or when
# NOT_SCANNED lists it with a reason. The check is also run on a bad copy of
# the DEF for each of SCAN_FAULTS, which must fail on the flop it changed: a
# spare flop's SCE moved to an ordinary flop's scan enable net, the same
# left floating, and an ordinary flop taken off its chain. A layout without
# spare flops gets one, tied as unused, before its SCE is changed.
NOT_SCANNED := eco/not_scanned.txt
SCAN_FAULTS := spare_sce_net:--spare-sce-net spare_sce_floating:--spare-sce-floating unchained:--unchain=3
FLOORPLAN_CHECK_DEF ?= $(PLACE_DEF)
FLOORPLAN_NEGATIVE := $(BUILD)/floorplan_check$(ECO_SUFFIX)
floorplan-check: $(FLOORPLAN_CHECK_DEF)
	$(PYTHON) scripts/check_floorplan.py $(FLOORPLAN_CHECK_DEF) --not-scanned $(NOT_SCANNED)
	@mkdir -p $(FLOORPLAN_NEGATIVE)
	@status=0; \
	for fault in $(SCAN_FAULTS); do \
	  name=$${fault%%:*}; bad=$(FLOORPLAN_NEGATIVE)/$$name.def; \
	  flop=$$($(PYTHON) scripts/def_faults.py $(FLOORPLAN_CHECK_DEF) $$bad --chain-file $(DFT_CHAIN_FILE) $${fault#*:} \
	    | sed -n 's/^flop \([^ ]*\): .*/\1/p'); \
	  rc=0; $(PYTHON) scripts/check_floorplan.py $$bad --not-scanned $(NOT_SCANNED) > $(FLOORPLAN_NEGATIVE)/$$name.log 2>&1 || rc=1; \
	  rm -f $$bad; \
	  if [ $$rc -eq 1 ] && [ -n "$$flop" ] && grep '^FAIL' $(FLOORPLAN_NEGATIVE)/$$name.log | grep -qF "$$flop"; then \
	    printf '%s\n' "pass floorplan: a layout with $$name fails on $$flop"; \
	  else cat $(FLOORPLAN_NEGATIVE)/$$name.log; printf '%s\n' "FAIL floorplan: a layout with $$name did not fail on $${flop:-the changed flop}"; status=1; fi; \
	done; \
	exit $$status

# The pin order table of the integration notes is generated from the final
# DEF. The check fails when the table is stale, and is seen to fail on a copy
# of the notes with one position changed.
pin-order-doc: $(MACRO_DEF)
	$(PYTHON) scripts/pin_order.py $(MACRO_DEF) --doc doc/integration.rst --table "$(PIN_TABLE)"

# The changed copy moves the first position of this design's table by 0.12 um.
pin-order-check: $(MACRO_DEF)
	$(PYTHON) scripts/pin_order.py $(MACRO_DEF) --doc doc/integration.rst --table "$(PIN_TABLE)" --check
	@mkdir -p $(BUILD)/pin_order
	@$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); start = text.index(".. " + sys.argv[3] + " begin\n"); \
	  found = re.compile(r"^     - (\d+\.\d+)$$", re.M).search(text, start); \
	  open(sys.argv[2], "w").write(text[:found.start(1)] + "%.2f" % (float(found.group(1)) + 0.12) + text[found.end(1):])' \
	  doc/integration.rst $(BUILD)/pin_order/integration_bad.rst "$(PIN_TABLE)"
	@if $(PYTHON) scripts/pin_order.py $(MACRO_DEF) --doc $(BUILD)/pin_order/integration_bad.rst --table "$(PIN_TABLE)" --check; then \
	  echo "FAIL pin_order: a changed table passed"; exit 1; \
	else echo "pass pin_order: a changed table fails"; fi

# The pin timing tables of the integration notes are generated from the chip
# view of both corners. The check fails when a table is stale, and is seen to
# fail on a copy of the notes with one figure changed.
PIN_TIMING_TABLE = $(TOP)$(ECO_SUFFIX) pin timing
PIN_TIMING = $(PYTHON) scripts/pin_timing.py $(CHIP_VIEW)/chip_view_slow.txt $(CHIP_VIEW)/chip_view_fast.txt \
  --table "$(PIN_TIMING_TABLE)" --source "make chip-view$(if $(filter-out wheatear_dpd,$(TOP)), DESIGN=$(TOP))$(if $(ECO), ECO=$(ECO))"
.PHONY: pin-timing-doc pin-timing-check
pin-timing-doc: chip-view
	$(PIN_TIMING) --doc doc/integration.rst

# The changed copy adds 0.001 ns to the first setup figure of this design's table.
pin-timing-check: chip-view
	$(PIN_TIMING) --doc doc/integration.rst --check
	@mkdir -p $(BUILD)/pin_timing
	@$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); start = text.index(".. " + sys.argv[3] + " begin\n"); \
	  found = re.compile(r"^     - (-?\d+\.\d+)$$", re.M).search(text, start); \
	  open(sys.argv[2], "w").write(text[:found.start(1)] + "%.3f" % (float(found.group(1)) + 0.001) + text[found.end(1):])' \
	  doc/integration.rst $(BUILD)/pin_timing/integration_bad.rst "$(PIN_TIMING_TABLE)"
	@if $(PIN_TIMING) --doc $(BUILD)/pin_timing/integration_bad.rst --check; then \
	  echo "FAIL pin_timing: a changed table passed"; exit 1; \
	else echo "pass pin_timing: a changed table fails"; fi

# Each released macro must rebuild to its final DEF byte for byte, whatever a
# later revision changed in the shared scripts: release 1.0 and the two-lane
# derivative of release 1.1, with ECO=eco1 their pin-load ECOs of release
# 1.2, the 125 MHz grade of release 1.3, and with ECO=eco2 the power recovery
# ECOs of releases 1.4 and 1.5, and with ECO=eco3 and ECO=eco4 the spare-cell
# layout and the metal-only change of release 1.6. The check is also run on a
# copy with one line added, which must fail.
RELEASED_DEF_MD5_wheatear_dpd := 1dbf459aadbc180d575b48cd4e849ff0
RELEASED_DEF_MD5_wheatear_dpd_2lane := a1af39bdfb5dc9badbaa3f777aff5541
RELEASED_DEF_MD5_wheatear_dpd_eco1 := f4878343fce2dcff60aacba2d96bd603
RELEASED_DEF_MD5_wheatear_dpd_2lane_eco1 := 3aba9e46eb0cfef9fe998e2333367cee
RELEASED_DEF_MD5_wheatear_dpd_eco2 := c3f5038c737b600e5248969ecd53793e
RELEASED_DEF_MD5_wheatear_dpd_125mhz := 0c8f84be589cbffd29493bb1d7dd0c31
RELEASED_DEF_MD5_wheatear_dpd_2lane_eco2 := 7725c1dbfe06600312fc9d8126ba6731
RELEASED_DEF_MD5_wheatear_dpd_125mhz_eco2 := 5f92638c79b2d01fe161ef5bf313b0a9
RELEASED_DEF_MD5_wheatear_dpd_eco3 := 6bbe37686ddecde2d31355292c9fdf1c
RELEASED_DEF_MD5_wheatear_dpd_eco4 := 00bbcd6784c4b87da3a6e6a11eab8e69
RELEASED_DEF_MD5 := $(RELEASED_DEF_MD5_$(TOP)$(ECO_SUFFIX))
RELEASE_DEF_DIR := $(BUILD)/release_def$(ECO_SUFFIX)
.PHONY: release-def-check
release-def-check:
	@test -n "$(RELEASED_DEF_MD5)" || { echo "FAIL release-def: $(TOP)$(ECO_SUFFIX) has no released DEF"; exit 1; }
	@$(MAKE) --no-print-directory DESIGN=$(DESIGN) $(if $(filter eco2 eco3 eco4,$(ECO)),$(ECO),$(if $(ECO),pin-eco,final))
	@mkdir -p $(RELEASE_DEF_DIR)
	@{ cat $(MACRO_DEF); echo "# changed"; } > $(RELEASE_DEF_DIR)/changed.def
	@for def in $(MACRO_DEF) $(RELEASE_DEF_DIR)/changed.def; do \
	  sum=$$(md5sum $$def | cut -d' ' -f1); \
	  if [ "$$sum" = "$(RELEASED_DEF_MD5)" ]; then echo "$$def: MD5 $$sum, the released one"; \
	  else echo "$$def: MD5 $$sum differs from the released $(RELEASED_DEF_MD5)"; fi; \
	done | tee $(RELEASE_DEF_DIR)/results.txt
	@test "$$(grep -c "the released one$$" $(RELEASE_DEF_DIR)/results.txt)" -eq 1 \
	  && head -1 $(RELEASE_DEF_DIR)/results.txt | grep -q "the released one$$" \
	  && echo "pass release-def: $(TOP)$(ECO_SUFFIX) rebuilds to its released DEF, and the changed copy fails" \
	  || { echo "FAIL release-def"; exit 1; }

# Pin loads
# Every input of the handed-off layout presents at most its bound at both
# corners, read from the chip view. The check is also run on a copy of the
# slow corner's report with one input group 0.001 pF over its bound, which
# must fail.
PIN_LOAD = $(PYTHON) scripts/pin_timing.py $(CHIP_VIEW)/chip_view_slow.txt $(CHIP_VIEW)/chip_view_fast.txt \
  --max-load $(PIN_LOAD_MAX) --max-clock-load $(CLOCK_PIN_LOAD_MAX)
.PHONY: pin-load-check
pin-load-check: chip-view
	$(PIN_LOAD)
	@mkdir -p $(BUILD)/pin_load
	@$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  found = re.compile(r"^(tx_tdata/tx_tvalid .* )(\d+\.\d+)$$", re.M).search(text); \
	  open(sys.argv[2], "w").write(text[:found.start(2)] + "%.4f" % (float(sys.argv[3]) + 0.001) + text[found.end(2):])' \
	  $(CHIP_VIEW)/chip_view_slow.txt $(BUILD)/pin_load/chip_view_slow.txt $(PIN_LOAD_MAX)
	@if $(PYTHON) scripts/pin_timing.py $(BUILD)/pin_load/chip_view_slow.txt $(CHIP_VIEW)/chip_view_fast.txt \
	  --max-load $(PIN_LOAD_MAX) --max-clock-load $(CLOCK_PIN_LOAD_MAX); then \
	  echo "FAIL pin_load: a report with one input over its bound passed"; exit 1; \
	else echo "pass pin_load: a report with one input over its bound fails"; fi

# Outline and pins against the start layout
# A new layout in a released macro's place keeps that macro's units, die
# area, rows, ports, pins and pin order. The check stands in for sign-off's
# frozen check where that can't read the start (see tb/pending), and is
# also run on a copy with one pin moved by 0.12 um, which must fail.
FROZEN_START ?= build/flow/final/wheatear_dpd.def
.PHONY: frozen-outline-check
frozen-outline-check: $(MACRO_DEF)
	@$(MAKE) --no-print-directory DESIGN=wheatear_dpd final
	$(PYTHON) scripts/frozen_outline.py $(FROZEN_START) $(MACRO_DEF)
	@mkdir -p $(BUILD)/frozen_outline
	@$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  found = re.compile(r"^PINS .*?\+ (?:FIXED|PLACED) \( (-?\d+) ", re.M | re.S).search(text); \
	  open(sys.argv[2], "w").write(text[:found.start(1)] + str(int(found.group(1)) + 120) + text[found.end(1):])' \
	  $(MACRO_DEF) $(BUILD)/frozen_outline/moved.def
	@if $(PYTHON) scripts/frozen_outline.py $(FROZEN_START) $(BUILD)/frozen_outline/moved.def; then \
	  echo "FAIL frozen_outline: a layout with one pin moved passed"; exit 1; \
	else echo "pass frozen_outline: a layout with one pin moved by 0.12 um fails"; fi

# Pin timing against the revision the chip closed to
# Every pin of this design's chip view is compared at both corners with the
# reference's, and may be worse for the chip by at most the tolerance. The
# reference of an ECO of the logic is its base, and that of a new layout 1.0
# eco1. The figures that are worse are listed in the integration notes, whose
# table must be current. The check is also run on a copy of the slow corner's
# table with one input's setup 0.051 ns worse than the reference's, which must
# fail on that pin. Every part runs, and any failure fails the target at the end.
# The spare-cell layouts are held to eco1, which the chip closed to, not to
# their bases, so that small steps can't add up unlisted.
ECO_REFERENCE_eco3 := eco1
ECO_REFERENCE_eco4 := eco1
ECO_BASE_ECO := $(if $(ECO_DESIGN),$(or $(ECO_REFERENCE_$(ECO)),$(filter-out flow,$(ECO_BASE_$(ECO)))))
REFERENCE_DESIGN := $(if $(ECO_DESIGN),$(DESIGN),wheatear_dpd)
REFERENCE_ECO := $(if $(ECO_DESIGN),$(ECO_BASE_ECO),eco1)
REFERENCE_LABEL := $(if $(ECO_DESIGN),$(or $(ECO_BASE_ECO),$(TOP)),eco1)
REFERENCE ?= $(if $(ECO_DESIGN),$(BUILD)/chip_view$(if $(ECO_BASE_ECO),_$(ECO_BASE_ECO)),build/chip_view_eco1)
PIN_COMPARE_TOLERANCE := 0.05
PIN_COMPARE_TABLE = $(TOP)$(ECO_SUFFIX) pins worse than $(REFERENCE_LABEL)
PIN_COMPARE = $(PYTHON) scripts/pin_compare.py --tolerance $(PIN_COMPARE_TOLERANCE)
PIN_COMPARE_SOURCE = make pin-compare-doc$(if $(filter-out wheatear_dpd,$(TOP)), DESIGN=$(TOP))$(if $(ECO), ECO=$(ECO))
PIN_COMPARE_DOC = $(PIN_COMPARE) $(CHIP_VIEW) $(REFERENCE) --doc doc/integration.rst --table "$(PIN_COMPARE_TABLE)" \
  --source "$(PIN_COMPARE_SOURCE)"
.PHONY: pin-compare-check pin-compare-doc pin-compare-reference
pin-compare-reference:
	@$(MAKE) --no-print-directory DESIGN=$(REFERENCE_DESIGN) ECO=$(REFERENCE_ECO) chip-view

pin-compare-doc: chip-view pin-compare-reference
	$(PIN_COMPARE_DOC)

pin-compare-check: chip-view pin-compare-reference
	@status=0; \
	$(PIN_COMPARE_DOC) --check || status=1; \
	$(PIN_COMPARE) $(CHIP_VIEW) $(REFERENCE) || status=1; \
	mkdir -p $(BUILD)/pin_compare; \
	cp $(CHIP_VIEW)/chip_view_fast_pins.csv $(BUILD)/pin_compare/; \
	pin=$$($(PYTHON) -c 'import csv, sys; rows = list(csv.reader(open(sys.argv[1]))); \
	  setups = {row[0]: row[3] for row in csv.reader(open(sys.argv[2])) if row[1] == "input" and row[3] != "-"}; \
	  row = next(row for row in rows if row[1] == "input" and row[0] in setups); \
	  row[3] = "%.3f" % (float(setups[row[0]]) + 0.051); \
	  csv.writer(open(sys.argv[3], "w"), lineterminator="\n").writerows(rows); print(row[0])' \
	  $(CHIP_VIEW)/chip_view_slow_pins.csv $(REFERENCE)/chip_view_slow_pins.csv $(BUILD)/pin_compare/chip_view_slow_pins.csv) \
	  || exit 1; \
	$(PIN_COMPARE) $(BUILD)/pin_compare $(REFERENCE) > $(BUILD)/pin_compare/results.txt 2>&1; negative=$$?; \
	if [ $$negative -ne 0 ] && grep -qF "FAIL pin_compare slow setup $$pin: " $(BUILD)/pin_compare/results.txt; then \
	  echo "pass pin_compare: a view with one pin 0.051 ns worse fails"; \
	else cat $(BUILD)/pin_compare/results.txt; echo "FAIL pin_compare: a view with one pin 0.051 ns worse did not fail on $$pin"; status=1; fi; \
	exit $$status

# A new layout's ECO against 1.0 eco1
# The figures of the base that were already worse than eco1's are listed for
# the chip to re-time. The ECO may move those, but no other figure may become
# worse than eco1's by more than the tolerance. The ECO's own list of worse
# figures is generated again, and its table must be current. The check is
# also run on a copy of the slow corner's table with the setup of one input
# outside the list 0.051 ns worse than eco1's, which must fail on that pin.
LISTED_TABLE = $(TOP) pins worse than eco1
LISTED_COMPARE_TABLE = $(TOP)$(ECO_SUFFIX) pins worse than eco1
LISTED_COMPARE_DOC = $(PIN_COMPARE) $(CHIP_VIEW) build/chip_view_eco1 --doc doc/integration.rst --table "$(LISTED_COMPARE_TABLE)" \
  --source "make pin-compare-listed-doc DESIGN=$(TOP) ECO=$(ECO)"
LISTED_COMPARE = $(PIN_COMPARE) --listed doc/integration.rst "$(LISTED_TABLE)"
.PHONY: pin-compare-listed-check pin-compare-listed-doc
pin-compare-listed-doc: chip-view
	@$(MAKE) --no-print-directory DESIGN=wheatear_dpd ECO=eco1 chip-view
	$(LISTED_COMPARE_DOC)

pin-compare-listed-check: chip-view
	@$(MAKE) --no-print-directory DESIGN=wheatear_dpd ECO=eco1 chip-view
	@status=0; \
	$(LISTED_COMPARE_DOC) --check || status=1; \
	$(LISTED_COMPARE) $(CHIP_VIEW) build/chip_view_eco1 || status=1; \
	mkdir -p $(BUILD)/pin_compare_listed; \
	cp $(CHIP_VIEW)/chip_view_fast_pins.csv $(BUILD)/pin_compare_listed/; \
	pin=$$($(PYTHON) -c 'import csv, re, sys; rows = list(csv.reader(open(sys.argv[1]))); \
	  setups = {row[0]: row[3] for row in csv.reader(open(sys.argv[2])) if row[1] == "input" and row[3] != "-"}; \
	  text = open(sys.argv[4]).read(); listed = text[text.index(".. " + sys.argv[5] + " begin"):text.index(".. " + sys.argv[5] + " end")]; \
	  row = next(row for row in rows if row[1] == "input" and row[0] in setups and "``" + row[0] + "``" not in listed); \
	  row[3] = "%.3f" % (float(setups[row[0]]) + 0.051); \
	  csv.writer(open(sys.argv[3], "w"), lineterminator="\n").writerows(rows); print(row[0])' \
	  $(CHIP_VIEW)/chip_view_slow_pins.csv build/chip_view_eco1/chip_view_slow_pins.csv $(BUILD)/pin_compare_listed/chip_view_slow_pins.csv \
	  doc/integration.rst "$(LISTED_TABLE)") || exit 1; \
	$(LISTED_COMPARE) $(BUILD)/pin_compare_listed build/chip_view_eco1 > $(BUILD)/pin_compare_listed/results.txt 2>&1; negative=$$?; \
	if [ $$negative -ne 0 ] && grep -qF "FAIL pin_compare slow setup $$pin: " $(BUILD)/pin_compare_listed/results.txt; then \
	  echo "pass pin_compare: a view with $$pin, which is not listed, 0.051 ns worse than eco1 fails"; \
	else cat $(BUILD)/pin_compare_listed/results.txt; echo "FAIL pin_compare: a view with one unlisted pin 0.051 ns worse did not fail on $$pin"; status=1; fi; \
	exit $$status

# Clock arrivals against the revision the chip closed to
# Every register sink of the reference's chip view must be in this design's
# and arrive within the tolerance of the reference at both corners, as must
# each clock's mean over those sinks. A new sink fails unless it is a spare
# flop (spare_*), which is listed apart. The check is also run on two copies
# of the sink file: one with a clk sink 0.03 ns later than in the reference,
# which must fail on that sink, and one with every clk sink at the slow
# corner later by the tolerance and 0.001 ns, which must fail on the mean.
CLOCK_COMPARE_TOLERANCE := 0.02
CLOCK_COMPARE = $(PYTHON) scripts/clock_compare.py --tolerance $(CLOCK_COMPARE_TOLERANCE)
.PHONY: clock-compare-check
clock-compare-check: chip-view pin-compare-reference
	@status=0; \
	$(CLOCK_COMPARE) $(CHIP_VIEW) $(REFERENCE) || status=1; \
	mkdir -p $(BUILD)/clock_compare/sink $(BUILD)/clock_compare/mean; \
	sink=$$($(PYTHON) -c 'import csv, sys; rows = list(csv.reader(open(sys.argv[1]))); \
	  reference = {row[2]: float(row[3]) for row in csv.reader(open(sys.argv[2])) if row[:2] == ["clk", "slow"]}; \
	  moved = next(row for row in rows if row[:2] == ["clk", "slow"] and row[2] in reference); \
	  write = lambda path, rows: csv.writer(open(path, "w"), lineterminator="\n").writerows(rows); \
	  write(sys.argv[3], [row[:3] + ["%.6f" % (reference[row[2]] + 0.03)] if row is moved else row for row in rows]); \
	  write(sys.argv[4], [row[:3] + ["%.6f" % (reference[row[2]] + float(sys.argv[5]) + 0.001)] \
	    if row[:2] == ["clk", "slow"] and row[2] in reference else row for row in rows]); \
	  print(moved[2])' \
	  $(CHIP_VIEW)/clock_sinks.csv $(REFERENCE)/clock_sinks.csv $(BUILD)/clock_compare/sink/clock_sinks.csv \
	  $(BUILD)/clock_compare/mean/clock_sinks.csv $(CLOCK_COMPARE_TOLERANCE)) || exit 1; \
	$(CLOCK_COMPARE) $(BUILD)/clock_compare/sink $(REFERENCE) > $(BUILD)/clock_compare/sink/results.txt 2>&1; negative=$$?; \
	if [ $$negative -ne 0 ] && grep -qF "FAIL clock_compare clk slow sink $$sink: " $(BUILD)/clock_compare/sink/results.txt; then \
	  echo "pass clock_compare: a sink file with $$sink 0.03 ns late fails on it"; \
	else tail -n 20 $(BUILD)/clock_compare/sink/results.txt; echo "FAIL clock_compare: a sink file with one sink 0.03 ns late did not fail on $$sink"; status=1; fi; \
	$(CLOCK_COMPARE) $(BUILD)/clock_compare/mean $(REFERENCE) > $(BUILD)/clock_compare/mean/results.txt 2>&1; negative=$$?; \
	if [ $$negative -ne 0 ] && grep -q "^FAIL clock_compare clk slow mean: " $(BUILD)/clock_compare/mean/results.txt; then \
	  echo "pass clock_compare: a sink file with clk moved by $(CLOCK_COMPARE_TOLERANCE) ns and 0.001 fails on the mean"; \
	else tail -n 20 $(BUILD)/clock_compare/mean/results.txt; echo "FAIL clock_compare: a sink file with clk moved by $(CLOCK_COMPARE_TOLERANCE) ns and 0.001 did not fail on the mean"; status=1; fi; \
	exit $$status

# Spare cells
# eco3 places 44 spare-cell groups on eco2, and eco4 reconnects a few of them
# by metal. The check reads the final DEF of ECO=eco3 or ECO=eco4, and for
# eco4 compares it with eco3's. It is also run on two copies of that DEF,
# each of which must fail: one with a spare input taken off its tie net,
# and one without group SPARE_DROP_GROUP (its cells, tie nets and pins).
SPARE_DEF ?= $(MACRO_DEF)
SPARE_START ?= $(BUILD)/eco3/final/$(TOP).def
SPARE_DROP_GROUP ?= g07
SPARE_NEGATIVE := $(BUILD)/spare_cells
SPARE_CELLS = $(PYTHON) scripts/spare_cells.py --stage $(ECO) $(if $(filter eco4,$(ECO)),--start $(SPARE_START))
.PHONY: spare-cell-check
spare-cell-check:
	@case "$(ECO)" in eco3|eco4) ;; *) echo "FAIL spare_cells: give ECO=eco3 or ECO=eco4"; exit 1;; esac
	@status=0; \
	$(SPARE_CELLS) $(SPARE_DEF) || status=1; \
	mkdir -p $(SPARE_NEGATIVE); \
	pin=$$($(PYTHON) scripts/spare_negatives.py floating $(SPARE_DEF) $(SPARE_NEGATIVE)/$(ECO)_floating.def) || exit 1; \
	$(SPARE_CELLS) $(SPARE_NEGATIVE)/$(ECO)_floating.def > $(SPARE_NEGATIVE)/$(ECO)_floating.txt 2>&1; negative=$$?; \
	if [ $$negative -ne 0 ] && grep -qF "FAIL spare_cells: $$pin is floating" $(SPARE_NEGATIVE)/$(ECO)_floating.txt; then \
	  echo "pass spare_cells: a copy with $$pin floating fails"; \
	else tail -n 20 $(SPARE_NEGATIVE)/$(ECO)_floating.txt; echo "FAIL spare_cells: a copy with $$pin floating did not fail on it"; status=1; fi; \
	$(PYTHON) scripts/spare_negatives.py without-group --group $(SPARE_DROP_GROUP) $(SPARE_DEF) $(SPARE_NEGATIVE)/$(ECO)_without_group.def \
	  > /dev/null || exit 1; \
	$(SPARE_CELLS) $(SPARE_NEGATIVE)/$(ECO)_without_group.def > $(SPARE_NEGATIVE)/$(ECO)_without_group.txt 2>&1; negative=$$?; \
	if [ $$negative -ne 0 ] && grep -qF "FAIL spare_cells: group $(SPARE_DROP_GROUP) is missing" $(SPARE_NEGATIVE)/$(ECO)_without_group.txt; then \
	  echo "pass spare_cells: a copy without group $(SPARE_DROP_GROUP) fails"; \
	else tail -n 20 $(SPARE_NEGATIVE)/$(ECO)_without_group.txt; echo "FAIL spare_cells: a copy without group $(SPARE_DROP_GROUP) did not fail on it"; status=1; fi; \
	exit $$status

# The integration notes' table of eco3's spare groups, from the list that
# make eco3 writes beside the final DEF. The check fails when the table is
# stale, and is seen to fail on a list with one group moved by 1 um.
SPARE_TABLE = $(PYTHON) scripts/spare_table.py --doc doc/integration.rst --table "wheatear_dpd_eco3 spare groups" \
  --source "make spare-table-doc"
.PHONY: spare-table-doc spare-table-check
spare-table-doc: $(BUILD)/eco3/final/spare_groups.txt
	$(SPARE_TABLE) $<

spare-table-check: $(BUILD)/eco3/final/spare_groups.txt
	$(SPARE_TABLE) $< --check
	@mkdir -p $(BUILD)/spare_table
	@awk '!done && !/^#/ { $$3 = sprintf("%.1f", $$3 + 1); done = 1 } { print }' $< > $(BUILD)/spare_table/moved.txt
	@if $(SPARE_TABLE) $(BUILD)/spare_table/moved.txt --check > /dev/null 2>&1; then \
	  echo "FAIL spare_table: a list with one group moved passed"; exit 1; \
	else echo "pass spare_table: a list with one group moved by 1 um fails"; fi

# Layers against the start stream
# A metal-only ECO may change Metal1 to Metal5 and Via1 to Via4, and no
# other layer. Both streams are XORed layer by layer over the whole die. The
# check is also run on a copy of the new stream with every instance of its
# top cell moved by one site (0.48 um in x), which must fail on a base layer.
GDS_COMPARE_NEW ?= $(MACRO_GDS)
GDS_COMPARE_START ?= $(BUILD)/eco3/final/$(TOP).gds
GDS_NEGATIVE := $(BUILD)/gds_compare
GDS_COMPARE = $(KLAYOUT_PYTHON) scripts/gds_compare.py --threads $(THREADS) \
  --layer-properties $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
.PHONY: gds-compare-check
gds-compare-check:
	@status=0; \
	$(GDS_COMPARE) $(GDS_COMPARE_START) $(GDS_COMPARE_NEW) || status=1; \
	mkdir -p $(GDS_NEGATIVE); \
	$(KLAYOUT_PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); \
	  [top.transform(instance, db.DCplxTrans(0.48, 0)) for instance in list(top.each_inst())]; layout.write(sys.argv[2])' \
	  $(GDS_COMPARE_NEW) $(GDS_NEGATIVE)/$(TOP)$(ECO_SUFFIX)_shifted.gds || exit 1; \
	$(GDS_COMPARE) $(GDS_COMPARE_START) $(GDS_NEGATIVE)/$(TOP)$(ECO_SUFFIX)_shifted.gds > $(GDS_NEGATIVE)/$(TOP)$(ECO_SUFFIX)_shifted.txt 2>&1; negative=$$?; \
	if [ $$negative -ne 0 ] && grep -q "^Activ.drawing .* FAIL differs$$" $(GDS_NEGATIVE)/$(TOP)$(ECO_SUFFIX)_shifted.txt; then \
	  echo "pass gds_compare: a copy with every cell moved by 0.48 um fails on Activ"; \
	else tail -n 20 $(GDS_NEGATIVE)/$(TOP)$(ECO_SUFFIX)_shifted.txt; echo "FAIL gds_compare: a copy with every cell moved by 0.48 um did not fail on Activ"; status=1; fi; \
	rm -f $(GDS_NEGATIVE)/$(TOP)$(ECO_SUFFIX)_shifted.gds; \
	exit $$status

# The read-enable check on the handed-off layout's netlist
.PHONY: read-enable-check-final
read-enable-check-final:
	@$(MAKE) --no-print-directory read-enable-check-netlist RE_NETLIST=$(MACRO_NETLIST)

# Hand-off views of the routed block
.PHONY: handoff
handoff: $(HANDOFF_VIEWS)

# Timing and layout checks of the routed block, each sign-off group in a
# folder of its own
ROUTE_CHECKS := $(BUILD)/flow_route
.PHONY: signoff-timing signoff-layout
signoff-timing: $(SYNTH_NETLIST) $(FINAL_DEF)
	signoff run $(CONFIG) --only slack,clocks,electrical --out $(ROUTE_CHECKS)/so_timing

signoff-layout: $(FINAL_DEF)
	signoff run $(CONFIG) --only routing,antenna,placement,grid,macros --out $(ROUTE_CHECKS)/so_layout

FORCE:
