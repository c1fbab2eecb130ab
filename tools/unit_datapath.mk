# unit testbenches of the basis generator, lane and converter, and the
# datapath smoke run of the whole block, under Verilator and Poppy

UNIT_DP_DIR := tests/unit/datapath
UNIT_DP_BUILD := build/datapath
UNIT_DP_VECTORS := $(UNIT_DP_BUILD)/vectors
UNIT_DP_BENCHES := tb_basis_gen tb_lane tb_int2float
UNIT_DP_CASES := random_lag7 lag31 lag0 saturate zero
UNIT_DP_PYTHON ?= python3
UNIT_DP_SEED ?= 1

UNIT_DP_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNIT_DP_SRAM_FILES := $(UNIT_DP_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(UNIT_DP_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(UNIT_DP_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

UNIT_DP_VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
UNIT_DP_POPPY := poppy sim --timescale 1ns/1ps --threads 1

.PHONY: unit-datapath unit-datapath-units unit-datapath-smoke unit-datapath-vectors

# vectors and traces from the model
$(UNIT_DP_VECTORS)/counts.svh: $(UNIT_DP_DIR)/make_vectors.py model/wheatear_model.py model/fp32.py
	$(UNIT_DP_PYTHON) $(UNIT_DP_DIR)/make_vectors.py $(UNIT_DP_VECTORS)

unit-datapath-vectors: $(UNIT_DP_VECTORS)/counts.svh

$(UNIT_DP_BUILD)/trace/%/expected.hex: tests/cases/%.hex model/wheatear_model.py model/fp32.py
	$(UNIT_DP_PYTHON) model/wheatear_model.py --trace $< $(UNIT_DP_BUILD)/trace/$* > /dev/null

# $(call unit_dp_verdict,LOG,RC,EXPECT): pass when a good run passes or a
# corrupted run fails, each with its own line in the log
define unit_dp_verdict
if [ "$(3)" = pass ]; then \
  if [ $(2) -eq 0 ] && grep -q '^PASS:' $(1) && ! grep -q 'FAIL:' $(1); then echo pass; else echo fail; fi; \
else \
  if [ $(2) -ne 0 ] && grep -q 'FAIL:' $(1) && ! grep -q '^PASS:' $(1); then echo pass; else echo fail; fi; \
fi
endef

# unit benches
define unit_dp_bench
$(UNIT_DP_BUILD)/verilator/$(1)/$(1): $(UNIT_DP_DIR)/$(1).f $(shell cat $(UNIT_DP_DIR)/$(1).f) $(UNIT_DP_VECTORS)/counts.svh
	@mkdir -p $(UNIT_DP_BUILD)/verilator/$(1)
	$(UNIT_DP_VERILATOR) -I$(UNIT_DP_VECTORS) -f $(UNIT_DP_DIR)/$(1).f --top-module $(1) \
	  -Mdir $(UNIT_DP_BUILD)/verilator/$(1) -o $(1) > $(UNIT_DP_BUILD)/$(1).verilator_build.log 2>&1 \
	  || { tail -20 $(UNIT_DP_BUILD)/$(1).verilator_build.log; exit 1; }

.PHONY: $(UNIT_DP_BUILD)/$(1).results
$(UNIT_DP_BUILD)/$(1).results: $(UNIT_DP_BUILD)/verilator/$(1)/$(1)
	@rc=0; $$< +vectors=$(UNIT_DP_VECTORS) > $(UNIT_DP_BUILD)/$(1).verilator.log 2>&1 || rc=$$$$?; \
	  echo "$(1) verilator $$$$($(call unit_dp_verdict,$(UNIT_DP_BUILD)/$(1).verilator.log,$$$$rc,pass))" > $$@
	@rc=0; $(UNIT_DP_POPPY) -I$(UNIT_DP_VECTORS) -f $(UNIT_DP_DIR)/$(1).f --top $(1) --seed $(UNIT_DP_SEED) \
	  +vectors=$(UNIT_DP_VECTORS) > $(UNIT_DP_BUILD)/$(1).poppy.log 2>&1 || rc=$$$$?; \
	  echo "$(1) poppy $$$$($(call unit_dp_verdict,$(UNIT_DP_BUILD)/$(1).poppy.log,$$$$rc,pass))" >> $$@
	@rc=0; $$< +vectors=$(UNIT_DP_VECTORS) +corrupt > $(UNIT_DP_BUILD)/$(1).corrupt.log 2>&1 || rc=$$$$?; \
	  echo "$(1) corrupt-vector-caught $$$$($(call unit_dp_verdict,$(UNIT_DP_BUILD)/$(1).corrupt.log,$$$$rc,fail))" >> $$@
endef

$(foreach bench,$(UNIT_DP_BENCHES),$(eval $(call unit_dp_bench,$(bench))))

# Smoke runs of the block. The stand-in solver checks every matrix word that
# the datapath writes against the model's trace, at each lane count. The run
# with the real solver checks LAG and the coefficients at the ports.
define unit_dp_top_build
$(UNIT_DP_BUILD)/verilator/$(1)_lanes$(2)/tb: $(UNIT_DP_DIR)/$(1).f $(shell cat $(UNIT_DP_DIR)/$(1).f)
	@mkdir -p $(UNIT_DP_BUILD)/verilator/$(1)_lanes$(2)
	$(UNIT_DP_VERILATOR) -DFUNCTIONAL -GLANES=$(2) $(UNIT_DP_SRAM_FILES) -f $(UNIT_DP_DIR)/$(1).f \
	  --top-module tb_datapath_top -Mdir $(UNIT_DP_BUILD)/verilator/$(1)_lanes$(2) -o tb \
	  > $(UNIT_DP_BUILD)/$(1)_lanes$(2).verilator_build.log 2>&1 \
	  || { tail -20 $(UNIT_DP_BUILD)/$(1)_lanes$(2).verilator_build.log; exit 1; }
endef

$(foreach lanes,1 2 3,$(eval $(call unit_dp_top_build,tb_datapath_stub,$(lanes))))
$(eval $(call unit_dp_top_build,tb_datapath_top,2))

define unit_dp_stub_run
.PHONY: $(UNIT_DP_BUILD)/stub_lanes$(1).results
$(UNIT_DP_BUILD)/stub_lanes$(1).results: $(UNIT_DP_BUILD)/verilator/tb_datapath_stub_lanes$(1)/tb \
  $(foreach case,$(UNIT_DP_CASES),$(UNIT_DP_BUILD)/trace/$(case)/expected.hex)
	@rm -f $$@
	@for case in $(UNIT_DP_CASES); do \
	  log=$(UNIT_DP_BUILD)/stub_lanes$(1)_$$$$case.log; rc=0; \
	  $$< +case=tests/cases/$$$$case.hex +trace=$(UNIT_DP_BUILD)/trace/$$$$case > $$$$log 2>&1 || rc=$$$$?; \
	  echo "smoke stub lanes $(1) $$$$case $$$$($(call unit_dp_verdict,$$$$log,$$$$rc,pass))" >> $$@; \
	done
endef

$(foreach lanes,1 2 3,$(eval $(call unit_dp_stub_run,$(lanes))))

.PHONY: $(UNIT_DP_BUILD)/smoke.results
$(UNIT_DP_BUILD)/smoke.results: $(UNIT_DP_BUILD)/verilator/tb_datapath_top_lanes2/tb
	@rc=0; $< +case=tests/cases/random_lag7.hex > $(UNIT_DP_BUILD)/smoke.verilator.log 2>&1 || rc=$$?; \
	  echo "smoke verilator $$($(call unit_dp_verdict,$(UNIT_DP_BUILD)/smoke.verilator.log,$$rc,pass))" > $@
	@rc=0; $(UNIT_DP_POPPY) -DFUNCTIONAL $(UNIT_DP_SRAM_FILES) -f $(UNIT_DP_DIR)/tb_datapath_top.f \
	  --top tb_datapath_top --seed $(UNIT_DP_SEED) +case=tests/cases/random_lag7.hex \
	  > $(UNIT_DP_BUILD)/smoke.poppy.log 2>&1 || rc=$$?; \
	  echo "smoke poppy $$($(call unit_dp_verdict,$(UNIT_DP_BUILD)/smoke.poppy.log,$$rc,pass))" >> $@
	@rc=0; $< +case=tests/cases/random_lag7.hex +corrupt > $(UNIT_DP_BUILD)/smoke.corrupt.log 2>&1 || rc=$$?; \
	  echo "smoke corrupt-expectation-caught $$($(call unit_dp_verdict,$(UNIT_DP_BUILD)/smoke.corrupt.log,$$rc,fail))" >> $@
	@grep -h "^phase\|^LANES\|^LAG\|^BUILD_CYCLES\|build cycles a term" $(UNIT_DP_BUILD)/smoke.verilator.log >> $@

unit-datapath-units: $(foreach bench,$(UNIT_DP_BENCHES),$(UNIT_DP_BUILD)/$(bench).results)
	@cat $^

unit-datapath-smoke: $(foreach lanes,1 2 3,$(UNIT_DP_BUILD)/stub_lanes$(lanes).results) $(UNIT_DP_BUILD)/smoke.results
	@cat $^

unit-datapath: unit-datapath-units unit-datapath-smoke
	@cat $(foreach bench,$(UNIT_DP_BENCHES),$(UNIT_DP_BUILD)/$(bench).results) \
	  $(foreach lanes,1 2 3,$(UNIT_DP_BUILD)/stub_lanes$(lanes).results) \
	  $(UNIT_DP_BUILD)/smoke.results > $(UNIT_DP_BUILD)/summary.txt
	@! grep -q ' fail$$' $(UNIT_DP_BUILD)/summary.txt
	@echo "unit-datapath: $$(grep -c ' pass$$' $(UNIT_DP_BUILD)/summary.txt) passed, 0 failed"
