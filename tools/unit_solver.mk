# unit testbenches of the FMA and the solver under Verilator and Poppy, and
# synthesis checks of both with gatesyn

UNIT_SOLVER_DIR := tests/unit/solver
UNIT_SOLVER_BUILD := build/solver
UNIT_SOLVER_PYTHON ?= python3
UNIT_SOLVER_SEED ?= 1
UNIT_SOLVER_THREADS ?= 4
UNIT_SOLVER_VECTORS ?= 250000
UNIT_SOLVER_RANDOM_CASES ?= 8

UNIT_SOLVER_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNIT_SOLVER_SRAM_MODEL := $(UNIT_SOLVER_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(UNIT_SOLVER_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v
UNIT_SOLVER_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
UNIT_SOLVER_LIB := $(UNIT_SOLVER_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
UNIT_SOLVER_LEF := $(UNIT_SOLVER_CELLS)/lef/sg13g2_tech.lef

UNIT_SOLVER_VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -DFUNCTIONAL
UNIT_SOLVER_POPPY := poppy sim --timescale 1ns/1ps --threads 1 -DFUNCTIONAL
UNIT_SOLVER_GATESYN := gatesyn --lib $(UNIT_SOLVER_LIB) --lef $(UNIT_SOLVER_LEF) \
  --threads $(UNIT_SOLVER_THREADS) --same-polarity --sdc $(UNIT_SOLVER_DIR)/unit_clock.sdc

UNIT_SOLVER_FMA_FILES := $(shell cat $(UNIT_SOLVER_DIR)/tb_dpd_fma.f)
UNIT_SOLVER_SOLVER_FILES := $(shell cat $(UNIT_SOLVER_DIR)/tb_dpd_solver.f)
UNIT_SOLVER_MODEL := model/fp32.py model/wheatear_model.py
UNIT_SOLVER_CASES := $(sort $(wildcard tests/cases/*.hex))

.PHONY: unit-solver unit-solver-data solver-synth

# test data from the reference model
$(UNIT_SOLVER_BUILD)/fma_vectors.hex: $(UNIT_SOLVER_DIR)/fma_vectors.py $(UNIT_SOLVER_MODEL)
	@mkdir -p $(@D)
	$(UNIT_SOLVER_PYTHON) $< --count $(UNIT_SOLVER_VECTORS) --seed $(UNIT_SOLVER_SEED) $@

$(UNIT_SOLVER_BUILD)/fma_vectors_bad.hex: $(UNIT_SOLVER_DIR)/fma_vectors.py $(UNIT_SOLVER_MODEL)
	@mkdir -p $(@D)
	$(UNIT_SOLVER_PYTHON) $< --count 20000 --corrupt 3 $@

$(UNIT_SOLVER_BUILD)/cases/cases.txt: $(UNIT_SOLVER_DIR)/solver_cases.py $(UNIT_SOLVER_MODEL) $(UNIT_SOLVER_CASES)
	rm -rf $(@D)
	$(UNIT_SOLVER_PYTHON) $< --out $(@D) --random $(UNIT_SOLVER_RANDOM_CASES) --seed $(UNIT_SOLVER_SEED)

$(UNIT_SOLVER_BUILD)/cases_bad/cases.txt: $(UNIT_SOLVER_DIR)/solver_cases.py $(UNIT_SOLVER_MODEL) $(UNIT_SOLVER_CASES)
	rm -rf $(@D)
	$(UNIT_SOLVER_PYTHON) $< --out $(@D) --corrupt

unit-solver-data: $(UNIT_SOLVER_BUILD)/fma_vectors.hex $(UNIT_SOLVER_BUILD)/cases/cases.txt

# Verilator builds
$(UNIT_SOLVER_BUILD)/verilator/tb_dpd_fma/tb_dpd_fma: $(UNIT_SOLVER_DIR)/tb_dpd_fma.f $(UNIT_SOLVER_FMA_FILES)
	@mkdir -p $(@D)
	$(UNIT_SOLVER_VERILATOR) -f $< --top-module tb_dpd_fma -Mdir $(@D) -o tb_dpd_fma \
	  > $(UNIT_SOLVER_BUILD)/tb_dpd_fma.verilator_build.log 2>&1 \
	  || { tail -20 $(UNIT_SOLVER_BUILD)/tb_dpd_fma.verilator_build.log; exit 1; }

$(UNIT_SOLVER_BUILD)/verilator/tb_dpd_solver/tb_dpd_solver: $(UNIT_SOLVER_DIR)/tb_dpd_solver.f $(UNIT_SOLVER_SOLVER_FILES)
	@mkdir -p $(@D)
	$(UNIT_SOLVER_VERILATOR) $(UNIT_SOLVER_SRAM_MODEL) -f $< --top-module tb_dpd_solver -Mdir $(@D) -o tb_dpd_solver \
	  > $(UNIT_SOLVER_BUILD)/tb_dpd_solver.verilator_build.log 2>&1 \
	  || { tail -20 $(UNIT_SOLVER_BUILD)/tb_dpd_solver.verilator_build.log; exit 1; }

# $(call unit_solver_verdict,LOG,RC,EXPECT): pass or fail for the summary
# A good run exits 0 with a count line and nothing failed. A run on spoiled
# data must exit non-zero with failures counted.
define unit_solver_verdict
if [ "$(3)" = pass ]; then \
  if [ $(2) -eq 0 ] && grep -Eq ': [1-9][0-9]* passed, 0 failed$$' $(1); then echo pass; else echo fail; fi; \
else \
  if [ $(2) -ne 0 ] && grep -Eq ' [1-9][0-9]* failed$$' $(1); then echo pass; else echo fail; fi; \
fi
endef

.PHONY: $(UNIT_SOLVER_BUILD)/seed_table.results
$(UNIT_SOLVER_BUILD)/seed_table.results: model/seed_table.py
	@mkdir -p $(@D)
	@rc=0; $(UNIT_SOLVER_PYTHON) model/seed_table.py --check > $(UNIT_SOLVER_BUILD)/seed_table.log 2>&1 || rc=$$?; \
	  if [ $$rc -eq 0 ]; then echo "seed_table generated pass"; else echo "seed_table generated fail"; fi > $@
	@sed 's/8.d254/8'"'"'d253/' rtl/dpd_recip_seed.sv > $(UNIT_SOLVER_BUILD)/dpd_recip_seed_bad.sv
	@rc=0; $(UNIT_SOLVER_PYTHON) model/seed_table.py --check $(UNIT_SOLVER_BUILD)/dpd_recip_seed_bad.sv \
	  > $(UNIT_SOLVER_BUILD)/seed_table_bad.log 2>&1 || rc=$$?; \
	  if [ $$rc -ne 0 ]; then echo "seed_table edit-caught pass"; else echo "seed_table edit-caught fail"; fi >> $@

.PHONY: $(UNIT_SOLVER_BUILD)/tb_dpd_fma.results
$(UNIT_SOLVER_BUILD)/tb_dpd_fma.results: $(UNIT_SOLVER_BUILD)/verilator/tb_dpd_fma/tb_dpd_fma \
    $(UNIT_SOLVER_BUILD)/fma_vectors.hex $(UNIT_SOLVER_BUILD)/fma_vectors_bad.hex
	@rc=0; $< +verilator+seed+$(UNIT_SOLVER_SEED) +vectors=$(UNIT_SOLVER_BUILD)/fma_vectors.hex \
	  > $(UNIT_SOLVER_BUILD)/tb_dpd_fma.verilator.log 2>&1 || rc=$$?; \
	  echo "tb_dpd_fma verilator $$($(call unit_solver_verdict,$(UNIT_SOLVER_BUILD)/tb_dpd_fma.verilator.log,$$rc,pass))" > $@
	@rc=0; $(UNIT_SOLVER_POPPY) -f $(UNIT_SOLVER_DIR)/tb_dpd_fma.f --top tb_dpd_fma --seed $(UNIT_SOLVER_SEED) \
	  +vectors=$(UNIT_SOLVER_BUILD)/fma_vectors.hex > $(UNIT_SOLVER_BUILD)/tb_dpd_fma.poppy.log 2>&1 || rc=$$?; \
	  echo "tb_dpd_fma poppy $$($(call unit_solver_verdict,$(UNIT_SOLVER_BUILD)/tb_dpd_fma.poppy.log,$$rc,pass))" >> $@
	@rc=0; $< +vectors=$(UNIT_SOLVER_BUILD)/fma_vectors_bad.hex \
	  > $(UNIT_SOLVER_BUILD)/tb_dpd_fma.corrupt.log 2>&1 || rc=$$?; \
	  echo "tb_dpd_fma corrupt-data-caught $$($(call unit_solver_verdict,$(UNIT_SOLVER_BUILD)/tb_dpd_fma.corrupt.log,$$rc,fail))" >> $@

.PHONY: $(UNIT_SOLVER_BUILD)/tb_dpd_solver.results
$(UNIT_SOLVER_BUILD)/tb_dpd_solver.results: $(UNIT_SOLVER_BUILD)/verilator/tb_dpd_solver/tb_dpd_solver \
    $(UNIT_SOLVER_BUILD)/cases/cases.txt $(UNIT_SOLVER_BUILD)/cases_bad/cases.txt
	@rc=0; $< +verilator+seed+$(UNIT_SOLVER_SEED) +cases=$(UNIT_SOLVER_BUILD)/cases/cases.txt \
	  > $(UNIT_SOLVER_BUILD)/tb_dpd_solver.verilator.log 2>&1 || rc=$$?; \
	  echo "tb_dpd_solver verilator $$($(call unit_solver_verdict,$(UNIT_SOLVER_BUILD)/tb_dpd_solver.verilator.log,$$rc,pass))" > $@
	@rc=0; $(UNIT_SOLVER_POPPY) $(UNIT_SOLVER_SRAM_MODEL) -f $(UNIT_SOLVER_DIR)/tb_dpd_solver.f --top tb_dpd_solver \
	  --seed $(UNIT_SOLVER_SEED) +cases=$(UNIT_SOLVER_BUILD)/cases/cases.txt \
	  > $(UNIT_SOLVER_BUILD)/tb_dpd_solver.poppy.log 2>&1 || rc=$$?; \
	  echo "tb_dpd_solver poppy $$($(call unit_solver_verdict,$(UNIT_SOLVER_BUILD)/tb_dpd_solver.poppy.log,$$rc,pass))" >> $@
	@rc=0; $< +cases=$(UNIT_SOLVER_BUILD)/cases_bad/cases.txt \
	  > $(UNIT_SOLVER_BUILD)/tb_dpd_solver.corrupt.log 2>&1 || rc=$$?; \
	  echo "tb_dpd_solver corrupt-data-caught $$($(call unit_solver_verdict,$(UNIT_SOLVER_BUILD)/tb_dpd_solver.corrupt.log,$$rc,fail))" >> $@

unit-solver: $(UNIT_SOLVER_BUILD)/seed_table.results $(UNIT_SOLVER_BUILD)/tb_dpd_fma.results \
    $(UNIT_SOLVER_BUILD)/tb_dpd_solver.results
	@cat $^ > $(UNIT_SOLVER_BUILD)/summary.txt
	@grep -h 'cycles' $(UNIT_SOLVER_BUILD)/tb_dpd_solver.verilator.log | sed 's|.*/||' | head -3
	@cat $(UNIT_SOLVER_BUILD)/summary.txt
	@! grep -q ' fail$$' $(UNIT_SOLVER_BUILD)/summary.txt

# synthesis of the FMA alone and of the whole solver
# UNIT_PERIOD=NS in the environment tightens the clock to measure the margin.
solver-synth:
	@mkdir -p $(UNIT_SOLVER_BUILD)
	$(UNIT_SOLVER_GATESYN) --top dpd_fma -o $(UNIT_SOLVER_BUILD)/fma.v \
	  rtl/dpd_clock_gate.sv rtl/dpd_fma.sv > $(UNIT_SOLVER_BUILD)/fma_synth.log 2>&1 \
	  || { tail -20 $(UNIT_SOLVER_BUILD)/fma_synth.log; exit 1; }
	$(UNIT_SOLVER_GATESYN) --top dpd_solver -o $(UNIT_SOLVER_BUILD)/solver.v \
	  rtl/dpd_clock_gate.sv rtl/dpd_fma.sv rtl/dpd_recip_seed.sv rtl/dpd_solver.sv \
	  > $(UNIT_SOLVER_BUILD)/solver_synth.log 2>&1 \
	  || { tail -20 $(UNIT_SOLVER_BUILD)/solver_synth.log; exit 1; }
	@grep -h 'FLOW-04[02]' $(UNIT_SOLVER_BUILD)/fma_synth.log $(UNIT_SOLVER_BUILD)/solver_synth.log \
	  | tee $(UNIT_SOLVER_BUILD)/synth_report.txt
	@! grep -q 'FLOW-042' $(UNIT_SOLVER_BUILD)/synth_report.txt
