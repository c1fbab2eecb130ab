# Spare-cell groups (eco3) with laypnr on eco2's routed database, and the GDS
# with the open tools. SPARE_GROUPS=N takes the first N groups alone, for a
# trial in a folder of its own; SPARE_CLOCK=leaf hangs the spare flops on
# clock leaves in place of tying their clocks low.

SPARE_GROUPS ?= all
SPARE_CLOCK ?= tied
ECO3_DIR ?= $(BUILD)/eco3
ECO3_FINAL := $(ECO3_DIR)/final/$(TOP)
ECO3_POINTS := $(ECO3_DIR)/grid.txt
ECO3_ENV = NETLIST=$(SYNTH_NETLIST) SDC=$(PNR_SDC) RESULTS=$(ECO2_DIR) THREADS=$(PNR_THREADS) DESIGN=$(TOP) \
  FLOW_SETTINGS=$(FLOW_SETTINGS) ECO_DIR=$(ECO3_DIR) SPARE_GROUPS=$(SPARE_GROUPS) SPARE_CLOCK=$(SPARE_CLOCK) SPARE_POINTS=$(ECO3_POINTS)

$(ECO3_POINTS): scripts/spare_grid.py $(ECO2_FINAL).def
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_grid.py $(ECO2_FINAL).def > $@

$(eval $(call content_stamp,$(ECO3_DIR)/eco.sha,$(PNR_COMMON) flow/eco3.tcl $(ECO3_POINTS) flow/eco_routes.tcl tools/pnr_eco3.mk $(ECO2_DIR)/eco.sha,\
  SPARE_GROUPS=$(SPARE_GROUPS) SPARE_CLOCK=$(SPARE_CLOCK)))

$(ECO3_FINAL).odb $(ECO3_FINAL).def $(ECO3_FINAL).v &: $(ECO3_DIR)/eco.sha $(ECO2_FINAL).odb
	@mkdir -p $(PNR_LOGS)
	$(ECO3_ENV) $(LAYPNR) -exit flow/eco3.tcl > $(PNR_LOGS)/9_8_$(notdir $(ECO3_DIR)).log 2>&1 \
	  || { tail -n 30 $(PNR_LOGS)/9_8_$(notdir $(ECO3_DIR)).log; exit 1; }
	@cat $(ECO3_DIR)/reports/changes.txt $(ECO3_DIR)/reports/slacks.txt $(ECO3_DIR)/final/reports/routed.txt

$(ECO3_FINAL).gds: flow/gds.py $(ECO3_FINAL).def
	@mkdir -p $(PNR_LOGS)
	$(KLAYOUT_PYTHON) flow/gds.py $(ECO3_FINAL).def $@ $(SRAM_MACROS) > $(PNR_LOGS)/9_9_eco3_gds.log 2>&1 \
	  || { tail -n 20 $(PNR_LOGS)/9_9_eco3_gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(PNR_LOGS)/9_9_eco3_gds.log

.PHONY: eco3
eco3: $(ECO3_FINAL).def $(ECO3_FINAL).gds

# The whole layout with the spare cells and their tie wires alone, beside the
# macros
doc/$(PICTURE)_eco3_spares.png: flow/picture.tcl $(ECO3_FINAL).def
	@mkdir -p $(PNR_LOGS)
	DEF=$(ECO3_FINAL).def PNG=$@ NO_GRID=1 KEEP_NETS="spare_*" KEEP_CELLS="spare_*" WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/picture.tcl > $(PNR_LOGS)/9_12_eco3_picture.log 2>&1

.PHONY: eco3-picture
eco3-picture: doc/$(PICTURE)_eco3_spares.png
