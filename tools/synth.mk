# synthesis with gatesyn

SYNTH_INPUTS := $(DESIGN_JSON) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl

$(eval $(call content_stamp,$(SYNTH_DIR)/inputs.sha,$(SYNTH_INPUTS),$(if $(filter wheatear_dpd,$(TOP)),,TOP=$(TOP) )LANES=$(LANES) THREADS=$(THREADS)))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_TOP=$(TOP) SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" gatesyn tools/synth.tcl $(SYNTH_DIR) $(LANES) $(FUNC_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-042\|MAP-008\|Warning" $(SYNTH_DIR)/synth.log >> $(SYNTH_DIR)/report.txt || true
	cp $(FUNC_SDC) $(SYNTH_SDC)
	cat $(SYNTH_DIR)/report.txt

synth: $(SYNTH_NETLIST)
