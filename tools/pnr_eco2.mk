# Power recovery ECO eco2 with laypnr on a released routed database: the mask
# logic synthesized alone with gatesyn at the design's lanes and period, checked
# against the build passes, then copied in beside the memories

ECO2_DIR := $(BUILD)/eco2
ECO2_FINAL := $(ECO2_DIR)/final/$(TOP)
ECO2_MASK_DIR := $(ECO2_DIR)/mask
ECO2_MASK := $(ECO2_MASK_DIR)/eco2_mask.v
ECO2_MASK_SOURCES := $(ECO2_RTL)/dpd_terms.sv $(ECO2_RTL)/dpd_build_mask.sv eco/eco2_mask.sv

# The base is eco1, or the flow's final layout where the design has no eco1
# (the 125 MHz grade). Its released worst setup slack at the slow corner is
# the new paths' floor.
ECO2_BASE ?= eco1
ECO2_BASE_RESULTS := $(if $(filter eco1,$(ECO2_BASE)),$(ECO1_DIR),$(FLOW))
ECO2_BASE_STAMP := $(if $(filter eco1,$(ECO2_BASE)),$(ECO1_DIR)/eco.sha,$(FLOW)/final/final.sha)
ECO2_BASE_SETUP_SLACK ?= 0.697
ECO2_PERIOD := $(shell $(PYTHON) -c 'import json; print(next(c["period_ns"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"] if c["port"] == "clk"))')

# the mask module with the released synthesis script and settings, and
# constraints of its own place
ECO2_MASK_SDC := constraints/eco2_mask.sdc
# $(call eco2_mask_synth,DIR,LANES)
define eco2_mask_synth
	@mkdir -p $(1)
	rm -rf $(1)/stages
	ECO2_PERIOD=$(ECO2_PERIOD) SYNTH_TOP=eco2_mask SYNTH_PARAMETERS=LANES=$(2) \
	  gatesyn tools/synth.tcl $(1) $(2) $(ECO2_MASK_SDC) $(ECO2_MASK_SOURCES) > $(1)/synth.log 2>&1 \
	  || { tail -30 $(1)/synth.log; exit 1; }
	@sed -n '1,6p' $(1)/report.txt
endef
$(eval $(call content_stamp,$(ECO2_MASK_DIR)/inputs.sha,$(ECO2_MASK_SOURCES) $(ECO2_MASK_SDC) tools/synth.tcl,THREADS=$(THREADS) LANES=$(LANES) PERIOD=$(ECO2_PERIOD)))

$(ECO2_MASK): $(ECO2_MASK_DIR)/inputs.sha
	$(call eco2_mask_synth,$(@D),$(LANES))

# Mask check before insertion
# The mask netlist must enable each memory in exactly the build passes whose
# terms read it, at the design's lane count. A mask synthesized at the other
# lane count must fail the same check.
ECO2_OTHER_LANES := $(if $(filter 1,$(LANES)),2,1)
ECO2_NEGATIVE_MASK_DIR := $(ECO2_DIR)/mask_lanes_$(ECO2_OTHER_LANES)
ECO2_MASK_CHECK = $(PYTHON) scripts/build_mask.py check --lanes $(LANES) \
  --liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
$(eval $(call content_stamp,$(ECO2_NEGATIVE_MASK_DIR)/inputs.sha,$(ECO2_MASK_SOURCES) $(ECO2_MASK_SDC) tools/synth.tcl,THREADS=$(THREADS) LANES=$(ECO2_OTHER_LANES) PERIOD=$(ECO2_PERIOD)))

$(ECO2_NEGATIVE_MASK_DIR)/eco2_mask.v: $(ECO2_NEGATIVE_MASK_DIR)/inputs.sha
	$(call eco2_mask_synth,$(@D),$(ECO2_OTHER_LANES))

$(ECO2_MASK_DIR)/checked: $(ECO2_MASK) $(ECO2_NEGATIVE_MASK_DIR)/eco2_mask.v scripts/build_mask.py scripts/read_enable.py
	@rm -f $@
	$(ECO2_MASK_CHECK) $(ECO2_MASK) | tee $(ECO2_MASK_DIR)/check.txt
	@if $(ECO2_MASK_CHECK) $(ECO2_NEGATIVE_MASK_DIR)/eco2_mask.v > $(ECO2_NEGATIVE_MASK_DIR)/check.txt 2>&1; then \
	  cat $(ECO2_NEGATIVE_MASK_DIR)/check.txt; echo "FAIL eco2 mask: a mask of $(ECO2_OTHER_LANES) lanes passed at $(LANES)"; exit 1; \
	else grep '^FAIL' $(ECO2_NEGATIVE_MASK_DIR)/check.txt; echo "pass eco2 mask: a mask of $(ECO2_OTHER_LANES) lanes fails at $(LANES)"; fi
	@touch $@

ECO2_ENV = NETLIST=$(SYNTH_NETLIST) SDC=$(PNR_SDC) RESULTS=$(ECO2_BASE_RESULTS) THREADS=$(PNR_THREADS) DESIGN=$(TOP) \
  FLOW_SETTINGS=$(FLOW_SETTINGS) ECO_DIR=$(ECO2_DIR) MASK_NETLIST=$(ECO2_MASK) BASE_SETUP_SLACK=$(ECO2_BASE_SETUP_SLACK)

$(eval $(call content_stamp,$(ECO2_DIR)/eco.sha,$(PNR_COMMON) flow/eco2.tcl flow/eco_routes.tcl tools/pnr_eco2.mk $(ECO2_MASK) $(ECO2_BASE_STAMP),BASE_SETUP_SLACK=$(ECO2_BASE_SETUP_SLACK)))

$(ECO2_FINAL).odb $(ECO2_FINAL).def $(ECO2_FINAL).v &: $(ECO2_DIR)/eco.sha $(ECO2_BASE_RESULTS)/final/$(TOP).odb $(ECO2_MASK_DIR)/checked
	@mkdir -p $(PNR_LOGS)
	$(ECO2_ENV) $(LAYPNR) -exit flow/eco2.tcl > $(PNR_LOGS)/9_4_eco2.log 2>&1 \
	  || { tail -n 30 $(PNR_LOGS)/9_4_eco2.log; exit 1; }
	@cat $(ECO2_DIR)/reports/slacks.txt $(ECO2_DIR)/final/reports/routed.txt

$(ECO2_FINAL).gds: flow/gds.py $(ECO2_FINAL).def
	@mkdir -p $(PNR_LOGS)
	$(KLAYOUT_PYTHON) flow/gds.py $(ECO2_FINAL).def $@ $(SRAM_MACROS) > $(PNR_LOGS)/9_5_eco2_gds.log 2>&1 \
	  || { tail -n 20 $(PNR_LOGS)/9_5_eco2_gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(PNR_LOGS)/9_5_eco2_gds.log

.PHONY: eco2 eco2-mask eco2-mask-check
eco2-mask: $(ECO2_MASK)
eco2-mask-check: $(ECO2_MASK_DIR)/checked
eco2: $(ECO2_FINAL).def $(ECO2_FINAL).gds

# The whole layout, and a close view of the mask logic and the enable gates
# beside the memory strip with the new nets' wires alone
ECO2_CLOSE_AREA ?= 900 200 1100 310
doc/$(PICTURE)_eco2_routed.png: flow/picture.tcl $(ECO2_FINAL).def
	@mkdir -p $(PNR_LOGS)
	DEF=$(ECO2_FINAL).def PNG=$@ NO_GRID=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/picture.tcl > $(PNR_LOGS)/9_6_eco2_picture.log 2>&1

doc/$(PICTURE)_eco2_close.png: flow/picture.tcl $(ECO2_FINAL).def
	@mkdir -p $(PNR_LOGS)
	DEF=$(ECO2_FINAL).def PNG=$@ NO_GRID=1 KEEP_NETS="eco2_*" AREA="$(ECO2_CLOSE_AREA)" WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/picture.tcl > $(PNR_LOGS)/9_7_eco2_close.log 2>&1

.PHONY: eco2-picture
eco2-picture: doc/$(PICTURE)_eco2_routed.png doc/$(PICTURE)_eco2_close.png
