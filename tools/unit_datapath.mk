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
# $(call unit_dp_top_build,FILE_LIST,LANES[,TOP]), TOP tb_datapath_top unless named
define unit_dp_top_build
$(UNIT_DP_BUILD)/verilator/$(1)_lanes$(2)/tb: $(UNIT_DP_DIR)/$(1).f $(shell cat $(UNIT_DP_DIR)/$(1).f)
	@mkdir -p $(UNIT_DP_BUILD)/verilator/$(1)_lanes$(2)
	$(UNIT_DP_VERILATOR) -DFUNCTIONAL -GLANES=$(2) $(UNIT_DP_SRAM_FILES) -f $(UNIT_DP_DIR)/$(1).f \
	  --top-module $(if $(3),$(3),tb_datapath_top) -Mdir $(UNIT_DP_BUILD)/verilator/$(1)_lanes$(2) -o tb \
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

# Alignment lag sums, tb_lag_sums at one and two lanes: the products handed to
# each lane in every 512 + LANES - 1 cycle pass, including its first cycle, and
# the 40-bit dump and the binary32 word of each of the 32 lag words as they are
# written, against the model's trace. The negative runs give the bench a trace
# with the first product of one lag counted twice, once in lane 0's lag 12 and
# once in lane 1's lag 13 at two lanes, and must fail. At two lanes a third
# negative run raises the sequencer's lane_valid in the first cycle of pass 7,
# in which B1 leads TX: the lanes must be seen to take a 513th sample, lag 13's
# sum must differ, and the near_tie case's LAG flips to 14.
UNIT_DP_LAG_LANES := 1 2
UNIT_DP_LAG_CASES := random_lag7 lag31 saturate near_tie
UNIT_DP_LAG_BAD_CASE := near_tie
UNIT_DP_LAG_BAD_LAGS := 12 13
UNIT_DP_LAG_INJECT_PASS := 7
UNIT_DP_LAG_INJECT_LAG := 13
UNIT_DP_LAG_INJECT_FLIP := 14

.PHONY: unit-lag-sums

$(foreach lanes,$(UNIT_DP_LAG_LANES),$(eval $(call unit_dp_top_build,tb_lag_sums,$(lanes),tb_lag_sums)))

$(UNIT_DP_BUILD)/lag_sums_bad/$(UNIT_DP_LAG_BAD_CASE)_lag%/lag_sums_int.hex: tests/cases/$(UNIT_DP_LAG_BAD_CASE).hex \
  $(UNIT_DP_BUILD)/trace/$(UNIT_DP_LAG_BAD_CASE)/expected.hex $(UNIT_DP_DIR)/lag_sums_bad.py
	$(UNIT_DP_PYTHON) $(UNIT_DP_DIR)/lag_sums_bad.py $< $(UNIT_DP_BUILD)/trace/$(UNIT_DP_LAG_BAD_CASE) $(@D) $* > /dev/null

define unit_dp_lag_run
.PHONY: $(UNIT_DP_BUILD)/lag_sums_lanes$(1).results
$(UNIT_DP_BUILD)/lag_sums_lanes$(1).results: $(UNIT_DP_BUILD)/verilator/tb_lag_sums_lanes$(1)/tb \
  $(foreach case,$(UNIT_DP_LAG_CASES),$(UNIT_DP_BUILD)/trace/$(case)/expected.hex) \
  $(foreach lag,$(UNIT_DP_LAG_BAD_LAGS),$(UNIT_DP_BUILD)/lag_sums_bad/$(UNIT_DP_LAG_BAD_CASE)_lag$(lag)/lag_sums_int.hex)
	@rm -f $$@
	@for case in $(UNIT_DP_LAG_CASES); do \
	  log=$(UNIT_DP_BUILD)/lag_sums_lanes$(1)_$$$$case.log; rc=0; \
	  $$< +case=tests/cases/$$$$case.hex +trace=$(UNIT_DP_BUILD)/trace/$$$$case > $$$$log 2>&1 || rc=$$$$?; \
	  echo "lag-sums lanes $(1) $$$$case $$$$($(call unit_dp_verdict,$$$$log,$$$$rc,pass))" >> $$@; \
	done
	@for lag in $(UNIT_DP_LAG_BAD_LAGS); do \
	  log=$(UNIT_DP_BUILD)/lag_sums_lanes$(1)_bad_lag$$$$lag.log; rc=0; \
	  $$< +case=tests/cases/$(UNIT_DP_LAG_BAD_CASE).hex \
	    +trace=$(UNIT_DP_BUILD)/lag_sums_bad/$(UNIT_DP_LAG_BAD_CASE)_lag$$$$lag > $$$$log 2>&1 || rc=$$$$?; \
	  verdict=$$$$($(call unit_dp_verdict,$$$$log,$$$$rc,fail)); \
	  grep -q "^FAIL: lag $$$$lag: lane $$$$((lag % $(1))) dump" $$$$log || verdict=fail; \
	  echo "lag-sums lanes $(1) $(UNIT_DP_LAG_BAD_CASE) lag $$$$lag one-product-too-many-caught $$$$verdict" >> $$@; \
	done
	@if [ $(1) -gt 1 ]; then \
	  log=$(UNIT_DP_BUILD)/lag_sums_lanes$(1)_inject_pass$(UNIT_DP_LAG_INJECT_PASS).log; rc=0; \
	  $$< +case=tests/cases/$(UNIT_DP_LAG_BAD_CASE).hex +trace=$(UNIT_DP_BUILD)/trace/$(UNIT_DP_LAG_BAD_CASE) \
	    +inject_lead=$(UNIT_DP_LAG_INJECT_PASS) > $$$$log 2>&1 || rc=$$$$?; \
	  verdict=$$$$($(call unit_dp_verdict,$$$$log,$$$$rc,fail)); \
	  grep -q "^FAIL: lane 0, pass $$$$(($(UNIT_DP_LAG_INJECT_PASS) - 1)): sample 512, one past" $$$$log || verdict=fail; \
	  grep -q "^FAIL: lag $(UNIT_DP_LAG_INJECT_LAG): lane 1 dump" $$$$log || verdict=fail; \
	  grep -q "^FAIL: LAG $(UNIT_DP_LAG_INJECT_FLIP), model $(UNIT_DP_LAG_INJECT_LAG)" $$$$log || verdict=fail; \
	  echo "lag-sums lanes $(1) $(UNIT_DP_LAG_BAD_CASE) sample-in-first-cycle-of-pass-$(UNIT_DP_LAG_INJECT_PASS)-caught $$$$verdict" >> $$@; \
	fi
endef

$(foreach lanes,$(UNIT_DP_LAG_LANES),$(eval $(call unit_dp_lag_run,$(lanes))))

unit-lag-sums: $(foreach lanes,$(UNIT_DP_LAG_LANES),$(UNIT_DP_BUILD)/lag_sums_lanes$(lanes).results)
	@cat $^ > $(UNIT_DP_BUILD)/lag_sums_summary.txt
	@cat $(UNIT_DP_BUILD)/lag_sums_summary.txt
	@grep -h '^LANES' $(foreach lanes,$(UNIT_DP_LAG_LANES),$(UNIT_DP_BUILD)/lag_sums_lanes$(lanes)_near_tie.log) || true
	@! grep -q ' fail$$' $(UNIT_DP_BUILD)/lag_sums_summary.txt
	@echo "unit-lag-sums: $$(grep -c ' pass$$' $(UNIT_DP_BUILD)/lag_sums_summary.txt) passed, 0 failed"
