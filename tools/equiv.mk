# equivalence with eqcheck, against a reference written by gatesyn

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
# The platform's technology LEF has the via rules that the placed DEF uses.
KIT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(KIT_LIBS)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $(KIT_LIBS)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
EQUIV_WALL_S ?= 1800
comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = [$(subst $(space),$(comma) ,$(foreach word,$(1),'$(word)'))]

# $(call equiv_job,DIR,EXTRA_LINES): the job file, run in the real folder with its inputs in DIR/in
define equiv_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: $(call quoted_list,$(EQUIV_LIBS))" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'ring_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL_S)" \
	  "report_json: report.json" \
	  $(2) > $(1)/job.yaml
endef

# $(call equiv_run,DIR): exit 0 alone passes
define equiv_run
	cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck exit $$status in $(1)"; exit 1; fi
endef

# synthesized netlist, with the stages of synthesis as hints
EQUIV_SYNTH_DIR := $(FLOW)/equiv_synth
$(eval $(call content_stamp,$(EQUIV_SYNTH_DIR)/inputs.sha,$(SYNTH_NETLIST) $(RTL_FILES) tools/equiv.mk,LANES=$(LANES) WALL=$(EQUIV_WALL_S)))

$(EQUIV_SYNTH_DIR)/passed: $(EQUIV_SYNTH_DIR)/inputs.sha
	rm -rf $(EQUIV_SYNTH_DIR)/in $@
	mkdir -p $(EQUIV_SYNTH_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix -G ,$(SYNTH_PARAMETERS)) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --findings $(EQUIV_SYNTH_DIR)/in/ref.findings -o $(EQUIV_SYNTH_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIV_SYNTH_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_SYNTH_DIR)/ref.log; exit 1; }
	cp $(SYNTH_NETLIST) $(EQUIV_SYNTH_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_SYNTH_DIR)/in/stages
	$(call equiv_job,$(EQUIV_SYNTH_DIR),"hints: ['in/stages']")
	$(call equiv_run,$(EQUIV_SYNTH_DIR))
	touch $@

# $(call strip_scan_out,NETLIST,OUT): the netlist with scan_out turned into a wire
define strip_scan_out
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text, ports = re.subn(r"\bscan_out\s*,\s*|,\s*scan_out\b", "", text, count=1); \
	  text, decls = re.subn(r"\boutput\s+(\[7:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", text); \
	  sys.exit("scan_out not found in " + sys.argv[1]) if ports != 1 or decls != 1 else open(sys.argv[2], "w").write(text)' \
	  $(1) $(2)
endef

# $(call scan_out_ref,DIR[,RTL_FILES]): the reference without scan_out
define scan_out_ref
	gatesyn ref --top $(TOP) $(addprefix -G ,$(SYNTH_PARAMETERS)) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(or $(2),$(RTL_FILES)) \
	  > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
endef

# placed netlist, written from the placed DEF, with the scan outputs taken off both sides
EQUIV_PLACE_DIR := $(FLOW)/equiv_place
$(eval $(call content_stamp,$(EQUIV_PLACE_DIR)/inputs.sha,$(PLACE_DEF) $(RTL_FILES) tools/equiv.mk tools/write_netlist.tcl,LANES=$(LANES) WALL=$(EQUIV_WALL_S)))

$(EQUIV_PLACE_DIR)/passed: $(EQUIV_PLACE_DIR)/inputs.sha
	rm -rf $(EQUIV_PLACE_DIR)/in $@
	mkdir -p $(EQUIV_PLACE_DIR)/in
	$(call scan_out_ref,$(EQUIV_PLACE_DIR))
	PLACED_DEF=$(PLACE_DEF) NETLIST=$(EQUIV_PLACE_DIR)/placed.v KIT_LEFS="$(KIT_LEFS)" \
	  laypnr -exit -no_init tools/write_netlist.tcl \
	  > $(EQUIV_PLACE_DIR)/write.log 2>&1 || { tail -20 $(EQUIV_PLACE_DIR)/write.log; exit 1; }
	$(call strip_scan_out,$(EQUIV_PLACE_DIR)/placed.v,$(EQUIV_PLACE_DIR)/in/net.v)
	$(call equiv_job,$(EQUIV_PLACE_DIR),)
	$(call equiv_run,$(EQUIV_PLACE_DIR))
	touch $@

# Final netlist, as the hand-off view gives it: clock tree, repair, routing,
# antenna diodes and the ECO all in, fill left out. With ECO=NAME, that ECO's,
# against that ECO's RTL.
EQUIV_FINAL_NETLIST := $(HANDOFF)/$(TOP).v
EQUIV_FINAL_DIR := $(FLOW)/equiv_final$(ECO_SUFFIX)
$(eval $(call content_stamp,$(EQUIV_FINAL_DIR)/inputs.sha,$(EQUIV_FINAL_NETLIST) $(CHECK_RTL_FILES) tools/equiv.mk,LANES=$(LANES) WALL=$(EQUIV_WALL_S)))

$(EQUIV_FINAL_DIR)/passed: $(EQUIV_FINAL_DIR)/inputs.sha
	rm -rf $(EQUIV_FINAL_DIR)/in $@
	mkdir -p $(EQUIV_FINAL_DIR)/in
	$(call scan_out_ref,$(EQUIV_FINAL_DIR),$(CHECK_RTL_FILES))
	$(call strip_scan_out,$(EQUIV_FINAL_NETLIST),$(EQUIV_FINAL_DIR)/in/net.v)
	$(call equiv_job,$(EQUIV_FINAL_DIR),)
	$(call equiv_run,$(EQUIV_FINAL_DIR))
	touch $@

# The same proof on a copy of the final netlist with one gate changed must
# end not equivalent: the buffer that drives coef_tvalid becomes an inverter.
EQUIV_BAD_DIR := $(FLOW)/equiv_final_bad$(ECO_SUFFIX)

$(EQUIV_BAD_DIR)/failed: $(EQUIV_FINAL_DIR)/passed
	rm -rf $(EQUIV_BAD_DIR)/in $@
	mkdir -p $(EQUIV_BAD_DIR)/in
	cp $(EQUIV_FINAL_DIR)/in/ref.v $(EQUIV_FINAL_DIR)/in/ref.v.boxes $(EQUIV_FINAL_DIR)/in/ref.findings $(EQUIV_BAD_DIR)/in/
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text, count = re.subn(r"\bsg13g2_buf_(\d+)(\s+\S+\s*\([^;]*?)\.X\(coef_tvalid\)", r"sg13g2_inv_\1\2.Y(coef_tvalid)", text); \
	  sys.exit("no buffer drives coef_tvalid") if count != 1 else open(sys.argv[2], "w").write(text)' \
	  $(EQUIV_FINAL_DIR)/in/net.v $(EQUIV_BAD_DIR)/in/net.v
	$(call equiv_job,$(EQUIV_BAD_DIR),)
	@cd $$(realpath $(EQUIV_BAD_DIR)) || exit 1; \
	  status=0; eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	  tail -3 eqcheck.log; \
	  if [ $$status -eq 0 ]; then echo "FAIL: the changed netlist passed"; exit 1; fi; \
	  if [ $$status -ne 1 ]; then echo "FAIL: no verdict on the changed netlist (exit $$status)"; exit 1; fi; \
	  echo "pass: the changed netlist fails (exit $$status)"
	touch $@

# An ECO of the logic: its final netlist is proved equal to the synthesis
# netlist of its patched RTL, scan outputs taken off both, and the netlist of
# the layout that it was made on (its base) must fail against the patched RTL. eco2's
# difference shows only in the build, some 100,000 cycles after reset, so
# eqcheck finds no trace and ends inconclusive (exit 2). The negative then
# needs the difference found at the memory enable pins.
# eco4's difference, STATUS bit 4, needs a completed update too, and shows as
# the one point at the ring's output register bit 4, whose read net is the
# suspect.
ECO_BASE_DIFFERENCE_eco2 := points that differ[^:]*: .*u_mem_[a-z0-9]*\.u_macro\.A_MEN
ECO_BASE_DIFFERENCE_AT_eco2 := the memory enables
ECO_BASE_DIFFERENCE_eco4 := suspect: u_ring\.ring_out_data\[4\]
ECO_BASE_DIFFERENCE_AT_eco4 := the ring's output register bit 4 (STATUS bit 4)

ifneq ($(ECO_DESIGN),)
ECO_SYNTH_NETLIST := build/$(ECO_DESIGN)/flow/1_synth/$(TOP).v
ECO_BASE_NETLIST := $(BUILD)/$(ECO_BASE_$(ECO))/final/$(TOP).v
EQUIV_ECO_SYNTH_DIR := $(FLOW)/equiv_synth$(ECO_SUFFIX)
EQUIV_ECO_BASE_DIR := $(FLOW)/equiv_base$(ECO_SUFFIX)

$(ECO_SYNTH_NETLIST): FORCE
	@$(MAKE) --no-print-directory DESIGN=$(ECO_DESIGN) synth

$(eval $(call content_stamp,$(EQUIV_ECO_SYNTH_DIR)/inputs.sha,$(EQUIV_FINAL_NETLIST) $(ECO_SYNTH_NETLIST) tools/equiv.mk,WALL=$(EQUIV_WALL_S)))

$(EQUIV_ECO_SYNTH_DIR)/passed: $(EQUIV_ECO_SYNTH_DIR)/inputs.sha
	rm -rf $(EQUIV_ECO_SYNTH_DIR)/in $@
	mkdir -p $(EQUIV_ECO_SYNTH_DIR)/in
	$(call strip_scan_out,$(ECO_SYNTH_NETLIST),$(EQUIV_ECO_SYNTH_DIR)/in/ref.v)
	echo '// no boxes: the macros are read from their Liberty' > $(EQUIV_ECO_SYNTH_DIR)/in/ref.v.boxes
	$(call strip_scan_out,$(EQUIV_FINAL_NETLIST),$(EQUIV_ECO_SYNTH_DIR)/in/net.v)
	$(call equiv_job,$(EQUIV_ECO_SYNTH_DIR),)
	$(call equiv_run,$(EQUIV_ECO_SYNTH_DIR))
	touch $@

$(eval $(call content_stamp,$(EQUIV_ECO_BASE_DIR)/inputs.sha,$(ECO_BASE_NETLIST) $(CHECK_RTL_FILES) tools/equiv.mk,LANES=$(LANES) WALL=$(EQUIV_WALL_S)))

$(EQUIV_ECO_BASE_DIR)/failed: $(EQUIV_ECO_BASE_DIR)/inputs.sha
	rm -rf $(EQUIV_ECO_BASE_DIR)/in $@
	mkdir -p $(EQUIV_ECO_BASE_DIR)/in
	$(call scan_out_ref,$(EQUIV_ECO_BASE_DIR),$(CHECK_RTL_FILES))
	$(call strip_scan_out,$(ECO_BASE_NETLIST),$(EQUIV_ECO_BASE_DIR)/in/net.v)
	$(call equiv_job,$(EQUIV_ECO_BASE_DIR),)
	@cd $$(realpath $(EQUIV_ECO_BASE_DIR)) || exit 1; \
	  status=0; eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	  tail -3 eqcheck.log; \
	  if [ $$status -eq 0 ]; then echo "FAIL: the base's netlist $(ECO_BASE_NETLIST) passed against $(ECO)'s RTL"; exit 1; fi; \
	  points=$$(grep -o 'points that differ[^:]*: .*' eqcheck.log | head -1); \
	  if [ $$status -eq 2 ] && grep -q 'Found difference' eqcheck.log && grep -q -E '$(ECO_BASE_DIFFERENCE_$(ECO))' eqcheck.log; then \
	    echo "pass: the base's netlist differs from $(ECO)'s RTL at $(ECO_BASE_DIFFERENCE_AT_$(ECO)), with no trace (exit 2): $$(echo $$points | cut -c1-200)"; \
	  elif [ $$status -eq 1 ]; then echo "pass: the base's netlist fails against $(ECO)'s RTL (exit 1)"; \
	  else echo "FAIL: no difference found on the base's netlist (exit $$status)"; exit 1; fi
	touch $@
endif

.PHONY: equiv-eco-synth equiv-eco-base-negative
equiv-eco-synth: $(EQUIV_ECO_SYNTH_DIR)/passed
equiv-eco-base-negative: $(EQUIV_ECO_BASE_DIR)/failed

.PHONY: equiv-synth equiv-place equiv-final equiv-final-negative
equiv-synth: $(EQUIV_SYNTH_DIR)/passed
equiv-place: $(EQUIV_PLACE_DIR)/passed
equiv-final: $(EQUIV_FINAL_DIR)/passed
equiv-final-negative: $(EQUIV_BAD_DIR)/failed
equiv: equiv-synth equiv-place

# Survivors of the derivative's mutant draw, each compared with the RTL after
# the reset. The unit is the sequencer with its converter, the smallest one in
# which the converter's valid is driven rather than free.
MUTANT_UNIT := dpd_ctrl_convert
MUTANT_SOURCES := rtl/dpd_clock_gate.sv rtl/dpd_int2float.sv rtl/dpd_ctrl.sv tests/mutants/$(MUTANT_UNIT).sv
MUTANT_PATCHES := $(sort $(wildcard tests/mutants/$(DESIGN)/*.patch))
MUTANT_CASES := identity $(notdir $(basename $(MUTANT_PATCHES)))
MUTANT_EQUIV := $(BUILD)/mutant_equiv
MUTANT_NETLIST := $(MUTANT_EQUIV)/netlist/$(MUTANT_UNIT).v
MUTANT_WALL_S ?= 3600

# Every case is proved against one netlist of the unpatched unit. The identity
# case ties that netlist to the RTL, so each patched case stands for the
# patched RTL against the unpatched RTL.
$(eval $(call content_stamp,$(MUTANT_EQUIV)/netlist/inputs.sha,$(MUTANT_SOURCES) tools/equiv.mk,LANES=$(LANES)))

$(MUTANT_NETLIST): $(MUTANT_EQUIV)/netlist/inputs.sha
	gatesyn --top $(MUTANT_UNIT) -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBS)) --period 8695 \
	  --same-polarity --registers keep --provable --threads 4 -o $@ $(MUTANT_SOURCES) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

mutant_patch = $(if $(filter identity,$(1)),,tests/mutants/$(DESIGN)/$(1).patch)
$(foreach case,$(MUTANT_CASES),$(eval $(call content_stamp,$(MUTANT_EQUIV)/$(case)/inputs.sha,$(MUTANT_SOURCES) $(call mutant_patch,$(case)) tools/equiv.mk,LANES=$(LANES) WALL=$(MUTANT_WALL_S))))

# kept, or every call would patch anew and rerun the checks
.SECONDARY: $(foreach case,$(MUTANT_CASES),$(MUTANT_EQUIV)/$(case)/source/patched)

$(MUTANT_EQUIV)/%/source/patched: $(MUTANT_EQUIV)/%/inputs.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	cp --parents $(MUTANT_SOURCES) $(@D)
	$(if $(call mutant_patch,$*),patch -p1 -s -d $(@D) < $(call mutant_patch,$*))
	touch $@

# The verdict file holds the exit status, the run time and the verdict line.
$(MUTANT_EQUIV)/%/verdict: $(MUTANT_EQUIV)/%/source/patched $(MUTANT_NETLIST)
	rm -rf $(@D)/in $@
	mkdir -p $(@D)/in
	cd $(@D)/source && gatesyn ref --top $(MUTANT_UNIT) -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --findings ../in/ref.findings -o ../in/ref.v $(MUTANT_SOURCES) > ../ref.log 2>&1 || { tail -20 ../ref.log; exit 1; }
	cp $(MUTANT_NETLIST) $(@D)/in/net.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(MUTANT_UNIT)'" \
	  "verilog_design2_top: '$(MUTANT_UNIT)'" \
	  "liberty_files: $(call quoted_list,$(EQUIV_LIBS))" \
	  "mode: reset" \
	  "reset: {rst_n: 0}" \
	  "reset_cycles: 4" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0}" \
	  "threads: 4" \
	  "budget_wall_s: $(MUTANT_WALL_S)" \
	  "report_json: report.json" \
	  "trace_vcd: trace.vcd" > $(@D)/job.yaml
	cd $$(realpath $(@D)) && started=$$(date +%s); status=0; \
	  eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	  echo "$$status $$(( $$(date +%s) - started )) $$(grep -o 'Verdict: .*' eqcheck.log | cut -c1-160)" > verdict.new && mv verdict.new verdict

# Stand-in where eqcheck gives no answer: the patched copy is renamed and
# proved beside the unpatched unit by k-induction, with the invariants of
# ctrl_convert_proof.sv. The clock gates become register enables first,
# which holds for a gate whose enable settles before the clock edge.
MUTANT_PROOF := tests/mutants/$(DESIGN)/ctrl_convert_proof.sv
MUTANT_PROOF_DEPTH := 24

$(MUTANT_EQUIV)/%/stand_in: $(MUTANT_EQUIV)/%/source/patched $(MUTANT_PROOF) tests/mutants/sg13g2_slgcp_1_box.v scripts/ungate_clocks.py
	rm -rf $(@D)/proof $@
	mkdir -p $(@D)/proof
	for file in $(MUTANT_SOURCES); do sed 's/\bdpd_/mutant_dpd_/g' $(@D)/source/$$file > $(@D)/proof/$$(basename $$file); done
	yosys -q -p "read_verilog tests/mutants/sg13g2_slgcp_1_box.v; \
	  read_slang --top ctrl_convert_proof $(MUTANT_SOURCES) $(addprefix $(@D)/proof/,$(notdir $(MUTANT_SOURCES))) $(MUTANT_PROOF); \
	  hierarchy -top ctrl_convert_proof; proc; flatten; opt_clean; write_json $(@D)/proof/gated.json" \
	  > $(@D)/proof/read.log 2>&1 || { tail -20 $(@D)/proof/read.log; exit 1; }
	$(PYTHON) scripts/ungate_clocks.py $(@D)/proof/gated.json $(@D)/proof/unit.json --top ctrl_convert_proof
	printf '%s\n' "[options]" "mode prove" "depth $(MUTANT_PROOF_DEPTH)" "" "[engines]" "smtbmc yices" "" \
	  "[script]" "read_json unit.json" "prep -top ctrl_convert_proof" "" "[files]" "unit.json" > $(@D)/proof/proof.sby
	cd $(@D)/proof && started=$$(date +%s); status=0; \
	  sby -f proof.sby > sby.log 2>&1 || status=$$?; \
	  echo "$$status $$(( $$(date +%s) - started )) $$(grep -o 'DONE .*' sby.log | tail -1)" > ../stand_in.new && mv ../stand_in.new ../stand_in

# Each case must end as its name says. The identity passes in both checks,
# a negative is not equivalent in eqcheck and not proved by the stand-in, and
# a mutant is equivalent in eqcheck or, where eqcheck has no answer (exit 2),
# proved by the stand-in.
.PHONY: mutant-equiv
ifneq ($(filter mutant-equiv,$(MAKECMDGOALS)),)
ifeq ($(MUTANT_PATCHES),)
$(error no mutant patches in tests/mutants/$(DESIGN))
endif
endif

mutant-equiv: $(foreach case,$(MUTANT_CASES),$(MUTANT_EQUIV)/$(case)/verdict $(MUTANT_EQUIV)/$(case)/stand_in)
	@failed=0; for case in $(MUTANT_CASES); do \
	  read status seconds verdict < $(MUTANT_EQUIV)/$$case/verdict; \
	  read proof proof_seconds proof_verdict < $(MUTANT_EQUIV)/$$case/stand_in; \
	  case $$case in \
	    identity) ok=$$([ $$status = 0 ] && [ $$proof = 0 ] && echo 1) ;; \
	    *_negative) ok=$$([ $$status = 1 ] && [ $$proof != 0 ] && echo 1) ;; \
	    *) ok=$$({ [ $$status = 0 ] || { [ $$status = 2 ] && [ $$proof = 0 ]; }; } && echo 1) ;; \
	  esac; \
	  if [ -n "$$ok" ]; then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-4s %-13s eqcheck exit %s in %s s: %s\n' $$result $$case $$status $$seconds "$$verdict"; \
	  printf '%-4s %-13s stand-in exit %s in %s s: %s\n' '' '' $$proof $$proof_seconds "$$proof_verdict"; \
	done; \
	test $$failed -eq 0
