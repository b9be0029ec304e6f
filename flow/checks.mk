# Project checks beside sign-off

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(CHECKS_ROOT)/tools/tools.mk

CHECKS_STAGE ?= place
CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks/$(CHECKS_STAGE)
CHECKS_PYTHON ?= python3
CHECKS_SCRIPTS = $(CHECKS_ROOT)/flow/scripts
CHECKS_BAD = $(CHECKS_ROOT)/tests/cases/checks_bad
CHECKS_VERDICT = $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_verdict.py
CHECKS_CORNERS = slow fast
CHECKS_MODES = func shift

# Layouts under check
# CHECKS_STAGE=place (the default) reads the placed databases with wires
# estimated from the placement. CHECKS_STAGE=final reads the routed ones with
# sign-off's parasitics of each corner where they exist, else the flow's own.
CHECKS_BRANCH_RESULTS = $(CHECKS_ROOT)/build/mrc_branch/results/ihp-sg13g2/mrc_branch/base
CHECKS_TOP_RESULTS = $(CHECKS_ROOT)/build/mrc_top/orfs/results/ihp-sg13g2/mrc_top/base
CHECKS_EXTRACT = $(CHECKS_BUILD)/extract
CHECKS_BRANCH_VIEWS ?= $(CHECKS_ROOT)/build/mrc_top/branch
CHECKS_CORNER_slow = slow_1p08V_125C
CHECKS_CORNER_fast = fast_1p32V_m40C
ifeq ($(CHECKS_STAGE),final)
CHECKS_BRANCH_DB ?= $(CHECKS_BRANCH_RESULTS)/6_final.odb
CHECKS_TOP_DB ?= $(CHECKS_TOP_RESULTS)/6_final.odb
CHECKS_TOP_DEF ?= $(CHECKS_ROOT)/build/mrc_top/final.def
checks_routed_spef = $(firstword $(wildcard $(CHECKS_ROOT)/build/signoff/$(1)/parasitics/$(CHECKS_CORNER_$(2)).spef) $(3)/6_final.spef)
CHECKS_BRANCH_SPEF_slow ?= $(call checks_routed_spef,mrc_branch,slow,$(CHECKS_BRANCH_RESULTS))
CHECKS_BRANCH_SPEF_fast ?= $(call checks_routed_spef,mrc_branch,fast,$(CHECKS_BRANCH_RESULTS))
CHECKS_TOP_SPEF_slow ?= $(call checks_routed_spef,mrc_top,slow,$(CHECKS_TOP_RESULTS))
CHECKS_TOP_SPEF_fast ?= $(call checks_routed_spef,mrc_top,fast,$(CHECKS_TOP_RESULTS))
else
CHECKS_BRANCH_DB ?= $(CHECKS_BRANCH_RESULTS)/3_place.odb
CHECKS_TOP_DB ?= $(CHECKS_TOP_RESULTS)/3_place.odb
CHECKS_TOP_DEF ?= $(CHECKS_ROOT)/build/mrc_top/3_place.def
CHECKS_BRANCH_SPEF_slow ?= $(CHECKS_EXTRACT)/branch_slow.spef
CHECKS_BRANCH_SPEF_fast ?= $(CHECKS_EXTRACT)/branch_fast.spef
CHECKS_TOP_SPEF_slow ?= $(CHECKS_EXTRACT)/top_slow.spef
CHECKS_TOP_SPEF_fast ?= $(CHECKS_EXTRACT)/top_fast.spef
endif
CHECKS_BRANCH_NETLIST ?= $(CHECKS_EXTRACT)/mrc_branch.v
CHECKS_TOP_NETLIST ?= $(CHECKS_EXTRACT)/mrc_top.v

# Kit views
CHECKS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
CHECKS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_SRAM_MASTER = RM_IHPSG13_2P_512x32_c2_bm_bist
CHECKS_LEFS = $(CHECKS_PLATFORM)/lef/sg13g2_tech.lef $(CHECKS_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(CHECKS_PLATFORM)/lef/sg13g2_io.lef $(CHECKS_PLATFORM)/lef/bondpad_70x70.lef \
  $(CHECKS_KIT)/sg13g2_sram/lef/$(CHECKS_SRAM_MASTER).lef
CHECKS_CELL_LIBS_slow = $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(CHECKS_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
CHECKS_CELL_LIBS_fast = $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(CHECKS_PLATFORM)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
CHECKS_LIBS_slow = $(CHECKS_CELL_LIBS_slow) $(CHECKS_KIT)/sg13g2_sram/lib/$(CHECKS_SRAM_MASTER)_slow_1p08V_125C.lib
CHECKS_LIBS_fast = $(CHECKS_CELL_LIBS_fast) $(CHECKS_KIT)/sg13g2_sram/lib/$(CHECKS_SRAM_MASTER)_fast_1p32V_m55C.lib
CHECKS_CELL_MODELS = $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(CHECKS_KIT)/sg13g2_sram/verilog/$(CHECKS_SRAM_MASTER).v \
  $(CHECKS_KIT)/sg13g2_io/verilog/sg13g2_io.v

# Limits from the specification
CHECKS_CLOCK_LIMITS = core_clk 5.9 0.7 lane_clk0 3.5 0.5 lane_clk1 3.5 0.5 lane_clk2 3.5 0.5 lane_clk3 3.5 0.5
CHECKS_LANE_SKEW_LIMIT = 0.6
CHECKS_IDLE_POWER_LIMIT = 15
CHECKS_CHANNEL_UM = 60
# The chip's share of the 3% static drop, which the I/O rails take whole since no partition has them
CHECKS_IO_IR_LIMIT = 2.0

# Full-load window of the workload run, after every branch has settled
CHECKS_LOAD_FROM_NS ?= 30000
CHECKS_LOAD_TO_NS ?= 40000

.PHONY: checks checks-bad checks-extract check-flat-timing check-clock-insertion check-lane-skew \
  check-idle-power check-chip-floorplan check-xprop check-scan check-clock-gates check-flat-timing-bad \
  check-clock-insertion-bad check-lane-skew-bad check-idle-power-bad check-chip-floorplan-bad \
  check-xprop-bad check-scan-bad check-clock-gates-bad check-io-ir check-io-ir-bad

CHECKS_ALL = check-flat-timing check-clock-insertion check-lane-skew check-idle-power check-chip-floorplan \
  check-xprop check-scan check-clock-gates check-io-ir

# Every check, each reported even when an earlier one fails
checks:
	@failed=""; for check in $(CHECKS_ALL); do \
	  $(MAKE) --no-print-directory -f $(CHECKS_ROOT)/Makefile $$check || failed="$$failed $$check"; \
	done; \
	echo "checks: $(words $(CHECKS_ALL)) run, failed:$${failed:- none}"; \
	test -z "$$failed"



# Netlists of both levels, and parasitics estimated from the placement
# One session for each, since an estimate takes its corner's libraries.
$(CHECKS_EXTRACT)/mrc_branch.v: $(CHECKS_BRANCH_DB)
	@mkdir -p $(CHECKS_EXTRACT)
	@echo "checks-extract: partition netlist from $(notdir $<)"
	@DB_IN=$< LIB_FILES="$(CHECKS_LIBS_slow)" NETLIST_OUT=$@ \
	$(PNR_EXE) -exit $(CHECKS_SCRIPTS)/checks_extract.tcl > $@.log 2>&1 || { tail -5 $@.log; rm -f $@; exit 1; }

$(CHECKS_EXTRACT)/mrc_top.v: $(CHECKS_TOP_DB)
	@mkdir -p $(CHECKS_EXTRACT)
	@echo "checks-extract: chip netlist from $(notdir $<)"
	@DB_IN=$< LIB_FILES="$(CHECKS_CELL_LIBS_slow) $(CHECKS_BRANCH_VIEWS)/mrc_branch_slow.lib" NETLIST_OUT=$@ \
	$(PNR_EXE) -exit $(CHECKS_SCRIPTS)/checks_extract.tcl > $@.log 2>&1 || { tail -5 $@.log; rm -f $@; exit 1; }

$(CHECKS_EXTRACT)/branch_%.spef: $(CHECKS_BRANCH_DB)
	@mkdir -p $(CHECKS_EXTRACT)
	@echo "checks-extract: partition parasitics estimated at $*"
	@DB_IN=$< LIB_FILES="$(CHECKS_LIBS_$*)" SPEF_OUT=$@ RC_FILE=$(CHECKS_PLATFORM)/setRC.tcl \
	$(PNR_EXE) -exit $(CHECKS_SCRIPTS)/checks_extract.tcl > $@.log 2>&1 || { tail -5 $@.log; rm -f $@; exit 1; }

$(CHECKS_EXTRACT)/top_%.spef: $(CHECKS_TOP_DB)
	@mkdir -p $(CHECKS_EXTRACT)
	@echo "checks-extract: chip parasitics estimated at $*"
	@DB_IN=$< LIB_FILES="$(CHECKS_CELL_LIBS_$*) $(CHECKS_BRANCH_VIEWS)/mrc_branch_$*.lib" SPEF_OUT=$@ \
	RC_FILE=$(CHECKS_PLATFORM)/setRC.tcl \
	$(PNR_EXE) -exit $(CHECKS_SCRIPTS)/checks_extract.tcl > $@.log 2>&1 || { tail -5 $@.log; rm -f $@; exit 1; }

CHECKS_LAYOUT = $(CHECKS_BRANCH_NETLIST) $(CHECKS_TOP_NETLIST) \
  $(foreach corner,$(CHECKS_CORNERS),$(CHECKS_BRANCH_SPEF_$(corner)) $(CHECKS_TOP_SPEF_$(corner)))

checks-extract: $(CHECKS_LAYOUT)

# One flat session of the chip at a corner
# $(1) script, $(2) mode, $(3) corner, $(4) log and report stem, $(5) more settings
define checks_flat
	LEF_FILES="$(CHECKS_LEFS)" LIB_FILES="$(CHECKS_LIBS_$(3))" \
	BRANCH_NETLIST=$(CHECKS_BRANCH_NETLIST) TOP_NETLIST=$(CHECKS_TOP_NETLIST) \
	BRANCH_SPEF=$(CHECKS_BRANCH_SPEF_$(3)) TOP_SPEF=$(CHECKS_TOP_SPEF_$(3)) \
	SDC_FILE=$(CHECKS_ROOT)/constraints/$(if $(filter shift,$(2)),mrc_top_shift.sdc,mrc_top.sdc) \
	CHECK_MODE=$(2) CHECK_CORNER=$(3) REPORT_OUT=$(4).rpt $(5) \
	$(PNR_EXE) -exit $(CHECKS_SCRIPTS)/$(1) > $(4).log 2>&1; \
	grep -h "^check-item" $(4).log | sed 's/^check-item/  /'
endef

# 1. Flat setup and hold, both modes and corners
CHECKS_FLAT = $(CHECKS_BUILD)/flat_timing
check-flat-timing: $(CHECKS_LAYOUT)
	@rm -rf $(CHECKS_FLAT) && mkdir -p $(CHECKS_FLAT)
	@echo "check-flat-timing: $(notdir $(CHECKS_TOP_DB)) and $(notdir $(CHECKS_BRANCH_DB)), parasitics $(CHECKS_TOP_SPEF_slow) and $(CHECKS_BRANCH_SPEF_slow) at slow"
	@$(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),\
	  $(call checks_flat,flat_timing.tcl,$(mode),$(corner),$(CHECKS_FLAT)/$(mode)_$(corner),EXTRA_SDC="$(EXTRA_SDC)");))
	@$(CHECKS_VERDICT) --name check-flat-timing --summary $(CHECKS_FLAT)/summary.txt \
	  $(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),$(CHECKS_FLAT)/$(mode)_$(corner).log))

# 2. Clock insertion from the pads and skew over the registers
CHECKS_INSERTION = $(CHECKS_BUILD)/clock_insertion
check-clock-insertion: $(CHECKS_LAYOUT)
	@rm -rf $(CHECKS_INSERTION) && mkdir -p $(CHECKS_INSERTION)
	@$(foreach corner,$(CHECKS_CORNERS),\
	  $(call checks_flat,clock_insertion.tcl,func,$(corner),$(CHECKS_INSERTION)/$(corner),CLOCK_LIMITS="$(CHECKS_CLOCK_LIMITS)" EXTRA_SDC="$(EXTRA_SDC)");)
	@$(CHECKS_VERDICT) --name check-clock-insertion --summary $(CHECKS_INSERTION)/summary.txt \
	  $(foreach corner,$(CHECKS_CORNERS),$(CHECKS_INSERTION)/$(corner).log)

# 3. Per-lane skew over the 26 capture points of each lane
CHECKS_LANE_SKEW = $(CHECKS_BUILD)/lane_skew
check-lane-skew: $(CHECKS_LAYOUT)
	@rm -rf $(CHECKS_LANE_SKEW) && mkdir -p $(CHECKS_LANE_SKEW)
	@$(foreach corner,$(CHECKS_CORNERS),\
	  $(call checks_flat,lane_skew.tcl,func,$(corner),$(CHECKS_LANE_SKEW)/$(corner),LANE_SKEW_LIMIT=$(CHECKS_LANE_SKEW_LIMIT) EXTRA_SDC="$(EXTRA_SDC)");)
	@$(CHECKS_VERDICT) --name check-lane-skew --summary $(CHECKS_LANE_SKEW)/summary.txt \
	  $(foreach corner,$(CHECKS_CORNERS),$(CHECKS_LANE_SKEW)/$(corner).log)

# 4. Idle power against full load, from the chip testbench's activity
# By default the testbench runs on the routed netlists, so every net carries
# simulated activity. CHECKS_POWER_ACTIVITY=rtl runs it on the RTL instead,
# where only the signals whose names the netlist keeps (register outputs,
# ports, kept cells' pins) carry simulated activity and the timer propagates
# the rest, which makes the figure an estimate.
CHECKS_POWER_ACTIVITY ?= gate
ifeq ($(filter gate rtl,$(CHECKS_POWER_ACTIVITY)),)
$(error CHECKS_POWER_ACTIVITY is gate or rtl, not '$(CHECKS_POWER_ACTIVITY)')
endif
CHECKS_POWER = $(CHECKS_BUILD)/idle_power
CHECKS_SIM_FILES = $(CHECKS_CELL_MODELS) $(sort $(wildcard $(CHECKS_ROOT)/rtl/common/*.sv)) \
  $(sort $(wildcard $(CHECKS_ROOT)/rtl/branch/*.sv)) $(sort $(wildcard $(CHECKS_ROOT)/rtl/top/*.sv)) \
  $(CHECKS_ROOT)/tb/mrc_tb.sv
CHECKS_GATE_SIM_FILES = $(CHECKS_CELL_MODELS) $(CHECKS_BRANCH_NETLIST) $(CHECKS_TOP_NETLIST) $(CHECKS_ROOT)/tb/mrc_tb.sv
CHECKS_POWER_DUMP = $(if $(filter rtl,$(CHECKS_POWER_ACTIVITY)),vcd,saif)
CHECKS_IDLE_ACTIVITY ?= $(CHECKS_POWER)/idle_window.$(CHECKS_POWER_DUMP)
CHECKS_LOAD_ACTIVITY ?= $(CHECKS_POWER)/load_window.$(CHECKS_POWER_DUMP)
CHECKS_POWER_NOTE = $(if $(filter rtl,$(CHECKS_POWER_ACTIVITY)),estimate from RTL activity,gate-level activity of the routed netlists)

$(CHECKS_POWER)/idle_window.vcd $(CHECKS_POWER)/load_window.vcd: $(CHECKS_ROOT)/tb/mrc_tb.sv $(wildcard $(CHECKS_ROOT)/rtl/*/*.sv)
	@mkdir -p $(CHECKS_POWER)
	@echo "check-idle-power: simulating the idle and workload runs with activity dumps"
	@cd $(CHECKS_ROOT) && $(SIM_RUN) $(CHECKS_SIM_FILES) --top mrc_tb +test=idle +period_ns=8.51 \
	  -vcd $(CHECKS_POWER)/idle.vcd > $(CHECKS_POWER)/idle_sim.log 2>&1 || { tail -5 $(CHECKS_POWER)/idle_sim.log; exit 1; }
	@cd $(CHECKS_ROOT) && $(SIM_RUN) $(CHECKS_SIM_FILES) --top mrc_tb +test=workload +period_ns=8.51 \
	  -vcd $(CHECKS_POWER)/workload.vcd > $(CHECKS_POWER)/workload_sim.log 2>&1 || { tail -5 $(CHECKS_POWER)/workload_sim.log; exit 1; }
	@grep -q "^BENCH PASS" $(CHECKS_POWER)/idle_sim.log && grep -q "^BENCH PASS" $(CHECKS_POWER)/workload_sim.log \
	  || { echo "check-idle-power: a testbench run failed"; exit 1; }
	@$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/vcd_to_netlist.py $(CHECKS_POWER)/idle.vcd $(CHECKS_POWER)/idle_window.vcd \
	  --from-ns $$(awk '$$1 == "FIGURE" && $$2 == "idle_start_ns" {print $$3}' $(CHECKS_POWER)/idle_sim.log) \
	  --to-ns $$(awk '$$1 == "FIGURE" && $$2 == "idle_end_ns" {print $$3}' $(CHECKS_POWER)/idle_sim.log)
	@$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/vcd_to_netlist.py $(CHECKS_POWER)/workload.vcd $(CHECKS_POWER)/load_window.vcd \
	  --from-ns $(CHECKS_LOAD_FROM_NS) --to-ns $(CHECKS_LOAD_TO_NS)
	@rm -f $(CHECKS_POWER)/idle.vcd $(CHECKS_POWER)/workload.vcd

# Gate-level activity of one window
# The run ends at the window's end, so it has no verdict of its own. It must
# print what the whole run of its test printed up to there, so that both are
# the same simulation, and its activity must span the window.
# $(1) window, $(2) test, $(3) and $(4) window in ns
checks_idle_figure = $$(awk '$$1 == "FIGURE" && $$2 == "$(1)" {print $$3}' $(CHECKS_POWER)/idle_sim.log)
CHECKS_POWER_FAIL = rm -f $(CHECKS_POWER)/idle_window.saif $(CHECKS_POWER)/load_window.saif; exit 1
define checks_gate_window
	from_ns="$(3)"; to_ns="$(4)"; [ -n "$$from_ns" ] && [ -n "$$to_ns" ] \
	  || { echo "check-idle-power: FAIL, no $(1) window in the $(2) run"; $(CHECKS_POWER_FAIL); }; \
	from=$$(awk -v ns=$$from_ns 'BEGIN {printf "%.0f", ns * 1000}'); to=$$(awk -v ns=$$to_ns 'BEGIN {printf "%.0f", ns * 1000}'); \
	cd $(CHECKS_ROOT) && $(SIM_ACTIVITY_RUN) $(CHECKS_POWER)/$(1)_window.saif mrc_tb.dut $$from $$to \
	  $(CHECKS_GATE_SIM_FILES) --top mrc_tb +test=$(2) +period_ns=8.51 > $(CHECKS_POWER)/$(1)_window_sim.log 2>&1 \
	  || { tail -3 $(CHECKS_POWER)/$(1)_window_sim.log; echo "check-idle-power: FAIL, no activity for the $(1) window"; $(CHECKS_POWER_FAIL); }; \
	grep "^\[" $(CHECKS_POWER)/$(1)_window_sim.log > $(CHECKS_POWER)/$(1)_window_lines.txt; \
	lines=$$(wc -l < $(CHECKS_POWER)/$(1)_window_lines.txt); \
	grep "^\[" $(CHECKS_POWER)/$(2)_sim.log | head -n $$lines | cmp -s - $(CHECKS_POWER)/$(1)_window_lines.txt && [ $$lines -gt 0 ] \
	  || { echo "check-idle-power: FAIL, the $(1) window's run departs from the whole $(2) run"; $(CHECKS_POWER_FAIL); }; \
	awk -v span=$$((to - from)) '/^\(TIMESCALE 1 ps\)/ {ps = 1} /^\(DURATION / {duration = $$2 + 0} \
	  END {exit !(ps && duration <= span && duration >= 0.99 * span)}' $(CHECKS_POWER)/$(1)_window.saif \
	  || { echo "check-idle-power: FAIL, the $(1) window's activity does not span $$from to $$to ps"; $(CHECKS_POWER_FAIL); }; \
	echo "  $(1) window: $$from to $$to ps of the $(2) run, $$(tail -1 $(CHECKS_POWER)/$(1)_window_sim.log)"
endef

$(CHECKS_POWER)/idle_window.saif $(CHECKS_POWER)/load_window.saif &: $(CHECKS_BRANCH_NETLIST) $(CHECKS_TOP_NETLIST) \
  $(CHECKS_ROOT)/tb/mrc_tb.sv
	@mkdir -p $(CHECKS_POWER) && rm -f $(CHECKS_POWER)/idle_window.saif $(CHECKS_POWER)/load_window.saif
	@echo "check-idle-power: simulating the idle and workload runs on the routed netlists"
	@for test in idle workload; do \
	  cd $(CHECKS_ROOT) && $(SIM_RUN) $(CHECKS_GATE_SIM_FILES) --top mrc_tb +test=$$test +period_ns=8.51 \
	    > $(CHECKS_POWER)/$${test}_sim.log 2>&1 || { tail -5 $(CHECKS_POWER)/$${test}_sim.log; echo "check-idle-power: FAIL, the $$test run on the netlists stopped"; exit 1; }; \
	  grep -q "^BENCH PASS" $(CHECKS_POWER)/$${test}_sim.log || { echo "check-idle-power: FAIL, the $$test run on the netlists failed"; exit 1; }; \
	done
	@$(call checks_gate_window,idle,idle,$(call checks_idle_figure,idle_start_ns),$(call checks_idle_figure,idle_end_ns))
	@$(call checks_gate_window,load,workload,$(CHECKS_LOAD_FROM_NS),$(CHECKS_LOAD_TO_NS))

check-idle-power: $(CHECKS_LAYOUT) $(CHECKS_IDLE_ACTIVITY) $(CHECKS_LOAD_ACTIVITY)
	@mkdir -p $(CHECKS_POWER) && rm -f $(CHECKS_POWER)/*_power.*
	@$(foreach corner,$(CHECKS_CORNERS),\
	  $(call checks_flat,idle_power.tcl,func,$(corner),$(CHECKS_POWER)/$(corner)_power,IDLE_ACTIVITY=$(CHECKS_IDLE_ACTIVITY) LOAD_ACTIVITY=$(CHECKS_LOAD_ACTIVITY) IDLE_POWER_LIMIT=$(CHECKS_IDLE_POWER_LIMIT));)
	@$(CHECKS_VERDICT) --name check-idle-power --summary $(CHECKS_POWER)/summary.txt \
	  --note "$(CHECKS_POWER_NOTE)" $(foreach corner,$(CHECKS_CORNERS),$(CHECKS_POWER)/$(corner)_power.log)

# 5. The chip's partitions, channels, die and pads
CHECKS_FLOORPLAN = $(CHECKS_BUILD)/chip_floorplan
CHECKS_BRANCH_DEF ?= $(CHECKS_ROOT)/build/mrc_branch/$(if $(filter final,$(CHECKS_STAGE)),final,3_place).def
CHECKS_FLOORPLAN_RUN = $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_chip_floorplan.py \
  --lef $(CHECKS_BRANCH_VIEWS)/mrc_branch.lef $(CHECKS_PLATFORM)/lef/sg13g2_io.lef --channel-um $(CHECKS_CHANNEL_UM) \
  --partition-def $(CHECKS_BRANCH_DEF) --partition-stage $(if $(filter final,$(CHECKS_STAGE)),routed,placed) \
  --partition-lef $(CHECKS_PLATFORM)/lef/sg13g2_stdcell.lef $(CHECKS_KIT)/sg13g2_sram/lef/$(CHECKS_SRAM_MASTER).lef

check-chip-floorplan:
	@mkdir -p $(CHECKS_FLOORPLAN)
	@$(CHECKS_FLOORPLAN_RUN) --def $(CHECKS_TOP_DEF) --report $(CHECKS_FLOORPLAN)/report.txt > $(CHECKS_FLOORPLAN)/check.log 2>&1; \
	  grep -h "^check-item channel\|^check-item partition" $(CHECKS_FLOORPLAN)/check.log | sed 's/^check-item/  /'
	@$(CHECKS_VERDICT) --name check-chip-floorplan --key "^channel/" --summary $(CHECKS_FLOORPLAN)/summary.txt $(CHECKS_FLOORPLAN)/check.log

# 6. Known outputs after reset, in four states, on RTL and netlists
# $(1) name, $(2) harness, $(3) design files, $(4) plusargs
CHECKS_XPROP = $(CHECKS_BUILD)/xprop
define checks_xprop
	cd $(CHECKS_ROOT) && $(SIM_RUN) $(3) tb/$(2).sv --top $(2) $(4) > $(CHECKS_XPROP)/$(1).log 2>&1; \
	grep -h "^XPROP" $(CHECKS_XPROP)/$(1).log | sed 's/^/  $(1): /'
endef
CHECKS_NETLISTS = $(CHECKS_CELL_MODELS) $(CHECKS_BRANCH_NETLIST)
CHECKS_XPROP_RUNS = chip_rtl branch_rtl branch_netlist chip_netlist

check-xprop: $(CHECKS_BRANCH_NETLIST) $(CHECKS_TOP_NETLIST)
	@rm -rf $(CHECKS_XPROP) && mkdir -p $(CHECKS_XPROP)
	@$(call checks_xprop,chip_rtl,xprop_chip_tb,$(CHECKS_SIM_FILES),$(XPROP_ARGS))
	@$(call checks_xprop,branch_rtl,xprop_branch_tb,$(CHECKS_SIM_FILES),$(XPROP_ARGS))
	@$(call checks_xprop,branch_netlist,xprop_branch_tb,$(CHECKS_NETLISTS),$(XPROP_ARGS))
	@$(call checks_xprop,chip_netlist,xprop_chip_tb,$(CHECKS_NETLISTS) $(CHECKS_TOP_NETLIST),$(XPROP_ARGS))
	@failed=""; for run in $(CHECKS_XPROP_RUNS); do \
	  grep -q "^XPROP PASS" $(CHECKS_XPROP)/$$run.log || failed="$$failed $$run"; done; \
	if [ -n "$$failed" ]; then echo "check-xprop: FAIL, unknown outputs or no verdict in$$failed (logs in $(CHECKS_XPROP))"; exit 1; fi; \
	echo "check-xprop: PASS, every control output known after reset in $(words $(CHECKS_XPROP_RUNS)) runs"

# 7. Scan shift through every chain of the partition and of the chip
# $(1) name, $(2) harness, $(3) netlists, $(4) top, $(5) chains as scan input, output and clock
CHECKS_SCAN = $(CHECKS_BUILD)/scan
CHECKS_BRANCH_CHAINS = --chain scan_in_lane scan_out_lane lane_clk --chain scan_in_core scan_out_core core_clk
CHECKS_CHIP_CHAINS = $(foreach chain,0 1 2 3,--chain scan_in[$(chain)] scan_out[$(chain)] lane_clk$(chain)) \
  $(foreach chain,4 5 6 7,--chain scan_in[$(chain)] scan_out[$(chain)] core_clk)
CHECKS_SCAN_NETLIST ?= $(CHECKS_SCAN)/mrc_branch.v
define checks_scan
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/scan_chains.py $(3) --top $(4) $(5) \
	  --plusargs $(CHECKS_SCAN)/$(1).args --report $(CHECKS_SCAN)/$(1)_chains.txt > $(CHECKS_SCAN)/$(1)_chains.log 2>&1; \
	sed 's/^scan_chains: /  $(1): /' $(CHECKS_SCAN)/$(1)_chains.log; \
	cd $(CHECKS_ROOT) && $(SIM_RUN) -I tb $(CHECKS_CELL_MODELS) $(3) tb/$(2).sv --top $(2) \
	  $$(cat $(CHECKS_SCAN)/$(1).args) > $(CHECKS_SCAN)/$(1)_shift.log 2>&1; \
	grep -h "^scan: chain\|^SCAN" $(CHECKS_SCAN)/$(1)_shift.log | sed 's/^/  $(1): /'
endef

$(CHECKS_SCAN)/mrc_branch.v: $(CHECKS_BRANCH_DB)
	@mkdir -p $(CHECKS_SCAN)
	@echo "check-scan: partition netlist from $(notdir $<)"
	@DB_IN=$< NETLIST_OUT=$@ $(PNR_EXE) -exit $(CHECKS_SCRIPTS)/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; rm -f $@; exit 1; }

check-scan: $(CHECKS_SCAN_NETLIST) $(CHECKS_BRANCH_NETLIST) $(CHECKS_TOP_NETLIST)
	@mkdir -p $(CHECKS_SCAN) && rm -f $(CHECKS_SCAN)/*_chains.* $(CHECKS_SCAN)/*_shift.log
	@$(call checks_scan,branch,scan_branch_tb,$(CHECKS_SCAN_NETLIST),mrc_branch,$(CHECKS_BRANCH_CHAINS))
	@$(call checks_scan,chip,scan_chip_tb,$(CHECKS_BRANCH_NETLIST) $(CHECKS_TOP_NETLIST),mrc_top,$(CHECKS_CHIP_CHAINS))
	@failed=""; for level in branch chip; do \
	  grep -q "^FAIL" $(CHECKS_SCAN)/$${level}_chains.txt && failed="$$failed $$level:chains"; \
	  grep -q "^SCAN PASS" $(CHECKS_SCAN)/$${level}_shift.log || failed="$$failed $$level:shift"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-scan: FAIL in$$failed (logs in $(CHECKS_SCAN))"; exit 1; fi; \
	echo "check-scan: PASS, 2 partition chains and 8 chip chains shift their length unchanged"

# 8. Clock gates in idle and at load, at the gate wrappers of the RTL
# The chip testbench marks its windows, and a harness around it counts the
# edges on both sides of every gate. The sign-off runs the testbench on a
# flattened netlist, where these names do not exist, so the check runs here.
CHECKS_GATES = $(CHECKS_BUILD)/clock_gates
CHECKS_GATE_RUNS = idle enable

check-clock-gates: $(CHECKS_ROOT)/tb/clock_gate_tb.sv $(CHECKS_ROOT)/tb/mrc_tb.sv
	@rm -rf $(CHECKS_GATES) && mkdir -p $(CHECKS_GATES)
	@for run in $(CHECKS_GATE_RUNS); do \
	  cd $(CHECKS_ROOT) && $(SIM_RUN) $(CHECKS_SIM_FILES) tb/clock_gate_tb.sv --top clock_gate_tb +test=$$run \
	    +period_ns=8.51 $(GATE_ARGS) > $(CHECKS_GATES)/$$run.log 2>&1; \
	  grep -h "clock gates:\|ERROR" $(CHECKS_GATES)/$$run.log | sed "s/^/  $$run: /"; \
	done
	@failed=""; for run in $(CHECKS_GATE_RUNS); do \
	  grep -q "^BENCH PASS" $(CHECKS_GATES)/$$run.log || failed="$$failed $$run"; done; \
	if [ -n "$$failed" ]; then echo "check-clock-gates: FAIL in$$failed (logs in $(CHECKS_GATES))"; exit 1; fi; \
	echo "check-clock-gates: PASS, every gate stops in idle and passes every edge at load"

# 9. Static drop on the pad ring's I/O rails, which sign-off's drop analysis leaves out
# Every output pad draws the current that charges its 10 pF at 58.75 MHz of rising edges, the most
# that a register on core_clk can give. The I/O rails are at 3.3 V.
CHECKS_IO_IR = $(CHECKS_BUILD)/io_ir
CHECKS_IO_IR_RUN = $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_io_ir.py \
  --tech-lef $(CHECKS_PLATFORM)/lef/sg13g2_tech.lef --io-lef $(CHECKS_PLATFORM)/lef/sg13g2_io.lef \
  --rail iovdd:sg13g2_IOPadIOVdd --rail iovss:sg13g2_IOPadIOVss --volts 3.3 --load-pf 10 --rise-mhz 58.75 \
  --limit-pct $(CHECKS_IO_IR_LIMIT)

check-io-ir:
	@mkdir -p $(CHECKS_IO_IR)
	@$(CHECKS_IO_IR_RUN) --def $(CHECKS_TOP_DEF) --report $(CHECKS_IO_IR)/report.txt > $(CHECKS_IO_IR)/check.log 2>&1; \
	  grep -h "^check-item\|^check_io_ir" $(CHECKS_IO_IR)/check.log | sed 's/^check-item/  /'
	@$(CHECKS_VERDICT) --name check-io-ir --key "^io_ir/io" --summary $(CHECKS_IO_IR)/summary.txt $(CHECKS_IO_IR)/check.log

# Bad inputs, each of which must fail its check
# $(1) check, $(2) settings, $(3) text that its failure prints
CHECKS_BAD_BUILD = $(CHECKS_BUILD)/bad
define checks_expect_fail
	@echo "checks-bad: $(1) with $(notdir $(firstword $(2)))"
	@$(MAKE) --no-print-directory -f $(CHECKS_ROOT)/Makefile $(1) $(2) > $(CHECKS_BAD_BUILD)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "$(3)" $(CHECKS_BAD_BUILD)/$(1).log; then \
	  echo "  fails as required: $$(grep -m1 "$(3)" $(CHECKS_BAD_BUILD)/$(1).log)"; \
	else echo "  MISSED: exit $$status without '$(3)'"; exit 1; fi
endef

check-flat-timing-bad: $(CHECKS_LAYOUT)
	@mkdir -p $(CHECKS_BAD_BUILD)
	$(call checks_expect_fail,check-flat-timing,EXTRA_SDC=$(CHECKS_BAD)/flat_timing_uncertainty.sdc CHECKS_MODES=func CHECKS_CORNERS=fast CHECKS_FLAT=$(CHECKS_BAD_BUILD)/flat_timing,^check-flat-timing: FAIL)

check-clock-insertion-bad: $(CHECKS_LAYOUT)
	@mkdir -p $(CHECKS_BAD_BUILD)
	$(call checks_expect_fail,check-clock-insertion,EXTRA_SDC=$(CHECKS_BAD)/clock_insertion_skew.sdc CHECKS_CORNERS=fast CHECKS_INSERTION=$(CHECKS_BAD_BUILD)/clock_insertion,^check-clock-insertion: FAIL)

check-lane-skew-bad: $(CHECKS_LAYOUT)
	@mkdir -p $(CHECKS_BAD_BUILD)
	$(call checks_expect_fail,check-lane-skew,EXTRA_SDC=$(CHECKS_BAD)/lane_skew_late_bit.sdc CHECKS_CORNERS=fast CHECKS_LANE_SKEW=$(CHECKS_BAD_BUILD)/lane_skew,^check-lane-skew: FAIL.*lane2/fast)

# Idle measured on the workload's own activity
check-idle-power-bad: $(CHECKS_LAYOUT) $(CHECKS_LOAD_ACTIVITY)
	@mkdir -p $(CHECKS_BAD_BUILD)
	$(call checks_expect_fail,check-idle-power,CHECKS_IDLE_ACTIVITY=$(CHECKS_LOAD_ACTIVITY) CHECKS_LOAD_ACTIVITY=$(CHECKS_LOAD_ACTIVITY) CHECKS_CORNERS=slow CHECKS_POWER=$(CHECKS_BAD_BUILD)/idle_power,FAIL.*idle_power/slow)

check-chip-floorplan-bad:
	@mkdir -p $(CHECKS_BAD_BUILD)
	$(CHECKS_PYTHON) $(CHECKS_BAD)/damage_chip_def.py $(CHECKS_TOP_DEF) $(CHECKS_BAD_BUILD)/wide_channel.def
	$(call checks_expect_fail,check-chip-floorplan,CHECKS_TOP_DEF=$(CHECKS_BAD_BUILD)/wide_channel.def CHECKS_FLOORPLAN=$(CHECKS_BAD_BUILD)/chip_floorplan,FAIL.*channel/north_row_um)
	$(CHECKS_PYTHON) $(CHECKS_BAD)/damage_partition_def.py $(CHECKS_BRANCH_DEF) $(CHECKS_BAD_BUILD)/long_rows.def
	$(call checks_expect_fail,check-chip-floorplan,CHECKS_BRANCH_DEF=$(CHECKS_BAD_BUILD)/long_rows.def CHECKS_FLOORPLAN=$(CHECKS_BAD_BUILD)/partition_floorplan,FAIL.*partition/utilization_pct_low)

# Reset never asserted
# The RTL runs must fail. A netlist run can still come out known, because the
# reset synchronizers start unknown and clear the registers as they settle.
check-xprop-bad: $(CHECKS_BRANCH_NETLIST) $(CHECKS_TOP_NETLIST)
	@mkdir -p $(CHECKS_BAD_BUILD)
	$(call checks_expect_fail,check-xprop,XPROP_ARGS=+no_reset CHECKS_XPROP=$(CHECKS_BAD_BUILD)/xprop,^check-xprop: FAIL.*chip_rtl branch_rtl)

# One flop taken out of the partition's lane chain
check-scan-bad: $(CHECKS_SCAN_NETLIST)
	@mkdir -p $(CHECKS_BAD_BUILD)
	$(CHECKS_PYTHON) $(CHECKS_BAD)/break_scan_chain.py $(CHECKS_SCAN_NETLIST) $(CHECKS_BAD_BUILD)/mrc_branch_broken.v
	$(call checks_expect_fail,check-scan,CHECKS_SCAN_NETLIST=$(CHECKS_BAD_BUILD)/mrc_branch_broken.v CHECKS_SCAN=$(CHECKS_BAD_BUILD)/scan,FAIL in branch:chains branch:shift)

# The top datapath gate held open
check-clock-gates-bad:
	@mkdir -p $(CHECKS_BAD_BUILD)
	$(call checks_expect_fail,check-clock-gates,GATE_ARGS=+gate_always_on CHECKS_GATES=$(CHECKS_BAD_BUILD)/clock_gates,^check-clock-gates: FAIL in idle enable)

check-io-ir-bad:
	@mkdir -p $(CHECKS_BAD_BUILD)
	$(CHECKS_PYTHON) $(CHECKS_BAD)/open_io_ring.py $(CHECKS_TOP_DEF) $(CHECKS_BAD_BUILD)/open_io_ring.def
	$(call checks_expect_fail,check-io-ir,CHECKS_TOP_DEF=$(CHECKS_BAD_BUILD)/open_io_ring.def CHECKS_IO_IR=$(CHECKS_BAD_BUILD)/io_ir,FAIL.*io_ir/ring_faults)

checks-bad:
	@rm -rf $(CHECKS_BAD_BUILD)
	@missed=""; for check in $(CHECKS_ALL); do \
	  $(MAKE) --no-print-directory -f $(CHECKS_ROOT)/Makefile $$check-bad || missed="$$missed $$check"; \
	done; \
	if [ -n "$$missed" ]; then echo "checks-bad: FAIL, a bad input passed or broke$$missed"; exit 1; fi; \
	echo "checks-bad: every bad input fails its check"
