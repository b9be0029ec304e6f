# Simulation of the routed chip with back-annotated delays
#
# The chip testbench runs on the hand-off netlists of the chip and its four partitions, with
# the kit's cell, I/O and SRAM models, their timing checks, and SDF written from the routed
# databases and the sign-off command's parasitics: the slow corner with its maximum delays and
# the fast corner with its minimum ones. The testbench's +timed switch holds the pins to the
# specification's windows instead of the zero-delay edges. scripts/check_timing_sim.py judges
# each run. Run make handoff first.

TSIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(TSIM_ROOT)/tools/tools.mk

TSIM_BUILD ?= $(TSIM_ROOT)/build/timing_sim
TSIM_HANDOFF ?= $(TSIM_ROOT)/build/handoff
TSIM_SIGNOFF ?= $(TSIM_ROOT)/build/signoff
TSIM_BRANCH_DB ?= $(TSIM_ROOT)/build/mrc_branch/results/ihp-sg13g2/mrc_branch/base/6_final.odb
TSIM_TOP_DB ?= $(TSIM_ROOT)/build/mrc_top/orfs/results/ihp-sg13g2/mrc_top/base/6_final.odb
TSIM_RUNS ?= workload idle chip_reset branch_reset enable packets delay pacing lane_stop overrun single rejoin
TSIM_CORNERS = slow fast
TSIM_CORNER_slow = slow_1p08V_125C
TSIM_CORNER_fast = fast_1p32V_m40C
TSIM_DELAYS_slow = max
TSIM_DELAYS_fast = min
TSIM_IO_slow = slow_1p08V_3p0V_125C
TSIM_IO_fast = fast_1p32V_3p6V_m40C
TSIM_SRAM_slow = slow_1p08V_125C
TSIM_SRAM_fast = fast_1p32V_m55C
TSIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
TSIM_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
TSIM_SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
TSIM_SCOPE = mrc_tb.dut
TSIM_BRANCHES = 0 1 2 3
# The workload run holds rst_n low for its first four core edges
TSIM_SETTLE_NS = 30
# Synchronizers whose first stage takes data from an asynchronous clock: each partition's write count,
# control FIFO pointers and flags, restart handshake, and every reset synchronizer
TSIM_FIRST_STAGES = u_reader.u_write_count_sync:11 u_ctl_fifo.u_write_gray_sync:5 u_ctl_fifo.u_read_gray_sync:5 \
  u_ctl_fifo.u_overflow_sync:1 u_restart.u_request_sync:1 u_restart.u_write_active_sync:1 \
  u_restart.u_write_reset:1 u_restart.u_datapath_reset:1 u_lane_reset:1 u_core_reset:1 \
  u_core.u_reset_sync_core:1 u_core.u_reset_sync_out:1
# The reset probe prints every change of each reset synchronizer's output, and each level's netlist
# tells which of them hold a register
TSIM_NETLISTS = --netlist $(TSIM_SCOPE)=$(TSIM_HANDOFF)/verilog/mrc_top.v \
  $(foreach b,$(TSIM_BRANCHES),--netlist $(TSIM_SCOPE).u_core.u_branch$(b)=$(TSIM_HANDOFF)/verilog/mrc_branch.v)
# Reset synchronizers, whose stages all see the asynchronous release of their reset at once
TSIM_RESET_SYNCS = u_restart.u_write_reset u_restart.u_datapath_reset u_lane_reset u_core_reset \
  u_core.u_reset_sync_core u_core.u_reset_sync_out
TSIM_CHECK = python3 $(TSIM_ROOT)/scripts/check_timing_sim.py --settle-ns $(TSIM_SETTLE_NS) \
  $(foreach stage,$(TSIM_FIRST_STAGES),--first-stage $(stage)) $(foreach name,$(TSIM_RESET_SYNCS),--reset-sync $(name))

.PHONY: timing-sim timing-sim-sdf timing-sim-bad

# SDF of both levels at both corners in both modes, each in a session of its own; the shift mode's
# files are named with _shift. The chip's wires into each partition instance's pins are folded into
# a copy of the partition's SDF for that instance, since the simulator can't apply them at a port.
TSIM_FOLD = python3 $(TSIM_ROOT)/scripts/fold_port_wires.py
TSIM_TOP_SDC_func = $(TSIM_ROOT)/constraints/mrc_top.sdc
TSIM_TOP_SDC_shift = $(TSIM_ROOT)/constraints/mrc_top_shift.sdc
timing-sim-sdf:
	@for file in $(TSIM_BRANCH_DB) $(TSIM_TOP_DB) $(TSIM_HANDOFF)/verilog/mrc_top.v $(TSIM_HANDOFF)/verilog/mrc_branch.v \
	  $(TSIM_HANDOFF)/lib/mrc_branch_slow.lib; do \
	  test -f $$file || { echo "timing-sim: FAIL, missing $$file (run make handoff)"; exit 1; }; done
	@mkdir -p $(TSIM_BUILD)/sdf
	@for corner in $(TSIM_CORNERS); do for mode in func shift; do \
	  case $$corner in slow) name=$(TSIM_CORNER_slow); io=$(TSIM_IO_slow); sram=$(TSIM_SRAM_slow);; \
	    *) name=$(TSIM_CORNER_fast); io=$(TSIM_IO_fast); sram=$(TSIM_SRAM_fast);; esac; \
	  case $$mode in func) suffix=$$corner; sdc=$(TSIM_TOP_SDC_func);; *) suffix=shift_$$corner; sdc=$(TSIM_TOP_SDC_shift);; esac; \
	  LIB_FILES="$(TSIM_PLATFORM)/lib/sg13g2_stdcell_$$name.lib $(TSIM_KIT)/sg13g2_sram/lib/$(TSIM_SRAM)_$$sram.lib" \
	  DB_IN=$(TSIM_BRANCH_DB) SPEF_IN=$(TSIM_SIGNOFF)/mrc_branch/parasitics/$$name.spef SIGNOFF_MODE=$$mode \
	  SDC_FILE=$(TSIM_ROOT)/constraints/mrc_branch.sdc SDF_OUT=$(TSIM_BUILD)/sdf/mrc_branch_$$suffix.sdf \
	  $(SDF_WRITE) > $(TSIM_BUILD)/sdf/mrc_branch_$$suffix.log 2>&1 \
	  || { tail -5 $(TSIM_BUILD)/sdf/mrc_branch_$$suffix.log; exit 1; }; \
	  LIB_FILES="$(TSIM_PLATFORM)/lib/sg13g2_stdcell_$$name.lib $(TSIM_KIT)/sg13g2_io/lib/sg13g2_io_$$io.lib \
	    $(TSIM_ROOT)/flow/mrc_top/bondpad_70x70.lib $(TSIM_HANDOFF)/lib/mrc_branch_$$corner.lib" \
	  DB_IN=$(TSIM_TOP_DB) SPEF_IN=$(TSIM_SIGNOFF)/mrc_top/parasitics/$$name.spef SIGNOFF_MODE=$$mode \
	  SDC_FILE=$$sdc SDF_OUT=$(TSIM_BUILD)/sdf/mrc_top_$$suffix.sdf \
	  $(SDF_WRITE) > $(TSIM_BUILD)/sdf/mrc_top_$$suffix.log 2>&1 \
	  || { tail -5 $(TSIM_BUILD)/sdf/mrc_top_$$suffix.log; exit 1; }; \
	  for b in $(TSIM_BRANCHES); do \
	    $(TSIM_FOLD) --top-sdf $(TSIM_BUILD)/sdf/mrc_top_$$suffix.sdf --branch-sdf $(TSIM_BUILD)/sdf/mrc_branch_$$suffix.sdf \
	      --instance u_core.u_branch$$b --out $(TSIM_BUILD)/sdf/mrc_branch_$${suffix}_u_branch$$b.sdf \
	      > $(TSIM_BUILD)/sdf/fold_$${suffix}_u_branch$$b.log 2>&1 || { cat $(TSIM_BUILD)/sdf/fold_$${suffix}_u_branch$$b.log; exit 1; }; \
	  done; \
	  echo "timing-sim: SDF of both levels at $$name, mode $$mode, $$(grep -h -o '[0-9]* chip wires' \
	    $(TSIM_BUILD)/sdf/fold_$${suffix}_u_branch*.log | awk '{n += $$1} END {print n}') chip wires folded into the partitions"; \
	done; done

# The testbench's runs at both corners, side by side
TSIM_FILES = $(TSIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(TSIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(TSIM_KIT)/sg13g2_io/verilog/sg13g2_io.v $(TSIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(TSIM_KIT)/sg13g2_sram/verilog/$(TSIM_SRAM).v $(TSIM_HANDOFF)/verilog/mrc_branch.v $(TSIM_HANDOFF)/verilog/mrc_top.v \
  $(TSIM_ROOT)/tb/mrc_tb.sv $(TSIM_ROOT)/tb/timing_probe.sv
tsim_sdf_args = $(call sim_sdf,$(TSIM_DELAYS_$(1)),$(TSIM_SCOPE),$(TSIM_BUILD)/sdf/mrc_top_$(1).sdf) \
  $(foreach b,$(TSIM_BRANCHES),$(call sim_sdf,$(TSIM_DELAYS_$(1)),$(TSIM_SCOPE).u_core.u_branch$(b),$(TSIM_BUILD)/sdf/mrc_branch_$(1)_u_branch$(b).sdf))

# One run at one corner: the run and the corner follow as $$0 and $$1 of sh -c
tsim_command = $(SIM_TIMED_RUN) $(call tsim_sdf_args,$(1)) $(call sim_tchk_report,$(TSIM_BUILD)/$$0_$(1).tchk) \
  $(TSIM_FILES) --top mrc_tb --top timing_probe +test=$$0 +period_ns=8.51 +timed +reset_probe \
  > $(TSIM_BUILD)/$$0_$(1).log 2>&1; echo "exit $$?" >> $(TSIM_BUILD)/$$0_$(1).log

# Scan shift through the chip's eight chains with the shift mode's SDF, as run scan
TSIM_SCAN_SCOPE = scan_chip_tb.dut
TSIM_SCAN_FILES = $(filter-out %/mrc_tb.sv %/timing_probe.sv,$(TSIM_FILES)) $(TSIM_ROOT)/tb/scan_chip_tb.sv
TSIM_SCAN_CHAINS = $(foreach chain,0 1 2 3,--chain scan_in[$(chain)] scan_out[$(chain)] lane_clk$(chain)) \
  $(foreach chain,4 5 6 7,--chain scan_in[$(chain)] scan_out[$(chain)] core_clk)
tsim_scan_sdf = $(call sim_sdf,$(TSIM_DELAYS_$(1)),$(TSIM_SCAN_SCOPE),$(TSIM_BUILD)/sdf/mrc_top_shift_$(1).sdf) \
  $(foreach b,$(TSIM_BRANCHES),$(call sim_sdf,$(TSIM_DELAYS_$(1)),$(TSIM_SCAN_SCOPE).u_core.u_branch$(b),$(TSIM_BUILD)/sdf/mrc_branch_shift_$(1)_u_branch$(b).sdf))
tsim_scan_command = $(SIM_TIMED_RUN) $(call tsim_scan_sdf,$(1)) $(call sim_tchk_report,$(TSIM_BUILD)/scan_$(1).tchk) \
  -I $(TSIM_ROOT)/tb $(TSIM_SCAN_FILES) --top scan_chip_tb $$(cat $(TSIM_BUILD)/scan.args) \
  > $(TSIM_BUILD)/scan_$(1).log 2>&1; echo "exit $$?" >> $(TSIM_BUILD)/scan_$(1).log
# The control FIFO's read registers take the lane domain's FIFO words at D, which shift mode deselects
TSIM_SCAN_CROSSINGS = u_ctl_fifo.read_word u_ctl_fifo.read_start
tsim_scan_check = $(TSIM_CHECK) --verdict SCAN $(foreach name,$(TSIM_SCAN_CROSSINGS),--shift-crossing $(name)) \
  --shift-sdf $(TSIM_SCAN_SCOPE)=$(TSIM_BUILD)/sdf/mrc_top_shift_$(1).sdf \
  $(foreach b,$(TSIM_BRANCHES),--shift-sdf $(TSIM_SCAN_SCOPE).u_core.u_branch$(b)=$(TSIM_BUILD)/sdf/mrc_branch_shift_$(1)_u_branch$(b).sdf)

# Each run uses four threads: three at a time keep twelve cores busy
TSIM_JOBS ?= 3

timing-sim: timing-sim-sdf
	@rm -f $(TSIM_BUILD)/*.log $(TSIM_BUILD)/*.tsv $(TSIM_BUILD)/*.tchk
	@python3 $(TSIM_ROOT)/scripts/scan_chains.py $(TSIM_HANDOFF)/verilog/mrc_branch.v $(TSIM_HANDOFF)/verilog/mrc_top.v \
	  --top mrc_top $(TSIM_SCAN_CHAINS) --plusargs $(TSIM_BUILD)/scan.args --report $(TSIM_BUILD)/scan_chains.txt \
	  > $(TSIM_BUILD)/scan_chains.log 2>&1 || { cat $(TSIM_BUILD)/scan_chains.log; exit 1; }
	@echo "timing-sim: $(TSIM_RUNS) and scan at $(TSIM_CORNERS), $(TSIM_JOBS) at a time"
	@cd $(TSIM_ROOT) && for run in $(TSIM_RUNS) scan; do for corner in $(TSIM_CORNERS); do echo "$$run $$corner"; done; done \
	  | xargs -P $(TSIM_JOBS) -L 1 sh -c 'case $$0:$$1 in \
	      scan:slow) $(call tsim_scan_command,slow);; \
	      scan:fast) $(call tsim_scan_command,fast);; \
	      *:slow) $(call tsim_command,slow);; \
	      *:fast) $(call tsim_command,fast);; esac; echo "timing-sim: $$0 at $$1 ended"'
	@failed=0; for run in $(TSIM_RUNS) scan; do for corner in $(TSIM_CORNERS); do \
	  $(call sim_tchk_table,$(TSIM_BUILD)/$${run}_$$corner.log,$(TSIM_BUILD)/$${run}_$$corner.tchk,$(TSIM_BUILD)/$${run}_$$corner.tsv) \
	    > $(TSIM_BUILD)/$${run}_$$corner.table.log 2>&1 || { cat $(TSIM_BUILD)/$${run}_$$corner.table.log; failed=1; continue; }; \
	  case $$run:$$corner in \
	    scan:slow) check="$(call tsim_scan_check,slow)";; \
	    scan:fast) check="$(call tsim_scan_check,fast)";; \
	    *) check="$(TSIM_CHECK) $(TSIM_NETLISTS)";; esac; \
	  $$check --name $${run}_$$corner \
	    --log $(TSIM_BUILD)/$${run}_$$corner.log --table $(TSIM_BUILD)/$${run}_$$corner.tsv || failed=1; \
	done; done; \
	if [ $$failed -ne 0 ]; then echo "timing-sim: FAIL"; exit 1; fi; \
	echo "timing-sim: PASS, $(TSIM_RUNS) and scan at both corners"

# The verdict on bad inputs made from the last timed runs: a violation on a running datapath register,
# one on a synchronizer's second stage, a setup check on a reset synchronizer's second stage, a recovery
# check on a running datapath register, one on a clock gate while its enable registers run, a run that
# failed, a run output cut before its exit line, a probe that recorded no reset, in the scan run a
# violation whose limit is not that of the flop's D pin, and a chip wire into a partition pin that the
# partition's SDF doesn't start from
TSIM_BAD = $(TSIM_BUILD)/bad
# $(1) name, $(2) run output, $(3) table, $(4) text that the failure prints
define tsim_expect_fail
	@$(TSIM_CHECK) $(TSIM_NETLISTS) --name $(1) --log $(2) --table $(3) > $(TSIM_BAD)/$(1).out 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "$(4)" $(TSIM_BAD)/$(1).out; then \
	  echo "timing-sim-bad: $(1) fails as required: $$(grep -m1 "$(4)" $(TSIM_BAD)/$(1).out)"; \
	else echo "timing-sim-bad: MISSED $(1), exit $$status"; exit 1; fi

endef

timing-sim-bad:
	@test -f $(TSIM_BUILD)/workload_slow.tsv -a -f $(TSIM_BUILD)/scan_slow.tsv \
	  || { echo "timing-sim-bad: FAIL, run make timing-sim first"; exit 1; }
	@rm -rf $(TSIM_BAD) && mkdir -p $(TSIM_BAD)
	@cp $(TSIM_BUILD)/workload_slow.tsv $(TSIM_BAD)/datapath.tsv
	@printf '50000000\tmrc_tb.dut.u_core.u_branch1.u_dsp.u_farrow.y_4[7]$$_DFF_PP0_\tsg13g2_sdfrbpq_1\tsetup\t300\n' >> $(TSIM_BAD)/datapath.tsv
	@cp $(TSIM_BUILD)/workload_slow.tsv $(TSIM_BAD)/second_stage.tsv
	@printf '50000000\tmrc_tb.dut.u_core.u_branch2.u_reader.u_write_count_sync.stage[11]$$_DFF_PP0_\tsg13g2_sdfrbpq_1\tsetup\t300\n' >> $(TSIM_BAD)/second_stage.tsv
	@cp $(TSIM_BUILD)/workload_slow.tsv $(TSIM_BAD)/reset_sync_setup.tsv
	@printf '50000000\tmrc_tb.dut.u_core.u_branch1.u_lane_reset.stage[1]$$_DFF_PN0_\tsg13g2_sdfrbpq_1\tsetup\t300\n' >> $(TSIM_BAD)/reset_sync_setup.tsv
	@cp $(TSIM_BUILD)/workload_slow.tsv $(TSIM_BAD)/recovery_datapath.tsv
	@printf '50000000\tmrc_tb.dut.u_core.u_branch1.u_dsp.u_farrow.y_4[7]$$_DFF_PP0_\tsg13g2_sdfrbpq_1\trecovery\t80\n' >> $(TSIM_BAD)/recovery_datapath.tsv
	@cp $(TSIM_BUILD)/workload_slow.tsv $(TSIM_BAD)/clock_gate.tsv
	@printf '50000000\tmrc_tb.dut.u_core.u_clock_gate_combine.u_cell\tsg13g2_slgcp_1\tsetup\t300\n' >> $(TSIM_BAD)/clock_gate.tsv
	@cp $(TSIM_BUILD)/scan_slow.tsv $(TSIM_BAD)/scan_data.tsv
	@printf '50000000\t$(TSIM_SCAN_SCOPE).u_core.u_branch3.u_ctl_fifo.read_word[16]$$_DFFE_PP0P_\tsg13g2_sdfrbpq_1\tsetup\t999\n' \
	  >> $(TSIM_BAD)/scan_data.tsv
	@sed 's/^BENCH PASS$$/BENCH FAIL/' $(TSIM_BUILD)/workload_slow.log > $(TSIM_BAD)/failed.log
	@grep -v '^exit ' $(TSIM_BUILD)/workload_slow.log > $(TSIM_BAD)/cut.log
	@grep -v '^reset_probe ' $(TSIM_BUILD)/workload_slow.log > $(TSIM_BAD)/no_probe.log
	$(call tsim_expect_fail,datapath,$(TSIM_BUILD)/workload_slow.log,$(TSIM_BAD)/datapath.tsv,outside the)
	$(call tsim_expect_fail,second_stage,$(TSIM_BUILD)/workload_slow.log,$(TSIM_BAD)/second_stage.tsv,outside the)
	$(call tsim_expect_fail,reset_sync_setup,$(TSIM_BUILD)/workload_slow.log,$(TSIM_BAD)/reset_sync_setup.tsv,outside the)
	$(call tsim_expect_fail,recovery_datapath,$(TSIM_BUILD)/workload_slow.log,$(TSIM_BAD)/recovery_datapath.tsv,outside the)
	$(call tsim_expect_fail,clock_gate,$(TSIM_BUILD)/workload_slow.log,$(TSIM_BAD)/clock_gate.tsv,outside the)
	$(call tsim_expect_fail,failed,$(TSIM_BAD)/failed.log,$(TSIM_BUILD)/workload_slow.tsv,BENCH FAIL)
	$(call tsim_expect_fail,cut,$(TSIM_BAD)/cut.log,$(TSIM_BUILD)/workload_slow.tsv,no exit line)
	$(call tsim_expect_fail,no_probe,$(TSIM_BAD)/no_probe.log,$(TSIM_BUILD)/workload_slow.tsv,cannot trace the resets)
	@$(call tsim_scan_check,slow) --name scan_data --log $(TSIM_BUILD)/scan_slow.log --table $(TSIM_BAD)/scan_data.tsv \
	  > $(TSIM_BAD)/scan_data.out 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "outside the" $(TSIM_BAD)/scan_data.out; then \
	  echo "timing-sim-bad: scan_data fails as required: $$(grep -m1 "outside the" $(TSIM_BAD)/scan_data.out)"; \
	else echo "timing-sim-bad: MISSED scan_data, exit $$status"; exit 1; fi
	@cp $(TSIM_BUILD)/sdf/mrc_top_slow.sdf $(TSIM_BAD)/unfolded.sdf
	@printf '    (INTERCONNECT _bad_driver_/X u_core\\.u_branch0/no_such_port (0.01::0.01) (0.01::0.01))\n' \
	  >> $(TSIM_BAD)/unfolded.sdf
	@$(TSIM_FOLD) --top-sdf $(TSIM_BAD)/unfolded.sdf --branch-sdf $(TSIM_BUILD)/sdf/mrc_branch_slow.sdf \
	  --instance u_core.u_branch0 --out $(TSIM_BAD)/unfolded_u_branch0.sdf > $(TSIM_BAD)/unfolded.out 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "have no partition wire" $(TSIM_BAD)/unfolded.out; then \
	  echo "timing-sim-bad: unfolded fails as required: $$(cat $(TSIM_BAD)/unfolded.out)"; \
	else echo "timing-sim-bad: MISSED unfolded, exit $$status"; exit 1; fi
	@echo "timing-sim-bad: every bad input fails the verdict"
