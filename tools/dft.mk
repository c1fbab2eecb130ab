# DFT checks of the netlists and the layout

DFT := $(BUILD)/dft$(ECO_SUFFIX)
DFT_THREADS ?= 4
DFT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
DFT_LIBERTY := $(DFT_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
DFT_CELLS := $(DFT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(DFT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
DFT_SRAM := $(addprefix $(DFT_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v)
DFT_CHAIN_FILE := $(FLOW)/3_place/scan_chains.txt
DFT_PLACED := $(DFT)/placed.v
FINAL_NETLIST ?= $(FLOW)/final/$(TOP).v
# a derivative's top is named to the benches, which default to release 1.0's
DFT_DEFINES := $(if $(filter-out wheatear_dpd,$(TOP)),+define+DUT=$(TOP))

# The routed netlist and layout are checked once they exist, the placed ones
# before. NETLIST=FILE or LAYOUT_DEF=FILE on the command line picks another.
# Layout files are never prerequisites here, so that a check never starts a
# layout stage. A missing one fails the check.
NETLIST ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(DFT_PLACED))
LAYOUT_DEF ?= $(if $(wildcard $(FINAL_DEF)),$(FINAL_DEF),$(PLACE_DEF))
DFT_NAME := $(basename $(notdir $(NETLIST)))

# $(call dft_need,FILE...): fail the check when an input is missing
define dft_need
	@for file in $(1); do \
	  [ -f $$file ] || { echo "FAIL missing $$file"; echo "0 passed, 1 failed"; exit 1; }; \
	done
endef

# $(call dft_summary,RESULTS): count the PASS and FAIL lines; any FAIL fails the target
define dft_summary
	@passed=$$(grep -c '^PASS' $(1)); failed=$$(grep -c '^FAIL' $(1)); \
	  echo "$$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0
endef

# $(call dft_run,LOG,RESULTS,NAME,COMMAND): run, keep its PASS and FAIL lines,
# and count a run that fails without saying why as one failure
define dft_run
	@rc=0; $(4) > $(1) 2>&1 || rc=$$?; grep -E '^(PASS|FAIL)' $(1) >> $(2); \
	  if [ $$rc -ne 0 ] && ! grep -q '^FAIL' $(1); then echo "FAIL $(3) exit $$rc, see $(1)" >> $(2); fi; \
	  cat $(1)
endef

.PHONY: scan-shift four-state layout-figures dft-negative dft-placed

# placed netlist, rewritten when the placed DEF is newer
dft-placed:
	$(call dft_need,$(PLACE_DEF))
	@mkdir -p $(DFT)
	@if [ ! -f $(DFT_PLACED) ] || [ $(PLACE_DEF) -nt $(DFT_PLACED) ] || [ tools/write_netlist.tcl -nt $(DFT_PLACED) ]; then \
	  echo "writing $(DFT_PLACED)"; \
	  PLACED_DEF=$(PLACE_DEF) NETLIST=$(DFT_PLACED) KIT_LEFS="$(KIT_LEFS)" laypnr -exit -no_init tools/write_netlist.tcl \
	    > $(DFT)/write_netlist.log 2>&1 || { tail -20 $(DFT)/write_netlist.log; rm -f $(DFT_PLACED); exit 1; }; \
	fi

DFT_NETLIST_STEP := $(if $(filter $(DFT_PLACED),$(NETLIST)),dft-placed)

# Scan shift
# Cell models come from Liberty, since Verilator cannot run the kit's UDPs.
# The bench is rebuilt when the netlist or its sources change content.
DFT_SHIFT := $(DFT)/shift_$(DFT_NAME)
DFT_SHIFT_SOURCES := tests/dft/scan_shift_tb.sv scripts/liberty_models.py tools/dft.mk

scan-shift: $(DFT_NETLIST_STEP)
	$(call dft_need,$(NETLIST) $(DFT_CHAIN_FILE))
	@echo "scan shift of $(NETLIST)"
	@mkdir -p $(DFT_SHIFT)
	@sources=$$(cat $(NETLIST) $(DFT_SHIFT_SOURCES) | sha256sum | cut -d' ' -f1); \
	if [ ! -x $(DFT_SHIFT)/scan_shift ] || [ "$$sources" != "$$(cat $(DFT_SHIFT)/sources.sha 2>/dev/null)" ]; then \
	  rm -f $(DFT_SHIFT)/sources.sha; \
	  $(PYTHON) scripts/liberty_models.py $(DFT_LIBERTY) $(NETLIST) -o $(DFT_SHIFT)/cells.v && \
	  verilator --binary --timing -j $(DFT_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style $(DFT_DEFINES) \
	    --top-module scan_shift_tb -Mdir $(DFT_SHIFT)/obj -o ../scan_shift \
	    $(DFT_SHIFT)/cells.v $(DFT_SRAM) $(NETLIST) tests/dft/scan_shift_tb.sv \
	    > $(DFT_SHIFT)/build.log 2>&1 || { tail -20 $(DFT_SHIFT)/build.log; echo "0 passed, 1 failed"; exit 1; }; \
	  echo $$sources > $(DFT_SHIFT)/sources.sha; \
	fi
	@rm -f $(DFT_SHIFT)/results.txt $(DFT_SHIFT)/lengths.f
	$(call dft_run,$(DFT_SHIFT)/trace.log,$(DFT_SHIFT)/results.txt,trace,\
	  $(PYTHON) scripts/scan_chains.py $(NETLIST) $(DFT_CHAIN_FILE) --not-scanned $(NOT_SCANNED) --lengths $(DFT_SHIFT)/lengths.f)
	$(call dft_run,$(DFT_SHIFT)/shift.log,$(DFT_SHIFT)/results.txt,shift,\
	  $(DFT_SHIFT)/scan_shift $$(cat $(DFT_SHIFT)/lengths.f 2>/dev/null))
	$(call dft_summary,$(DFT_SHIFT)/results.txt)

# Reset from X
# Four-state runs of the netlist and the RTL, with the kit's cell models
DFT_FOUR := $(DFT)/four_state_$(DFT_NAME)
DFT_POPPY := poppy sim --timescale 1ns/1ps --threads 1 -nospecify +notimingchecks --top four_state_tb --seed 1 $(DFT_DEFINES)

four-state: $(DFT_NETLIST_STEP)
	$(call dft_need,$(NETLIST))
	@echo "four-state reset of $(NETLIST) and the RTL"
	@mkdir -p $(DFT_FOUR)
	@rm -f $(DFT_FOUR)/results.txt
	$(call dft_run,$(DFT_FOUR)/netlist.log,$(DFT_FOUR)/results.txt,four-state netlist,\
	  $(DFT_POPPY) $(DFT_CELLS) $(DFT_SRAM) $(NETLIST) tests/dft/four_state_tb.sv)
	$(call dft_run,$(DFT_FOUR)/rtl.log,$(DFT_FOUR)/results.txt,four-state rtl,\
	  $(DFT_POPPY) +label=rtl $(DFT_CELLS) $(DFT_SRAM) $(CHECK_RTL_FILES) tests/dft/four_state_tb.sv)
	$(call dft_summary,$(DFT_FOUR)/results.txt)

# Layout figures
# One laypnr run a corner, so that each reads only its own Liberty. Wires are
# estimated from placement, unless LAYOUT_SPEF names the extracted parasitics
# with % for the corner (build/handoff/wheatear_dpd_%.spef).
LAYOUT_SPEF ?=
DFT_LAYOUT := $(DFT)/layout_$(notdir $(patsubst %/,%,$(dir $(LAYOUT_DEF))))

layout-figures:
	$(call dft_need,$(LAYOUT_DEF))
	@echo "layout figures of $(LAYOUT_DEF)"
	@mkdir -p $(DFT_LAYOUT)
	@rm -f $(DFT_LAYOUT)/results.txt
	@for corner in slow fast; do \
	  CORNER=$$corner LAYOUT_DEF=$(LAYOUT_DEF) SPEF=$(subst %,$$corner,$(LAYOUT_SPEF)) FIGURES_RAW=$(DFT_LAYOUT)/$$corner.txt THREADS=$(DFT_THREADS) \
	    laypnr -exit -no_init flow/layout_figures.tcl > $(DFT_LAYOUT)/$$corner.log 2>&1 \
	    || { tail -20 $(DFT_LAYOUT)/$$corner.log; echo "0 passed, 1 failed"; exit 1; }; \
	done
	$(call dft_run,$(DFT_LAYOUT)/figures.log,$(DFT_LAYOUT)/results.txt,layout figures,\
	  $(PYTHON) scripts/layout_figures.py $(DFT_LAYOUT)/slow.txt $(DFT_LAYOUT)/fast.txt -o $(DFT)/layout_figures.txt)
	$(call dft_summary,$(DFT_LAYOUT)/results.txt)

# Negative checks
# Each target must fail on a netlist with one fault and pass on the placed one.
# Swapped flops still shift, so the trace against the stitched order catches them.
# The trace alone is also run on a bad copy of NETLIST for each of
# SCAN_FAULTS, which must fail on the flop that the copy changed.
DFT_BAD := $(DFT)/negative
DFT_FAULTS := scan-shift:cut_scan scan-shift:swap_scan four-state:lost_reset

dft-negative: dft-placed
	$(call dft_need,$(DFT_CHAIN_FILE) $(NETLIST))
	@mkdir -p $(DFT_BAD)
	@rm -f $(DFT_BAD)/results.txt
	@$(PYTHON) scripts/netlist_faults.py $(DFT_PLACED) $(DFT_BAD)/cut_scan.v \
	  --chain-file $(DFT_CHAIN_FILE) --cut-scan 3
	@$(PYTHON) scripts/netlist_faults.py $(DFT_PLACED) $(DFT_BAD)/swap_scan.v \
	  --chain-file $(DFT_CHAIN_FILE) --swap-scan 6
	@$(PYTHON) scripts/netlist_faults.py $(DFT_PLACED) $(DFT_BAD)/lost_reset.v --drop-reset coef_tvalid
	@for pair in scan-shift:placed four-state:placed $(DFT_FAULTS); do \
	  target=$${pair%%:*}; name=$${pair##*:}; \
	  if [ $$name = placed ]; then netlist=$(DFT_PLACED); want=0; else netlist=$(DFT_BAD)/$$name.v; want=1; fi; \
	  rc=0; $(MAKE) --no-print-directory $$target NETLIST=$$netlist > $(DFT_BAD)/$${target}_$$name.log 2>&1 || rc=1; \
	  if [ $$rc -eq $$want ]; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$verdict negative $$target on $$name: $$(grep -m1 '^FAIL' $(DFT_BAD)/$${target}_$$name.log || tail -1 $(DFT_BAD)/$${target}_$$name.log)" \
	    | tee -a $(DFT_BAD)/results.txt; \
	done
	@for fault in $(SCAN_FAULTS); do \
	  name=$${fault%%:*}; \
	  flop=$$($(PYTHON) scripts/netlist_faults.py $(NETLIST) $(DFT_BAD)/$$name.v --chain-file $(DFT_CHAIN_FILE) $${fault#*:} \
	    | sed -n 's/^flop \([^ ]*\): .*/\1/p'); \
	  rc=0; $(PYTHON) scripts/scan_chains.py $(DFT_BAD)/$$name.v $(DFT_CHAIN_FILE) --not-scanned $(NOT_SCANNED) \
	    --lengths $(DFT_BAD)/$$name.f > $(DFT_BAD)/trace_$$name.log 2>&1 || rc=1; \
	  found=$$([ -n "$$flop" ] && grep '^FAIL' $(DFT_BAD)/trace_$$name.log | grep -m1 -F "$$flop"); \
	  if [ $$rc -eq 1 ] && [ -n "$$found" ]; then verdict=PASS; else verdict=FAIL; fi; \
	  printf '%s\n' "$$verdict negative trace on $$name: $${found:-no failure names $${flop:-the changed flop}}" \
	    | tee -a $(DFT_BAD)/results.txt; \
	done
	$(call dft_summary,$(DFT_BAD)/results.txt)
