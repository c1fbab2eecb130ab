# Layout stages with laypnr, from the floorplan to the hand-off views, one run a stage

LAYPNR ?= laypnr
OPENROAD ?= openroad
PNR_THREADS ?= 8
PNR_SDC := $(FUNC_SDC)
PNR_LOGS := $(FLOW)/logs

# FLOW_SCAN_FREE leaves scan_en and test_mode free in the functional SDC, so
# that the scan paths are buffered and repaired with the rest.
PNR_ENV = NETLIST=$(SYNTH_NETLIST) SDC=$(PNR_SDC) RESULTS=$(FLOW) \
  THREADS=$(PNR_THREADS) FLOW_SCAN_FREE=1 DESIGN=$(TOP) FLOW_SETTINGS=$(FLOW_SETTINGS) \
  $(if $(PIN_REFERENCE),PIN_REFERENCE=$(PIN_REFERENCE))

# $(call pnr_stage,SCRIPT,LOG)
define pnr_stage
	@mkdir -p $(PNR_LOGS)
	$(PNR_ENV) $(LAYPNR) -exit $(1) > $(PNR_LOGS)/$(2).log 2>&1 \
	  || { tail -n 30 $(PNR_LOGS)/$(2).log; exit 1; }
endef

# Each stage reruns when its scripts or the stage before it change content.
PNR_COMMON := flow/setup.tcl $(PNR_SDC) tools/pnr.mk $(FLOW_SETTINGS)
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

doc/$(PICTURE)_placed.png: flow/picture.tcl $(PLACE_DEF)
	@mkdir -p $(PNR_LOGS)
	DEF=$(PLACE_DEF) PNG=$@ NO_GRID=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/picture.tcl > $(PNR_LOGS)/3_3_picture.log 2>&1

.PHONY: place-report layout-picture
floorplan: $(GRID_ODB)
place: $(PLACE_ODB)
place-report: $(PLACE_SUMMARY)
layout-picture: doc/$(PICTURE)_placed.png

# Clock tree, routing, ECO and the final layout with laypnr
CTS_ODB := $(FLOW)/4_cts/$(TOP).odb
GLOBAL_ODB := $(FLOW)/5_route/global.odb
ROUTE_ODB := $(FLOW)/5_route/$(TOP).odb
ECO_ODB := $(FLOW)/6_eco/$(TOP).odb
FINAL_ODB := $(FLOW)/final/$(TOP).odb
FINAL_NETLIST := $(FLOW)/final/$(TOP).v
SRAM_MACROS := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')

# ECO_SPEF=FOLDER has the ECO read the parasitics of a sign-off run on the
# routed stage (one SPEF a corner) in place of its own extraction.
ECO_SPEF ?=
ECO_SPEF_FILES := $(if $(ECO_SPEF),$(wildcard $(ECO_SPEF)/*.spef))

$(eval $(call content_stamp,$(FLOW)/4_cts/cts.sha,$(PNR_COMMON) flow/cts.tcl $(FLOW)/3_place/place.sha,))
$(eval $(call content_stamp,$(FLOW)/5_route/global.sha,$(PNR_COMMON) flow/global_route.tcl $(FLOW)/4_cts/cts.sha,))
$(eval $(call content_stamp,$(FLOW)/5_route/route.sha,$(PNR_COMMON) flow/route.tcl $(FLOW)/5_route/global.sha,))
$(eval $(call content_stamp,$(FLOW)/6_eco/eco.sha,$(PNR_COMMON) flow/eco.tcl flow/eco_routes.tcl $(FLOW)/5_route/route.sha $(ECO_SPEF_FILES) $(PIN_REFERENCE),ECO_SPEF=$(ECO_SPEF)))
$(eval $(call content_stamp,$(FLOW)/final/final.sha,$(PNR_COMMON) flow/final.tcl $(FLOW)/6_eco/eco.sha,))

$(CTS_ODB): $(FLOW)/4_cts/cts.sha $(PLACE_ODB)
	$(call pnr_stage,flow/cts.tcl,4_1_cts)

$(GLOBAL_ODB): $(FLOW)/5_route/global.sha $(CTS_ODB)
	$(call pnr_stage,flow/global_route.tcl,5_1_global_route)

$(ROUTE_ODB): $(FLOW)/5_route/route.sha $(GLOBAL_ODB)
	$(call pnr_stage,flow/route.tcl,5_2_route)

$(ECO_ODB): $(FLOW)/6_eco/eco.sha $(ROUTE_ODB)
	$(call pnr_stage,flow/eco.tcl,6_1_eco)

$(FINAL_ODB) $(FINAL_DEF) $(FINAL_NETLIST) &: $(FLOW)/final/final.sha $(ECO_ODB)
	$(call pnr_stage,flow/final.tcl,7_1_final)
	@cat $(FLOW)/final/reports/routed.txt

# The GDS merge and the pictures run with the open tools. KLayout's Python
# module is in the EDA Python, and in python3 too.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

$(FINAL_GDS): flow/gds.py $(FINAL_DEF)
	@mkdir -p $(PNR_LOGS)
	$(KLAYOUT_PYTHON) flow/gds.py $(FINAL_DEF) $@ $(SRAM_MACROS) > $(PNR_LOGS)/7_2_gds.log 2>&1 \
	  || { tail -n 20 $(PNR_LOGS)/7_2_gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(PNR_LOGS)/7_2_gds.log

# scan_en's buffer tree and its arrival at the selects, in shift mode
SCAN_ENABLE_REPORT := $(MACRO_RESULTS)/final/reports/scan_enable.rpt

$(SCAN_ENABLE_REPORT): flow/scan_enable.tcl constraints/shift.sdc $(PNR_COMMON) $(MACRO_ODB)
	@mkdir -p $(PNR_LOGS)
	$(PNR_ENV) RESULTS=$(MACRO_RESULTS) $(LAYPNR) -exit flow/scan_enable.tcl > $(PNR_LOGS)/7_4_scan_enable$(ECO_SUFFIX).log 2>&1 \
	  || { tail -n 30 $(PNR_LOGS)/7_4_scan_enable$(ECO_SUFFIX).log; exit 1; }
	@sed -n '/^latest/,/^earliest/p' $@

doc/$(PICTURE)_routed.png: flow/picture.tcl $(FINAL_DEF)
	@mkdir -p $(PNR_LOGS)
	DEF=$(FINAL_DEF) PNG=$@ NO_GRID=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/picture.tcl > $(PNR_LOGS)/7_3_picture.log 2>&1

# Hand-off views, each corner in a session of its own. They are timed in
# functional mode, so scan_en and test_mode stay under case analysis. They
# are written from MACRO_ODB: the flow's final database, or an ECO's.
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(TOP),.gds .lef .v _func.sdc _shift.sdc _pins.csv _slow.lib _fast.lib _slow.spef _fast.spef)
VIEW_ENV = NETLIST=$(SYNTH_NETLIST) SDC=$(PNR_SDC) RESULTS=$(MACRO_RESULTS) THREADS=$(PNR_THREADS) HANDOFF=$(HANDOFF) \
  DESIGN=$(TOP) FLOW_SETTINGS=$(FLOW_SETTINGS)

$(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/$(TOP)_%.spef: flow/views.tcl $(PNR_COMMON) $(MACRO_ODB)
	@mkdir -p $(PNR_LOGS)
	$(VIEW_ENV) VIEW=$* $(LAYPNR) -exit flow/views.tcl > $(PNR_LOGS)/8_views_$*.log 2>&1 \
	  || { tail -n 30 $(PNR_LOGS)/8_views_$*.log; exit 1; }

$(addprefix $(HANDOFF)/$(TOP),.lef .v _func.sdc) &: flow/views.tcl $(PNR_COMMON) $(MACRO_ODB)
	@mkdir -p $(PNR_LOGS)
	$(VIEW_ENV) VIEW=abstract $(LAYPNR) -exit flow/views.tcl > $(PNR_LOGS)/8_views_abstract.log 2>&1 \
	  || { tail -n 30 $(PNR_LOGS)/8_views_abstract.log; exit 1; }

$(HANDOFF)/$(TOP)_shift.sdc: flow/views.tcl constraints/shift.sdc $(PNR_COMMON) $(MACRO_ODB)
	@mkdir -p $(PNR_LOGS)
	$(VIEW_ENV) VIEW=shift SHIFT_SDC=constraints/shift.sdc $(LAYPNR) -exit flow/views.tcl > $(PNR_LOGS)/8_views_shift.log 2>&1 \
	  || { tail -n 30 $(PNR_LOGS)/8_views_shift.log; exit 1; }

# pin order, from the final DEF
$(HANDOFF)/$(TOP)_pins.csv: scripts/pin_order.py $(MACRO_DEF)
	@mkdir -p $(@D)
	$(PYTHON) scripts/pin_order.py $(MACRO_DEF) --csv $@

# The block as the chip sees it through the views, one corner a session, and
# the clock insertion of the routed block, for the integration notes
CLOCK_PERIOD = $(shell $(PYTHON) -c 'import json; print(*[clock["period_ns"] for clock in json.load(open("$(DESIGN_JSON)"))["clocks"] if clock["port"] == "clk"])')
.PHONY: chip-view
chip-view: $(HANDOFF_VIEWS)
	@mkdir -p $(CHIP_VIEW)
	@for corner in slow fast; do \
	  CORNER=$$corner HANDOFF=$(HANDOFF) REPORTS=$(CHIP_VIEW) THREADS=$(PNR_THREADS) DESIGN=$(TOP) CLOCK_PERIOD=$(CLOCK_PERIOD) \
	    $(LAYPNR) -exit flow/chip_view.tcl > $(CHIP_VIEW)/chip_view_$$corner.log 2>&1 \
	    || { tail -n 30 $(CHIP_VIEW)/chip_view_$$corner.log; exit 1; }; \
	done
	$(VIEW_ENV) REPORTS=$(CHIP_VIEW) $(LAYPNR) -exit flow/clock_insertion.tcl > $(CHIP_VIEW)/clock_insertion.log 2>&1 \
	  || { tail -n 30 $(CHIP_VIEW)/clock_insertion.log; exit 1; }
	@cat $(CHIP_VIEW)/chip_view_slow.txt $(CHIP_VIEW)/chip_view_fast.txt $(CHIP_VIEW)/clock_insertion.txt

$(HANDOFF)/$(TOP).gds: $(MACRO_GDS)
	@mkdir -p $(@D)
	cp $< $@

.PHONY: cts global-route route eco final gds layout-routed-picture scan-enable-report
cts: $(CTS_ODB)
global-route: $(GLOBAL_ODB)
route: $(ROUTE_ODB)
eco: $(ECO_ODB)
final: $(FINAL_DEF)
gds: $(FINAL_GDS)
layout-routed-picture: doc/$(PICTURE)_routed.png
scan-enable-report: $(SCAN_ENABLE_REPORT)

# Pin figures of the handed-off layout, the reference of a later layout in
# its place (PIN_REFERENCE, which a design's settings may name and make
# builds with the reference's design and ECO)
PIN_FIGURES := $(MACRO_RESULTS)/final/reports/pin_figures.csv
PIN_REFERENCE ?=
.PHONY: pin-reference
pin-reference: $(PIN_FIGURES)
$(PIN_FIGURES): flow/pin_reference.tcl flow/pin_figures.tcl $(PNR_COMMON) $(MACRO_ODB)
	@mkdir -p $(PNR_LOGS)
	$(PNR_ENV) RESULTS=$(MACRO_RESULTS) $(LAYPNR) -exit flow/pin_reference.tcl > $(PNR_LOGS)/7_8_pin_reference$(ECO_SUFFIX).log 2>&1 \
	  || { tail -n 30 $(PNR_LOGS)/7_8_pin_reference$(ECO_SUFFIX).log; exit 1; }

ifneq ($(PIN_REFERENCE),)
$(PIN_REFERENCE): FORCE
	@$(MAKE) --no-print-directory DESIGN=$(PIN_REFERENCE_DESIGN) ECO=$(PIN_REFERENCE_ECO) pin-reference
endif

# Worst path of each class on the final database. PATH_SPEF=FOLDER reads the
# parasitics of a sign-off run (one SPEF a corner) in place of extraction, and
# PATH_STAGE=5_route/global times that database on the router's estimates.
PATH_SPEF ?=
PATH_STAGE ?=
PATH_CLASSES := $(FLOW)/final/reports/path_classes$(if $(PATH_STAGE),_$(subst /,_,$(PATH_STAGE))).txt
.PHONY: path-classes
path-classes: flow/path_classes.tcl $(PNR_COMMON) $(if $(PATH_STAGE),$(FLOW)/$(PATH_STAGE).odb,$(FINAL_ODB))
	@mkdir -p $(PNR_LOGS)
	$(PNR_ENV) SPEF_DIR=$(PATH_SPEF) STAGE=$(PATH_STAGE) $(LAYPNR) -exit flow/path_classes.tcl > $(PNR_LOGS)/7_5_path_classes.log 2>&1 \
	  || { tail -n 30 $(PNR_LOGS)/7_5_path_classes.log; exit 1; }
	@cat $(PATH_CLASSES)
