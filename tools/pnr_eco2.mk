# Power recovery ECO eco2 with laypnr on eco1's routed database: the mask
# logic synthesized alone with gatesyn, then copied in beside the memories

ECO2_DIR := $(BUILD)/eco2
ECO2_FINAL := $(ECO2_DIR)/final/$(TOP)
ECO2_MASK_DIR := $(ECO2_DIR)/mask
ECO2_MASK := $(ECO2_MASK_DIR)/eco2_mask.v
ECO2_MASK_SOURCES := $(ECO2_RTL)/dpd_terms.sv $(ECO2_RTL)/dpd_build_mask.sv eco/eco2_mask.sv

# the mask module with the released synthesis script and settings, and
# constraints of its own place
ECO2_MASK_SDC := constraints/eco2_mask.sdc
$(eval $(call content_stamp,$(ECO2_MASK_DIR)/inputs.sha,$(ECO2_MASK_SOURCES) $(ECO2_MASK_SDC) tools/synth.tcl,THREADS=$(THREADS)))

$(ECO2_MASK): $(ECO2_MASK_DIR)/inputs.sha
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	SYNTH_TOP=eco2_mask SYNTH_PARAMETERS= gatesyn tools/synth.tcl $(@D) 1 $(ECO2_MASK_SDC) $(ECO2_MASK_SOURCES) > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	@sed -n '1,6p' $(@D)/report.txt

ECO2_ENV = NETLIST=$(SYNTH_NETLIST) SDC=$(PNR_SDC) RESULTS=$(ECO1_DIR) THREADS=$(PNR_THREADS) DESIGN=$(TOP) \
  FLOW_SETTINGS=$(FLOW_SETTINGS) ECO_DIR=$(ECO2_DIR) MASK_NETLIST=$(ECO2_MASK)

$(eval $(call content_stamp,$(ECO2_DIR)/eco.sha,$(PNR_COMMON) flow/eco2.tcl flow/eco_routes.tcl tools/pnr_eco2.mk $(ECO2_MASK) $(ECO1_DIR)/eco.sha,))

$(ECO2_FINAL).odb $(ECO2_FINAL).def $(ECO2_FINAL).v &: $(ECO2_DIR)/eco.sha $(ECO1_FINAL).odb $(ECO2_MASK)
	@mkdir -p $(PNR_LOGS)
	$(ECO2_ENV) $(LAYPNR) -exit flow/eco2.tcl > $(PNR_LOGS)/9_4_eco2.log 2>&1 \
	  || { tail -n 30 $(PNR_LOGS)/9_4_eco2.log; exit 1; }
	@cat $(ECO2_DIR)/reports/slacks.txt $(ECO2_DIR)/final/reports/routed.txt

$(ECO2_FINAL).gds: flow/gds.py $(ECO2_FINAL).def
	@mkdir -p $(PNR_LOGS)
	$(KLAYOUT_PYTHON) flow/gds.py $(ECO2_FINAL).def $@ $(SRAM_MACROS) > $(PNR_LOGS)/9_5_eco2_gds.log 2>&1 \
	  || { tail -n 20 $(PNR_LOGS)/9_5_eco2_gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(PNR_LOGS)/9_5_eco2_gds.log

.PHONY: eco2 eco2-mask
eco2-mask: $(ECO2_MASK)
eco2: $(ECO2_FINAL).def $(ECO2_FINAL).gds

# The whole layout, and a close view of the mask logic and B3's enable gates
# beside the memory strip with the new nets' wires alone
ECO2_CLOSE_AREA := 900 200 1100 310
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
