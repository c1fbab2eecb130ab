# top-level testbench runs under Verilator and Poppy, one per plusargs entry of design.json

SIM_BUILD := $(BUILD)/tb
SIM_PERIOD_NS ?= 8.695
SIM_JOBS ?= 2
SIM_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')

SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_SRAM := $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
# Verilator drops specify blocks, which the kit's clock gate needs, so it gets its own model
SIM_VERILATOR_CELLS := tb/cells/sg13g2_slgcp_1.sv
SIM_POPPY_CELLS := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

SIM_BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
SIM_INCLUDES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["inc"]))')
SIM_SOURCES := $(RTL_FILES) $(SIM_BENCH_FILES) $(wildcard $(addsuffix /*.svh,$(SIM_INCLUDES))) $(DESIGN_JSON)
# the lane gate checker, bound into the clock gate cells by these runs only
SIM_GATE_CHECK := tb/tb_lane_gate_check.sv

# the bench's defines of the design description, e.g. DUT=wheatear_dpd_2lane, as +define+K=V for both simulators
SIM_DEFINES := $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)"))["bench"].get("defines", {}); print(" ".join("+define+" + k + ("" if v in (None, "") else "=" + str(v)) for k, v in sorted(d.items())))')

# runs as plusargs with ~ for spaces, e.g. +test=ring~+seed=3
SIM_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(p.replace(" ", "~") for p in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')

SIM_VERILATOR := verilator --binary --timing -j $(SIM_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
SIM_POPPY := poppy sim --timescale 1ns/1ps --threads 1 +notimingchecks

.PHONY: sim sim-verilator sim-poppy sim-quick

# The simulator that builds the bench in seconds, for short checks; its run
# logs and summary go to SIM_QUICK_DIR.
SIM_QUICK_DIR = $(SIM_BUILD)/poppy
sim-quick: sim-poppy

sim: sim-verilator sim-poppy

$(SIM_BUILD)/verilator/$(SIM_TOP): $(SIM_SOURCES) $(SIM_VERILATOR_CELLS) $(SIM_GATE_CHECK)
	@mkdir -p $(@D)
	$(SIM_VERILATOR) $(addprefix -I,$(SIM_INCLUDES)) $(SIM_DEFINES) --top-module $(SIM_TOP) -Mdir $(@D)/obj -o ../$(SIM_TOP) \
	  $(SIM_VERILATOR_CELLS) $(SIM_SRAM) $(RTL_FILES) $(SIM_BENCH_FILES) $(SIM_GATE_CHECK) > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

$(SIM_BUILD)/poppy/files.f: $(SIM_SOURCES) $(SIM_GATE_CHECK)
	@mkdir -p $(@D)
	@printf '%s\n' $(addprefix +incdir+,$(SIM_INCLUDES)) $(SIM_DEFINES) $(SIM_POPPY_CELLS) $(SIM_SRAM) $(RTL_FILES) $(SIM_BENCH_FILES) $(SIM_GATE_CHECK) > $@

# $(call sim_verdict,LOG,RC): a run passes with exit code 0, BENCH PASS last and no BENCH FAIL
define sim_verdict
if [ $(2) -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1); \
then echo pass; else echo FAIL; fi
endef

sim-verilator: $(SIM_BUILD)/verilator/$(SIM_TOP)
	@rm -f $(SIM_BUILD)/verilator/summary.txt
	@for run in $(SIM_RUNS); do \
	  args=$$(echo $$run | tr '~' ' '); name=$$(echo $$run | tr -d '+' | tr '~,' '__'); \
	  log=$(SIM_BUILD)/verilator/$$name.log; started=$$(date +%s.%N); rc=0; \
	  $< $$args +lane_gate_check +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1 || rc=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$started" | bc); \
	  printf '%-28s %-5s %6.1f s\n' "$$name" "$$($(call sim_verdict,$$log,$$rc))" $$seconds | tee -a $(SIM_BUILD)/verilator/summary.txt; \
	done
	@! grep -q FAIL $(SIM_BUILD)/verilator/summary.txt

sim-poppy: $(SIM_BUILD)/poppy/files.f
	@rm -f $(SIM_BUILD)/poppy/summary.txt
	@for run in $(SIM_RUNS); do \
	  args=$$(echo $$run | tr '~' ' '); name=$$(echo $$run | tr -d '+' | tr '~,' '__'); \
	  seed=$$(echo $$run | sed -n 's/.*seed=\([0-9]*\).*/\1/p'); \
	  log=$(SIM_BUILD)/poppy/$$name.log; started=$$(date +%s.%N); rc=0; \
	  $(SIM_POPPY) -f $< --top $(SIM_TOP) --seed $${seed:-1} --cache $(SIM_BUILD)/poppy/cache \
	    $$args +lane_gate_check +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1 || rc=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$started" | bc); \
	  printf '%-28s %-5s %6.1f s\n' "$$name" "$$($(call sim_verdict,$$log,$$rc))" $$seconds | tee -a $(SIM_BUILD)/poppy/summary.txt; \
	done
	@! grep -q FAIL $(SIM_BUILD)/poppy/summary.txt

# The lane gate checker must fail on a lane whose gate is held open, the
# change of mutant 102 made by hand in a copy of the lane. The change holds
# every lane's gate open, and the run stops at the first failure, which names
# lane 0. With more than one lane, a second copy holds lane 1's gate alone
# open, and its failures must name lane 1 and no other, so that each lane is
# seen caught.
SIM_GATE_BAD := $(SIM_BUILD)/lane_gate_bad
SIM_GATE_BAD1 := $(SIM_BUILD)/lane_gate_bad_lane1
SIM_GATE_LANE1 := tb/faults/lane_gate_open_lane1.sed
.PHONY: lane-gate lane-gate-negative fma-gate-negative

$(SIM_GATE_BAD)/dpd_lane.sv: rtl/dpd_lane.sv
	@mkdir -p $(@D)
	sed 's/^\(  assign busy = \)sample_valid |/\11'"'"'b1 |/' $< > $@
	@test $$(diff $< $@ | grep -c '^>') -eq 1 || { echo "FAIL: the gate change did not apply"; exit 1; }

$(SIM_GATE_BAD1)/dpd_lane.sv: rtl/dpd_lane.sv $(SIM_GATE_LANE1)
	@mkdir -p $(@D)
	sed -f $(SIM_GATE_LANE1) $< > $@
	@test $$(diff $< $@ | grep -c 'hold_open_lane1 | sample_valid |') -eq 1 || { echo "FAIL: the lane 1 gate change did not apply"; exit 1; }

# $(call sim_gate_bad_build,DIR,FILE): the bench with DIR/FILE in place of rtl/FILE
define sim_gate_bad_build
$(1)/$(SIM_TOP): $(SIM_SOURCES) $(SIM_VERILATOR_CELLS) $(SIM_GATE_CHECK) $(1)/$(2)
	$(SIM_VERILATOR) $(addprefix -I,$(SIM_INCLUDES)) $(SIM_DEFINES) --top-module $(SIM_TOP) -Mdir $$(@D)/obj -o ../$(SIM_TOP) \
	  $(SIM_VERILATOR_CELLS) $(SIM_SRAM) $(filter-out rtl/$(2),$(RTL_FILES)) $(1)/$(2) \
	  $(SIM_BENCH_FILES) $(SIM_GATE_CHECK) > $$(@D)/build.log 2>&1 || { tail -30 $$(@D)/build.log; exit 1; }
endef
$(eval $(call sim_gate_bad_build,$(SIM_GATE_BAD),dpd_lane.sv))
$(eval $(call sim_gate_bad_build,$(SIM_GATE_BAD1),dpd_lane.sv))

# $(call sim_gate_lanes,LOG): the lanes named by the checker's failures, e.g. "0 1"
sim_gate_lanes = $$(grep 'lane clock gate enable' $(1) | grep -o 'u_lane\[[0-9]*\]' | tr -dc '0-9\n' | sort -nu | tr '\n' ' ' | sed 's/ $$//')

lane-gate-negative: $(SIM_GATE_BAD)/$(SIM_TOP) $(if $(filter-out 1,$(LANES)),$(SIM_GATE_BAD1)/$(SIM_TOP))
	@rc=0; $< +test=ring +seed=3 +lane_gate_check +period_ns=$(SIM_PERIOD_NS) > $(SIM_GATE_BAD)/ring.log 2>&1 || rc=$$?; \
	  named="$(call sim_gate_lanes,$(SIM_GATE_BAD)/ring.log)"; \
	  if [ "$$($(call sim_verdict,$(SIM_GATE_BAD)/ring.log,$$rc))" = FAIL ] && [ "$$named" = 0 ]; \
	  then echo "pass: the gates held open in every lane fail, in lane $$named: $$(grep -m1 -o 'lane clock gate enable.*' $(SIM_GATE_BAD)/ring.log | cut -c1-150)"; \
	  else echo "FAIL: the held-open lane gates were not caught in lane 0 (failures name lanes '$$named')"; exit 1; fi
ifneq ($(LANES),1)
	@rc=0; $(SIM_GATE_BAD1)/$(SIM_TOP) +test=ring +seed=3 +lane_gate_check +period_ns=$(SIM_PERIOD_NS) > $(SIM_GATE_BAD1)/ring.log 2>&1 || rc=$$?; \
	  named="$(call sim_gate_lanes,$(SIM_GATE_BAD1)/ring.log)"; \
	  if [ "$$($(call sim_verdict,$(SIM_GATE_BAD1)/ring.log,$$rc))" = FAIL ] && [ "$$named" = 1 ]; \
	  then echo "pass: the gate held open in lane 1 alone fails, in lane $$named: $$(grep -m1 -o 'lane clock gate enable.*' $(SIM_GATE_BAD1)/ring.log | cut -c1-150)"; \
	  else echo "FAIL: the held-open gate of lane 1 was not caught there alone (failures name lanes '$$named', expected '1')"; exit 1; fi
endif

# The checker must also fail on the FMA's result register held open, the
# change of the derivative's mutant 13 (u_gate_out's scan_en tied high, which
# opens the cell through SCE) made in a copy of the FMA. The failures must
# name that gate and no other gate of the FMA or the lanes.
SIM_GATE_FMA := $(SIM_BUILD)/fma_gate_bad

$(SIM_GATE_FMA)/dpd_fma.sv: rtl/dpd_fma.sv
	@mkdir -p $(@D)
	sed '/^  dpd_clock_gate u_gate_out (/,/^  );/s/^\(    \.scan_en (\)scan_en)/\11'"'"'b1)/' $< > $@
	@test $$(diff $< $@ | grep -c '^[<>]') -eq 2 && sed -n '/^  dpd_clock_gate u_gate_out (/,/^  );/p' $@ | grep -q "scan_en (1'b1)" \
	  || { echo "FAIL: the FMA gate change did not apply"; exit 1; }

$(eval $(call sim_gate_bad_build,$(SIM_GATE_FMA),dpd_fma.sv))

# $(call sim_gate_names,LOG): the gates named by the checker's failures, e.g. "u_fma.u_gate_out"
sim_gate_names = $$(grep 'clock gate enable' $(1) | grep -o 'u_fma\.u_gate_[a-z0-9]*\|u_lane\[[0-9]*\]' | sort -u | tr '\n' ' ' | sed 's/ $$//')

fma-gate-negative: $(SIM_GATE_FMA)/$(SIM_TOP)
	@rc=0; $< +test=ring +seed=3 +lane_gate_check +period_ns=$(SIM_PERIOD_NS) > $(SIM_GATE_FMA)/ring.log 2>&1 || rc=$$?; \
	  named="$(call sim_gate_names,$(SIM_GATE_FMA)/ring.log)"; \
	  if [ "$$($(call sim_verdict,$(SIM_GATE_FMA)/ring.log,$$rc))" = FAIL ] && [ "$$named" = u_fma.u_gate_out ]; \
	  then echo "pass: the FMA's result register gate held open fails, at $$named: $$(grep -m1 -o 'FMA clock gate enable.*' $(SIM_GATE_FMA)/ring.log | cut -c1-150)"; \
	  else echo "FAIL: the held-open FMA result gate was not caught there alone (failures name '$$named')"; exit 1; fi

# every run of the bench with the gate checker, then the checker's own failures
lane-gate: sim-verilator lane-gate-negative fma-gate-negative

# Lane equality: every run of the bench under Verilator on the one-lane and
# the two-lane top, each in its own $(BUILD)/tb, then the lines that the bench
# prints for each completed update (case, LAG, SINGULAR and the coefficient
# words taken at the ports) and for each update cut by a reset (case, the
# words taken before the cut and what the ring reads back) must be the same,
# run by run. No lines fail too, as do a missing log and a reset run with no
# line on either side. The comparison is then made once more with one line of
# the two-lane side changed, and with the reset_core lines taken off it, and
# must fail on both.
LANE_EQ_DIR := build/lane_equality
LANE_EQ_DESIGNS := wheatear_dpd wheatear_dpd_2lane
.PHONY: lane-equality sim-print-build

sim-print-build:
	@echo $(SIM_BUILD)

# $(call lane_eq_compare,FILE_A,FILE_B): "same", "differ" or "empty"
define lane_eq_compare
if [ ! -s $(1) ] || [ ! -s $(2) ]; then echo empty; elif cmp -s $(1) $(2); then echo same; else echo differ; fi
endef

# $(call lane_eq_reset_missing,FILE): the reset runs with no line in FILE, e.g. "test=reset_min_seed=6"
define lane_eq_reset_missing
for run in $(SIM_RUNS); do name=$$(echo $$run | tr -d '+' | tr '~,' '__'); \
  case $$name in test=reset*) grep -q "^$$name " $(1) || echo $$name;; esac; done | tr '\n' ' ' | sed 's/ $$//'
endef

lane-equality:
	@mkdir -p $(LANE_EQ_DIR)
	@status=0; \
	for design in $(LANE_EQ_DESIGNS); do \
	  echo "=== $$design"; \
	  $(MAKE) --no-print-directory sim-verilator DESIGN=$$design || status=1; \
	  dir=$$($(MAKE) --no-print-directory -s sim-print-build DESIGN=$$design)/verilator; \
	  rm -f $(LANE_EQ_DIR)/$$design.txt; \
	  for run in $(SIM_RUNS); do \
	    name=$$(echo $$run | tr -d '+' | tr '~,' '__'); \
	    if [ -f $$dir/$$name.log ]; then \
	      grep '^BENCH UPDATE ' $$dir/$$name.log | sed "s/^BENCH UPDATE /$$name /" >> $(LANE_EQ_DIR)/$$design.txt; \
	    else \
	      echo "$$name no log" >> $(LANE_EQ_DIR)/$$design.txt; \
	      echo "FAIL: $$design has no log of $$name"; status=1; \
	    fi; \
	  done; \
	  missing=$$($(call lane_eq_reset_missing,$(LANE_EQ_DIR)/$$design.txt)); \
	  if [ -n "$$missing" ]; then echo "FAIL: $$design has no line from $$missing"; status=1; fi; \
	done; \
	a=$(LANE_EQ_DIR)/$(word 1,$(LANE_EQ_DESIGNS)).txt; b=$(LANE_EQ_DIR)/$(word 2,$(LANE_EQ_DESIGNS)).txt; \
	verdict=$$($(call lane_eq_compare,$$a,$$b)); \
	if [ $$verdict = same ]; then \
	  echo "pass: $$(wc -l < $$a) updates give the same lines on both tops, $$(grep -c '^test=reset' $$a) of them from the reset runs and $$(grep -c ' CUT ' $$a) cut by a reset"; \
	else \
	  echo "FAIL: the updates of the two tops are $$verdict"; diff $$a $$b | head -20; status=1; \
	fi; \
	changed=$(LANE_EQ_DIR)/changed_line.txt; middle=$$(( ($$(wc -l < $$b) + 1) / 2 )); \
	awk -v k=$$middle 'NR == k { $$NF = ($$NF == "00000001") ? "00000002" : "00000001" } 1' $$b > $$changed; \
	verdict=$$($(call lane_eq_compare,$$a,$$changed)); \
	if [ $$verdict = differ ]; then \
	  echo "pass: the comparison fails on line $$middle changed: $$(diff $$b $$changed | grep '^>' | cut -c3-90)"; \
	else \
	  echo "FAIL: the comparison with line $$middle changed gave $$verdict"; status=1; \
	fi; \
	dropped=$(LANE_EQ_DIR)/no_reset_core.txt; grep -v '^test=reset_core' $$b > $$dropped; \
	verdict=$$($(call lane_eq_compare,$$a,$$dropped)); missing=$$($(call lane_eq_reset_missing,$$dropped)); \
	if [ $$verdict = differ ] && [ "$$missing" = "$$(grep -m1 -o '^test=reset_core[^ ]*' $$b)" ]; then \
	  echo "pass: the comparison fails with the $$(( $$(wc -l < $$b) - $$(wc -l < $$dropped) )) reset_core lines taken off, which leaves no line from $$missing"; \
	else \
	  echo "FAIL: with the reset_core lines taken off, the comparison gave $$verdict and the runs without a line were '$$missing'"; status=1; \
	fi; \
	exit $$status

# Fault runs: the top is renamed and wrapped in a shell that injects one fault at
# its ports, and each fault:run pair must fail. The clean pair must pass.
SIM_FAULT_DIR := $(SIM_BUILD)/faults
SIM_FAULTS := none:workload ring_latency:ring ring_byte:ring ring_in_reset:ring spurious_start:ring write_lag:ring \
  lost_start:workload status_done:workload status_busy:workload lag:workload build_cycles:workload build_cycles_tail:workload \
  tready_late:workload tready_apart:workload coef_data:workload coef_last:workload \
  no_capture:workload capture_stuck:backpressure coef_hold:backpressure coef_stuck:backpressure tready_in_reset:reset_core status_ignored:backpressure \
  singular_early:singular singular_stale:singular lag_stale:singular missing_cases:workload

.PHONY: sim-faults

# The shell takes the design's top name, which the bench instantiates, and
# wraps the core at the design's LANES. A derivative's own top file is left
# out, since the shell stands in for it.
SIM_FAULT_LANES ?= $(LANES)
SIM_FAULT_DEFINES := $(SIM_DEFINES) +define+FAULT_SHELL_NAME=$(TOP) +define+FAULT_SHELL_LANES=$(SIM_FAULT_LANES)
$(eval $(call content_stamp,$(SIM_FAULT_DIR)/shell.sha,tb/faults/fault_shell.sv,$(SIM_FAULT_DEFINES)))

$(SIM_FAULT_DIR)/wheatear_dpd_core.sv: rtl/wheatear_dpd.sv
	@mkdir -p $(@D)
	sed -E 's/\bwheatear_dpd\b/wheatear_dpd_core/g' $< > $@

$(SIM_FAULT_DIR)/$(SIM_TOP): $(SIM_SOURCES) $(SIM_VERILATOR_CELLS) tb/faults/fault_shell.sv $(SIM_FAULT_DIR)/wheatear_dpd_core.sv \
  $(SIM_FAULT_DIR)/shell.sha
	$(SIM_VERILATOR) $(addprefix -I,$(SIM_INCLUDES)) $(SIM_FAULT_DEFINES) --top-module $(SIM_TOP) -Mdir $(@D)/obj -o ../$(SIM_TOP) \
	  $(SIM_VERILATOR_CELLS) $(SIM_SRAM) $(filter-out rtl/wheatear_dpd.sv rtl/$(TOP).sv,$(RTL_FILES)) \
	  $(SIM_FAULT_DIR)/wheatear_dpd_core.sv tb/faults/fault_shell.sv $(SIM_BENCH_FILES) > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

sim-faults: $(SIM_FAULT_DIR)/$(SIM_TOP)
	@rm -f $(SIM_FAULT_DIR)/summary.txt
	@for pair in $(SIM_FAULTS); do \
	  fault=$${pair%%:*}; test=$${pair##*:}; log=$(SIM_FAULT_DIR)/$$fault.log; rc=0; \
	  extra=; [ $$fault = missing_cases ] && extra=+cases=$(SIM_FAULT_DIR)/no_cases; \
	  $< +test=$$test +fault=$$fault $$extra +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1 || rc=$$?; \
	  verdict=$$($(call sim_verdict,$$log,$$rc)); \
	  if [ $$fault = none ]; then want=pass; else want=FAIL; fi; \
	  if [ $$verdict = $$want ]; then result=ok; else result=MISSED; fi; \
	  printf '%-16s %-12s %-7s %s\n' $$fault $$test $$result "$$(grep -m1 -o 'BENCH FAIL.*' $$log | cut -c1-110)" \
	    | tee -a $(SIM_FAULT_DIR)/summary.txt; \
	done
	@shell=$$(grep -m1 '^FAULT shell' $(SIM_FAULT_DIR)/none.log); \
	  read=$$(grep -m1 '^FIGURE lanes ' $(SIM_FAULT_DIR)/none.log | cut -d' ' -f3); \
	  echo "$$shell; LANES reads '$$read' over the ring" | tee -a $(SIM_FAULT_DIR)/summary.txt; \
	  if [ "$$read" != "$(LANES)" ]; then \
	    echo "FAIL: the clean run's LANES reads '$$read', the design has $(LANES)" | tee -a $(SIM_FAULT_DIR)/summary.txt; \
	  fi
	@! grep -q -e MISSED -e '^FAIL' $(SIM_FAULT_DIR)/summary.txt

# Update time at the ports: the workload run of the bench at each seed of
# UC_SEEDS (the seed sets the phase of ring_clk against clk), at the design's
# clk period, with a value dump of the bench's top level; scripts/update_cycles.py
# then counts the clk cycles of each update from the START frame's closing
# idle cycle and from the capture tready edge to the last coefficient. A run
# that does not end BENCH PASS, or a dump that the script cannot read, fails.
# The dumps are large (about 0.6 GB) and are deleted once read.
UC_DIR := $(SIM_BUILD)/update_cycles
UC_SEEDS ?= 1 2 3 4 5 6 7
UC_PERIOD_NS = $(shell $(PYTHON) -c 'import json; print(next(c["period_ns"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"] if c["port"] == "clk"))')
.PHONY: update-cycles

update-cycles: $(SIM_BUILD)/poppy/files.f scripts/update_cycles.py
	@mkdir -p $(UC_DIR)
	@rm -f $(UC_DIR)/summary.txt
	@test -n "$(UC_PERIOD_NS)" || { echo "FAIL update-cycles: no clk period_ns in $(DESIGN_JSON)"; exit 1; }
	@status=0; for seed in $(UC_SEEDS); do \
	  log=$(UC_DIR)/seed$$seed.log; rc=0; \
	  $(SIM_POPPY) -f $< --top $(SIM_TOP) --seed $$seed --cache $(SIM_BUILD)/poppy/cache \
	    -vcd $(UC_DIR)/seed$$seed.vcd +test=workload +seed=$$seed +period_ns=$(UC_PERIOD_NS) > $$log 2>&1 || rc=$$?; \
	  if [ "$$($(call sim_verdict,$$log,$$rc))" != pass ]; then echo "FAIL update-cycles: the run at seed $$seed did not pass"; status=1; continue; fi; \
	  echo "seed $$seed, clk $(UC_PERIOD_NS) ns, $$(grep -o 'ring_clk .* from [0-9.]* ns' $$log)" >> $(UC_DIR)/summary.txt; \
	  $(PYTHON) scripts/update_cycles.py $(UC_DIR)/seed$$seed.vcd $(UC_PERIOD_NS) >> $(UC_DIR)/summary.txt || status=1; \
	  rm -f $(UC_DIR)/seed$$seed.vcd; \
	done; cat $(UC_DIR)/summary.txt; exit $$status
