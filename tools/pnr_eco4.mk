# Metal-only change (eco4) with laypnr on eco3's routed database, and the GDS
# with the open tools

ECO4_DIR := $(BUILD)/eco4
ECO4_FINAL := $(ECO4_DIR)/final/$(TOP)
ECO4_ENV = NETLIST=$(SYNTH_NETLIST) SDC=$(PNR_SDC) RESULTS=$(ECO3_DIR) THREADS=$(PNR_THREADS) DESIGN=$(TOP) \
  FLOW_SETTINGS=$(FLOW_SETTINGS) ECO_DIR=$(ECO4_DIR)

$(eval $(call content_stamp,$(ECO4_DIR)/eco.sha,$(PNR_COMMON) flow/eco4.tcl tools/pnr_eco4.mk $(ECO3_DIR)/eco.sha,))

$(ECO4_FINAL).odb $(ECO4_FINAL).def $(ECO4_FINAL).v &: $(ECO4_DIR)/eco.sha $(ECO3_FINAL).odb
	@mkdir -p $(PNR_LOGS)
	$(ECO4_ENV) $(LAYPNR) -exit flow/eco4.tcl > $(PNR_LOGS)/9_10_eco4.log 2>&1 \
	  || { tail -n 30 $(PNR_LOGS)/9_10_eco4.log; exit 1; }
	@cat $(ECO4_DIR)/reports/changes.txt $(ECO4_DIR)/reports/slacks.txt $(ECO4_DIR)/final/reports/routed.txt

$(ECO4_FINAL).gds: flow/gds.py $(ECO4_FINAL).def
	@mkdir -p $(PNR_LOGS)
	$(KLAYOUT_PYTHON) flow/gds.py $(ECO4_FINAL).def $@ $(SRAM_MACROS) > $(PNR_LOGS)/9_11_eco4_gds.log 2>&1 \
	  || { tail -n 20 $(PNR_LOGS)/9_11_eco4_gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(PNR_LOGS)/9_11_eco4_gds.log

.PHONY: eco4
eco4: $(ECO4_FINAL).def $(ECO4_FINAL).gds

# A close view of the two groups beside the ring node, with the changed nets'
# wires alone
ECO4_CLOSE_AREA ?= 70 250 200 310
doc/$(PICTURE)_eco4_close.png: flow/picture.tcl $(ECO4_FINAL).def
	@mkdir -p $(PNR_LOGS)
	DEF=$(ECO4_FINAL).def PNG=$@ NO_GRID=1 KEEP_NET_LIST=$(ECO4_DIR)/reports/changed_nets.txt AREA="$(ECO4_CLOSE_AREA)" WIDTH=1000 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(PNR_LOGS)/9_13_eco4_picture.log 2>&1

.PHONY: eco4-picture
eco4-picture: doc/$(PICTURE)_eco4_close.png
