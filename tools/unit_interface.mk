# unit testbenches of the ring node, capture ports and coefficient output,
# under Verilator and Poppy

UNIT_IF_DIR := tests/unit/interface
UNIT_IF_BUILD := build/interface
UNIT_IF_BENCHES := tb_ring_node tb_capture tb_coef_out
UNIT_IF_VECTORS := $(UNIT_IF_BUILD)/coef_vectors.hex
UNIT_IF_PYTHON ?= python3
UNIT_IF_SEED ?= 1

UNIT_IF_VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps
UNIT_IF_POPPY := poppy sim --timescale 1ns/1ps --threads 1

.PHONY: unit-interface unit-interface-vectors

$(UNIT_IF_VECTORS): $(UNIT_IF_DIR)/coef_vectors.py model/fp32.py
	@mkdir -p $(UNIT_IF_BUILD)
	$(UNIT_IF_PYTHON) $(UNIT_IF_DIR)/coef_vectors.py $@

unit-interface-vectors: $(UNIT_IF_VECTORS)

# $(call unit_if_verdict,LOG,RC,EXPECT): one line of the summary
# A run passes with exit code 0 and a PASS line. The corrupt run must fail.
define unit_if_verdict
if [ "$(3)" = pass ]; then \
  if [ $(2) -eq 0 ] && grep -q '^PASS:' $(1); then echo pass; else echo fail; fi; \
else \
  if [ $(2) -ne 0 ] && grep -q 'FAIL:' $(1) && ! grep -q '^PASS:' $(1); then echo pass; else echo fail; fi; \
fi
endef

define unit_if_bench
$(UNIT_IF_BUILD)/verilator/$(1)/$(1): $(UNIT_IF_DIR)/$(1).f $(shell cat $(UNIT_IF_DIR)/$(1).f)
	@mkdir -p $(UNIT_IF_BUILD)/verilator/$(1)
	$(UNIT_IF_VERILATOR) -f $(UNIT_IF_DIR)/$(1).f --top-module $(1) -Mdir $(UNIT_IF_BUILD)/verilator/$(1) -o $(1) \
	  > $(UNIT_IF_BUILD)/$(1).verilator_build.log 2>&1 || { tail -20 $(UNIT_IF_BUILD)/$(1).verilator_build.log; exit 1; }

.PHONY: $(UNIT_IF_BUILD)/$(1).results
$(UNIT_IF_BUILD)/$(1).results: $(UNIT_IF_BUILD)/verilator/$(1)/$(1) $(UNIT_IF_VECTORS)
	@rc=0; $(UNIT_IF_BUILD)/verilator/$(1)/$(1) +verilator+seed+$(UNIT_IF_SEED) > $(UNIT_IF_BUILD)/$(1).verilator.log 2>&1 || rc=$$$$?; \
	  echo "$(1) verilator $$$$($(call unit_if_verdict,$(UNIT_IF_BUILD)/$(1).verilator.log,$$$$rc,pass))" > $$@
	@rc=0; $(UNIT_IF_POPPY) -f $(UNIT_IF_DIR)/$(1).f --top $(1) --seed $(UNIT_IF_SEED) > $(UNIT_IF_BUILD)/$(1).poppy.log 2>&1 || rc=$$$$?; \
	  echo "$(1) poppy $$$$($(call unit_if_verdict,$(UNIT_IF_BUILD)/$(1).poppy.log,$$$$rc,pass))" >> $$@
	@rc=0; $(UNIT_IF_BUILD)/verilator/$(1)/$(1) +corrupt > $(UNIT_IF_BUILD)/$(1).corrupt.log 2>&1 || rc=$$$$?; \
	  echo "$(1) corrupt-data-caught $$$$($(call unit_if_verdict,$(UNIT_IF_BUILD)/$(1).corrupt.log,$$$$rc,fail))" >> $$@
endef

$(foreach bench,$(UNIT_IF_BENCHES),$(eval $(call unit_if_bench,$(bench))))

unit-interface: $(foreach bench,$(UNIT_IF_BENCHES),$(UNIT_IF_BUILD)/$(bench).results)
	@cat $^ > $(UNIT_IF_BUILD)/summary.txt
	@cat $(UNIT_IF_BUILD)/summary.txt
	@! grep -q ' fail$$' $(UNIT_IF_BUILD)/summary.txt

# each module synthesized alone, for its cell count
UNIT_IF_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
UNIT_IF_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
UNIT_IF_SYNTH_FILES_dpd_ring_node := rtl/dpd_clock_gate.sv rtl/dpd_sync.sv rtl/dpd_ring_node.sv
UNIT_IF_SYNTH_FILES_dpd_capture := rtl/dpd_clock_gate.sv rtl/dpd_capture_port.sv rtl/dpd_capture.sv
UNIT_IF_SYNTH_FILES_dpd_coef_out := rtl/dpd_clock_gate.sv rtl/dpd_float_to_q214.sv rtl/dpd_coef_out.sv
UNIT_IF_MODULES := dpd_ring_node dpd_capture dpd_coef_out

.PHONY: unit-interface-synth

define unit_if_synth
$(UNIT_IF_BUILD)/$(1).v: $(UNIT_IF_SYNTH_FILES_$(1))
	@mkdir -p $(UNIT_IF_BUILD)
	gatesyn --top $(1) --lib $(UNIT_IF_LIB) --lef $(UNIT_IF_LEF) --threads 2 --same-polarity -o $$@ $$^ \
	  > $(UNIT_IF_BUILD)/$(1).synth.log 2>&1 || { tail -20 $(UNIT_IF_BUILD)/$(1).synth.log; exit 1; }
	@grep -h 'FLOW-040' $(UNIT_IF_BUILD)/$(1).synth.log
endef

$(foreach module,$(UNIT_IF_MODULES),$(eval $(call unit_if_synth,$(module))))

unit-interface-synth: $(foreach module,$(UNIT_IF_MODULES),$(UNIT_IF_BUILD)/$(module).v)
