# Read-enable check of the sample memories (DR-22), with Poppy

RE_DIR := $(BUILD)/read_enable
RE_TIME := $(RE_DIR)/time
RE_PROBE := tests/read_enable/read_enable_probe.sv
RE_SCRIPT := scripts/read_enable.py
RE_SEED ?= 1
RE_PLUSARGS ?= +test=workload +seed=$(RE_SEED)

# The two-lane and 125 MHz tops wrap the engine as u_core, so their probe names start there.
RE_PREFIX := $(if $(filter wheatear_dpd,$(TOP)),,u_core.)
RE_OF := $(if $(filter wheatear_dpd,$(DESIGN)),, of $(DESIGN))

# released design and its bench
RE_RELEASED_JSON := $(DESIGN_JSON)
RE_JSON = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))$(2)))')
RE_RELEASED_FILES = $(call RE_JSON,$(RE_RELEASED_JSON),["files"])
RE_BENCH_FILES = $(call RE_JSON,$(RE_RELEASED_JSON),["bench"]["files"])
RE_BENCH_INCLUDES = $(call RE_JSON,$(RE_RELEASED_JSON),["bench"]["inc"])
RE_BENCH_SOURCES = $(RE_BENCH_FILES) $(wildcard $(addsuffix /*.svh,$(RE_BENCH_INCLUDES))) $(RE_PROBE)
RE_DEFINES = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(1)"))["bench"].get("defines", {}); \
  print(" ".join("+define+" + k + ("" if v in (None, "") else "=" + str(v)) for k, v in sorted(d.items())))')

# Every run takes the released design's clk period, because the traces are
# compared cycle by cycle.
RE_PERIOD_NS = $(shell $(PYTHON) -c 'import json; \
  print(next(c["period_ns"] for c in json.load(open("$(RE_RELEASED_JSON)"))["clocks"] if c["port"] == "clk"))')

# Design under test on the RTL side: eco2's patched copy, or RE_RTL=DIR for another copy
# of it (a mutant), which must hold the same files
RE_ECO2_JSON := designs/$(TOP)_eco2.json
RE_RTL ?= $(ECO2_RTL)
RE_RTL_FILES = $(patsubst $(ECO2_RTL)/%,$(RE_RTL)/%,$(call RE_JSON,$(RE_ECO2_JSON),["files"]))
RE_RTL_NAME := rtl_$(subst /,_,$(patsubst build/%,%,$(RE_RTL)))
RE_RTL_STEP := $(if $(filter $(ECO2_RTL),$(RE_RTL)),$(ECO2_RTL_FILES))
RE_RELEASED := released

RE_NETLIST ?=
RE_NETLIST_NAME := netlist_$(subst /,_,$(patsubst build/%,%,$(basename $(RE_NETLIST))))

RE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RE_CELLS := $(RE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(RE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
RE_SRAM := $(addprefix $(RE_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v)
RE_POPPY := poppy sim --timescale 1ns/1ps --threads 1 --build-threads 2 +notimingchecks --top tb_wheatear_dpd --seed $(RE_SEED)

# $(call re_need,FILE...): fail when an input is missing
define re_need
	@for file in $(1); do \
	  [ -f $$file ] || { echo "FAIL read-enable: missing $$file"; exit 1; }; \
	done
endef

# $(call re_sim,NAME,FILES,OPTIONS): one workload run with the probe, its trace,
# log and exit code in $(RE_DIR)/NAME. A failing run is still compared, so that
# a mutant that the bench catches also gets the comparator's verdict, and the
# comparator fails it on the exit code.
# The run takes a copy of the probe with RE_PREFIX put in after dut., because a
# macro cannot splice into an escaped netlist name (\u_core.u_ctrl.state[3] ).
define re_sim
	@mkdir -p $(RE_DIR)/$(1)
	@rm -f $(RE_DIR)/$(1)/trace.txt $(RE_DIR)/$(1)/bench.log $(RE_DIR)/$(1)/exit.txt
	@test -n "$(RE_PERIOD_NS)" || { echo "FAIL read-enable: no clk period_ns in $(RE_RELEASED_JSON)"; exit 1; }
	@sed 's/\(tb_wheatear_dpd\.dut\.\\\?\)/\1$(RE_PREFIX)/g' $(RE_PROBE) > $(RE_DIR)/$(1)/read_enable_probe.sv
	@printf '%s\n' $(addprefix +incdir+,$(RE_BENCH_INCLUDES)) $(3) $(RE_CELLS) $(RE_SRAM) $(2) $(RE_BENCH_FILES) \
	  $(RE_DIR)/$(1)/read_enable_probe.sv > $(RE_DIR)/$(1)/files.f
	@echo "simulating $(1)"
	@started=$$(date +%s); rc=0; \
	$(RE_POPPY) -f $(RE_DIR)/$(1)/files.f --cache $(RE_DIR)/cache/$(1) $(RE_PLUSARGS) +period_ns=$(RE_PERIOD_NS) \
	  +read_enable_trace=$(RE_DIR)/$(1)/trace.txt > $(RE_DIR)/$(1)/bench.log 2>&1 || rc=$$?; \
	echo $$rc > $(RE_DIR)/$(1)/exit.txt; \
	echo "$(1) $$(( $$(date +%s) - started )) s, exit $$rc" >> $(RE_TIME); \
	if [ $$rc -ne 0 ]; then grep -m3 -E 'BENCH FAIL|error' $(RE_DIR)/$(1)/bench.log; echo "the run of $(1) exited $$rc"; fi
endef

# $(call re_compare,NAME,LABEL,WANT): the comparator on NAME against the
# released run; WANT pass needs exit 0, WANT fail a FAIL line of the mask rule
define re_compare
	@rc=0; $(PYTHON) $(RE_SCRIPT) $(RE_DIR)/$(RE_RELEASED)/trace.txt $(RE_DIR)/$(RE_RELEASED)/bench.log \
	  $(RE_DIR)/$(1)/trace.txt $(RE_DIR)/$(1)/bench.log --label "$(2)" --counts $(RE_DIR)/$(1)/counts.csv --lanes $(LANES) \
	  --exits "$$(cat $(RE_DIR)/$(RE_RELEASED)/exit.txt 2>/dev/null)" "$$(cat $(RE_DIR)/$(1)/exit.txt 2>/dev/null)" \
	  > $(RE_DIR)/$(1)/compare.txt 2>&1 || rc=$$?; \
	if [ $(3) = pass ]; then \
	  cat $(RE_DIR)/$(1)/compare.txt; \
	  if [ $$rc -eq 0 ]; then echo "pass read-enable: $(2)"; else echo "FAIL read-enable: $(2)"; exit 1; fi; \
	else \
	  grep -E '^(FAIL|[0-9]+ passed)' $(RE_DIR)/$(1)/compare.txt; \
	  if [ $$rc -ne 0 ] && grep -q '^FAIL unread: ' $(RE_DIR)/$(1)/compare.txt; \
	  then echo "pass read-enable: $(2) fails, its memories are enabled in passes whose term does not read them"; \
	  else echo "FAIL read-enable: $(2) was not caught by the mask rule"; exit 1; fi; \
	fi
endef

.PHONY: read-enable-check read-enable-check-netlist read-enable-released

read-enable-released:
	$(call re_need,$(RE_RELEASED_JSON) $(RE_RELEASED_FILES) $(RE_BENCH_SOURCES) $(RE_CELLS) $(RE_SRAM))
	@rm -f $(RE_TIME)
	$(call re_sim,$(RE_RELEASED),$(RE_RELEASED_FILES),$(call RE_DEFINES,$(RE_RELEASED_JSON)))

# The released run is also compared with itself, which must fail.
read-enable-check: $(RE_RTL_STEP)
	@started=$$(date +%s); \
	$(MAKE) --no-print-directory read-enable-released || exit 1; \
	$(MAKE) --no-print-directory read-enable-rtl-run || exit 1; \
	status=0; \
	$(MAKE) --no-print-directory read-enable-compare RE_RUN=$(RE_RTL_NAME) RE_LABEL="patched RTL$(RE_OF) in $(RE_RTL)" RE_WANT=pass || status=1; \
	$(MAKE) --no-print-directory read-enable-compare RE_RUN=$(RE_RELEASED) RE_LABEL="released RTL$(RE_OF)" RE_WANT=fail || status=1; \
	cat $(RE_TIME); echo "read-enable-check took $$(( $$(date +%s) - started )) s"; \
	exit $$status

# A netlist of DESIGN's top, against the same design's released RTL
read-enable-check-netlist:
	@test -n "$(RE_NETLIST)" || { echo "FAIL read-enable: no RE_NETLIST=FILE"; exit 1; }
	@started=$$(date +%s); \
	$(MAKE) --no-print-directory read-enable-released || exit 1; \
	$(MAKE) --no-print-directory read-enable-netlist-run || exit 1; \
	status=0; \
	$(MAKE) --no-print-directory read-enable-compare RE_RUN=$(RE_NETLIST_NAME) RE_LABEL="netlist $(RE_NETLIST)" RE_WANT=pass || status=1; \
	$(MAKE) --no-print-directory read-enable-compare RE_RUN=$(RE_RELEASED) RE_LABEL="released RTL$(RE_OF)" RE_WANT=fail || status=1; \
	cat $(RE_TIME); echo "read-enable-check-netlist took $$(( $$(date +%s) - started )) s"; \
	exit $$status

.PHONY: read-enable-rtl-run read-enable-netlist-run read-enable-compare
read-enable-rtl-run:
	$(call re_need,$(RE_ECO2_JSON) $(RE_RTL_FILES))
	$(call re_sim,$(RE_RTL_NAME),$(RE_RTL_FILES),$(call RE_DEFINES,$(RE_ECO2_JSON)))

read-enable-netlist-run:
	$(call re_need,$(RE_NETLIST))
	$(call re_sim,$(RE_NETLIST_NAME),$(RE_NETLIST),$(call RE_DEFINES,$(RE_RELEASED_JSON)) -nospecify +define+READ_ENABLE_NETLIST)

read-enable-compare:
	$(call re_compare,$(RE_RUN),$(RE_LABEL),$(RE_WANT))
