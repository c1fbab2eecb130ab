# Reports on the final database with laypnr, which change no stage

# One path class read stage by stage in every lane, such as
# make path-detail PATH_START='b_im_booth[15]' PATH_END='ri_high[22]' PATH_SPEF=FOLDER.
# PATH_STAGE=5_route/global times that database on the router's estimates.
PATH_START ?= b_im_booth[15]
PATH_END ?= ri_high[22]
.PHONY: path-detail
path-detail: flow/path_detail.tcl $(PNR_COMMON) $(FINAL_ODB)
	@mkdir -p $(PNR_LOGS)
	$(PNR_ENV) SPEF_DIR=$(PATH_SPEF) STAGE=$(PATH_STAGE) START='$(PATH_START)' END='$(PATH_END)' \
	  $(LAYPNR) -exit flow/path_detail.tcl > $(PNR_LOGS)/7_6_path_detail.log 2>&1 \
	  || { tail -n 30 $(PNR_LOGS)/7_6_path_detail.log; exit 1; }
	@cat $(FLOW)/final/reports/path_detail$(if $(PATH_STAGE),_$(subst /,_,$(PATH_STAGE))).txt

# Worst setup and hold slack through each port on the final database, or with
# ECO=NAME on that ECO's database
.PHONY: port-slacks
port-slacks: flow/port_slacks.tcl $(PNR_COMMON) $(MACRO_ODB)
	@mkdir -p $(PNR_LOGS)
	$(PNR_ENV) RESULTS=$(MACRO_RESULTS) $(LAYPNR) -exit flow/port_slacks.tcl > $(PNR_LOGS)/7_7_port_slacks$(ECO_SUFFIX).log 2>&1 \
	  || { tail -n 30 $(PNR_LOGS)/7_7_port_slacks$(ECO_SUFFIX).log; exit 1; }
	@echo "written $(MACRO_RESULTS)/final/reports/port_slacks.txt"
