# Pin-load ECO with laypnr on the released final database: a buffer beside
# every input pin over its bound, then the GDS with the open tools

ECO1_DIR := $(BUILD)/eco1
ECO1_FINAL := $(ECO1_DIR)/final/$(TOP)
ECO1_ENV = NETLIST=$(SYNTH_NETLIST) SDC=$(PNR_SDC) RESULTS=$(FLOW) THREADS=$(PNR_THREADS) DESIGN=$(TOP) \
  FLOW_SETTINGS=$(FLOW_SETTINGS) ECO_DIR=$(ECO1_DIR) PIN_LOAD_MAX=$(PIN_LOAD_MAX) CLOCK_PIN_LOAD_MAX=$(CLOCK_PIN_LOAD_MAX)

$(eval $(call content_stamp,$(ECO1_DIR)/eco.sha,$(PNR_COMMON) flow/pin_eco.tcl flow/port_registers.tcl tools/pnr_eco.mk $(FLOW)/final/final.sha,\
  PIN_LOAD_MAX=$(PIN_LOAD_MAX) CLOCK_PIN_LOAD_MAX=$(CLOCK_PIN_LOAD_MAX)))

$(ECO1_FINAL).odb $(ECO1_FINAL).def $(ECO1_FINAL).v &: $(ECO1_DIR)/eco.sha $(FINAL_ODB)
	@mkdir -p $(PNR_LOGS)
	$(ECO1_ENV) $(LAYPNR) -exit flow/pin_eco.tcl > $(PNR_LOGS)/9_1_pin_eco.log 2>&1 \
	  || { tail -n 30 $(PNR_LOGS)/9_1_pin_eco.log; exit 1; }
	@cat $(ECO1_DIR)/reports/repair.txt $(ECO1_DIR)/final/reports/routed.txt

$(ECO1_FINAL).gds: flow/gds.py $(ECO1_FINAL).def
	@mkdir -p $(PNR_LOGS)
	$(KLAYOUT_PYTHON) flow/gds.py $(ECO1_FINAL).def $@ $(SRAM_MACROS) > $(PNR_LOGS)/9_2_pin_eco_gds.log 2>&1 \
	  || { tail -n 20 $(PNR_LOGS)/9_2_pin_eco_gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(PNR_LOGS)/9_2_pin_eco_gds.log

doc/$(PICTURE)_eco1_routed.png: flow/picture.tcl $(ECO1_FINAL).def
	@mkdir -p $(PNR_LOGS)
	DEF=$(ECO1_FINAL).def PNG=$@ NO_GRID=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/picture.tcl > $(PNR_LOGS)/9_3_pin_eco_picture.log 2>&1

.PHONY: pin-eco pin-eco-picture
pin-eco: $(ECO1_FINAL).def $(ECO1_FINAL).gds
pin-eco-picture: doc/$(PICTURE)_eco1_routed.png
