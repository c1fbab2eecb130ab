# Floorplan and placement with laypnr, one run a stage

LAYPNR ?= laypnr
OPENROAD ?= openroad
PNR_THREADS ?= 8
PNR_SDC := constraints/func.sdc
PNR_LOGS := $(FLOW)/logs

# FLOW_SCAN_FREE leaves scan_en and test_mode free in the functional SDC, so
# that the scan paths are buffered and repaired with the rest.
PNR_ENV = NETLIST=$(SYNTH_NETLIST) SDC=$(PNR_SDC) RESULTS=$(FLOW) \
  THREADS=$(PNR_THREADS) FLOW_SCAN_FREE=1

# $(call pnr_stage,SCRIPT,LOG)
define pnr_stage
	@mkdir -p $(PNR_LOGS)
	$(PNR_ENV) $(LAYPNR) -exit $(1) > $(PNR_LOGS)/$(2).log 2>&1 \
	  || { tail -n 30 $(PNR_LOGS)/$(2).log; exit 1; }
endef

# Each stage reruns when its scripts or the stage before it change content.
PNR_COMMON := flow/setup.tcl $(PNR_SDC) tools/pnr.mk
FLOORPLAN_ODB := $(FLOW)/2_floorplan/floorplan.odb
SCAN_ODB := $(FLOW)/2_floorplan/scan.odb
GRID_ODB := $(FLOW)/2_floorplan/$(TOP).odb
PLACE_ODB := $(FLOW)/3_place/$(TOP).odb
PLACE_SUMMARY := $(FLOW)/3_place/reports/summary.txt

$(eval $(call content_stamp,$(FLOW)/2_floorplan/floorplan.sha,$(PNR_COMMON) flow/floorplan.tcl $(SYNTH_NETLIST),))
$(eval $(call content_stamp,$(FLOW)/2_floorplan/scan.sha,$(PNR_COMMON) flow/scan_swap.tcl $(FLOW)/2_floorplan/floorplan.sha,))
$(eval $(call content_stamp,$(FLOW)/2_floorplan/grid.sha,$(PNR_COMMON) flow/grid.tcl $(FLOW)/2_floorplan/scan.sha,))
$(eval $(call content_stamp,$(FLOW)/3_place/place.sha,$(PNR_COMMON) flow/place.tcl flow/scan_stitch.tcl $(FLOW)/2_floorplan/grid.sha,))
$(eval $(call content_stamp,$(FLOW)/3_place/report.sha,$(PNR_COMMON) flow/place_report.tcl $(FLOW)/3_place/place.sha,))

$(FLOORPLAN_ODB): $(FLOW)/2_floorplan/floorplan.sha $(SYNTH_NETLIST)
	$(call pnr_stage,flow/floorplan.tcl,2_1_floorplan)

$(SCAN_ODB): $(FLOW)/2_floorplan/scan.sha $(FLOORPLAN_ODB)
	$(call pnr_stage,flow/scan_swap.tcl,2_2_scan)

$(GRID_ODB) $(FLOORPLAN_DEF) &: $(FLOW)/2_floorplan/grid.sha $(SCAN_ODB)
	$(call pnr_stage,flow/grid.tcl,2_3_grid)

$(PLACE_ODB) $(PLACE_DEF) &: $(FLOW)/3_place/place.sha $(GRID_ODB)
	$(call pnr_stage,flow/place.tcl,3_1_place)

$(PLACE_SUMMARY): $(FLOW)/3_place/report.sha $(PLACE_ODB)
	$(call pnr_stage,flow/place_report.tcl,3_2_place_report)
	@cat $@

doc/layout_placed.png: flow/picture.tcl $(PLACE_DEF)
	@mkdir -p $(PNR_LOGS)
	DEF=$(PLACE_DEF) PNG=$@ NO_GRID=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/picture.tcl > $(PNR_LOGS)/3_3_picture.log 2>&1

.PHONY: place-report layout-picture
floorplan: $(GRID_ODB)
place: $(PLACE_ODB)
place-report: $(PLACE_SUMMARY)
layout-picture: doc/layout_placed.png
