# Continuous integration stages

CI_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(CI_ROOT)/tools/tools.mk
-include $(CI_ROOT)/tools/equiv.mk

CI_BUILD ?= $(CI_ROOT)/build/ci
CI_MAKE = $(MAKE) --no-print-directory -f $(CI_ROOT)/Makefile
CI_PYTHON ?= python3

# Partition flow through global placement
CI_BRANCH = $(CI_BUILD)/mrc_branch
CI_BRANCH_RESULTS = $(CI_BRANCH)/results/ihp-sg13g2/mrc_branch/base
CI_BRANCH_LOGS = $(CI_BRANCH)/logs/ihp-sg13g2/mrc_branch/base
CI_GP_DB = $(CI_BRANCH_RESULTS)/3_3_place_gp.odb
CI_GP_DEF = $(CI_BRANCH)/3_3_place_gp.def
CI_GP_NETLIST = $(CI_BRANCH)/3_3_place_gp.v
CI_TOP = $(CI_BUILD)/mrc_top
CI_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
CI_SRAM_MASTER = RM_IHPSG13_2P_512x32_c2_bm_bist
CI_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CI_SLOW_LIBS = $(CI_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(CI_SRAM)/lib/$(CI_SRAM_MASTER)_slow_1p08V_125C.lib
CI_LEFS = $(CI_PLATFORM)/lef/sg13g2_tech.lef $(CI_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(CI_SRAM)/lef/$(CI_SRAM_MASTER).lef

# Scan outputs, which the RTL ties and the flow joins to its chains
CI_SCAN_OUTPUTS = scan_out_lane scan_out_core

# Sign-off of the function
CI_SIGNOFF_BRANCH_OUT = build/signoff/ci-mrc_branch
CI_SIGNOFF_TOP_OUT = build/signoff/ci-mrc_top
CI_SIGNOFF_CORES ?= 4

.PHONY: ci-signoff-branch ci-signoff-top ci-branch-flow ci-flow-check ci-equiv ci-early-branch \
  ci-flow-check-bad ci-branch-legalize ci-floorplan ci-floorplan-bad ci-top-synth ci-early-top ci-tools

# Run the bench and mutants on the partition, the bench on the chip
ci-signoff-branch:
	cd $(CI_ROOT) && signoff run signoff/mrc_branch.toml -j $(CI_SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF_BRANCH_OUT)

ci-signoff-top:
	cd $(CI_ROOT) && signoff run signoff/mrc_top.toml -j $(CI_SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF_TOP_OUT)

# Build the partition from scratch through global placement
# The partition's own stages run in a build folder of CI's, so a CI run in a
# working checkout leaves build/mrc_branch alone. Global placement stops before
# repair, with the scan chains stitched after its first pass.
ci-branch-flow: BRANCH_BUILD = $(CI_BRANCH)
ci-branch-flow:
	rm -rf $(CI_BRANCH)
	$(CI_MAKE) BRANCH_BUILD=$(CI_BRANCH) branch-synth branch-floorplan
	$(BRANCH_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call BRANCH_TO_DEF,$(CI_GP_DB),$(CI_GP_DEF))
	DB_IN=$(CI_GP_DB) NETLIST_OUT=$(CI_GP_NETLIST) \
	REMOVE_PORTS="$(CI_SCAN_OUTPUTS)" TRIMMED_OUT=$(CI_BRANCH)/3_3_place_gp.trimmed.v \
	$(PNR_EXE) -exit $(CI_ROOT)/flow/scripts/write_netlist.tcl > $(CI_BRANCH_LOGS)/3_3_place_gp.v.log 2>&1 \
	  || { tail -5 $(CI_BRANCH_LOGS)/3_3_place_gp.v.log; exit 1; }
	@echo "ci-branch-flow: $(CI_GP_DEF), $(CI_GP_NETLIST)"

# Check the placed database in every mode
# The flow's own mode leaves scan_en free; func and shift are sign-off's.
ci-flow-check:
	@for mode in flow func shift; do \
	  echo "ci-flow-check: $$mode mode"; \
	  CHECK_MODE=$$mode DB_IN=$(CI_GP_DB) SDC_FILE=$(CI_ROOT)/constraints/mrc_branch.sdc LIB_FILES="$(CI_SLOW_LIBS)" \
	  $(PNR_EXE) -exit $(CI_ROOT)/flow/scripts/check_flow.tcl > $(CI_BRANCH_LOGS)/check_flow_$$mode.log 2>&1; \
	  status=$$?; grep -h "^check_flow:" $(CI_BRANCH_LOGS)/check_flow_$$mode.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^check_flow: $$mode: passed" $(CI_BRANCH_LOGS)/check_flow_$$mode.log; then \
	    failed="$$failed $$mode"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "ci-flow-check: FAIL in$$failed (logs in $(CI_BRANCH_LOGS))"; exit 1; fi

# See the database check fail on each bad input
# $(1) case, $(2) settings of the check, $(3) text that its failure prints
CI_BAD = $(CI_ROOT)/tests/cases/floorplan_bad
CI_FLOW_BAD = $(CI_BUILD)/flow_bad
define ci_flow_bad
	@CHECK_MODE=flow DB_IN=$(CI_GP_DB) SDC_FILE=$(CI_ROOT)/constraints/mrc_branch.sdc LIB_FILES="$(CI_SLOW_LIBS)" $(2) \
	$(PNR_EXE) -exit $(CI_ROOT)/flow/scripts/check_flow.tcl > $(CI_FLOW_BAD)/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "$(3)" $(CI_FLOW_BAD)/$(1).log; then \
	  echo "flow_bad: $(1): fails as expected: $$(grep -m1 "$(3)" $(CI_FLOW_BAD)/$(1).log)"; \
	else echo "flow_bad: $(1): MISSED, exit $$status without '$(3)'"; touch $(CI_FLOW_BAD)/missed; fi
endef

ci-flow-check-bad:
	@rm -rf $(CI_FLOW_BAD) && mkdir -p $(CI_FLOW_BAD)
	@for damage in off_grid overlap open_supply; do \
	  DB_IN=$(CI_GP_DB) DB_OUT=$(CI_FLOW_BAD)/$$damage.odb DAMAGE=$$damage \
	  $(PNR_EXE) -exit $(CI_BAD)/damage_db.tcl > $(CI_FLOW_BAD)/$$damage.odb.log 2>&1 \
	  || { tail -5 $(CI_FLOW_BAD)/$$damage.odb.log; exit 1; }; \
	done
	$(call ci_flow_bad,stray_constraint,SDC_FILE=$(CI_BAD)/stray_constraint.sdc,FAIL flow: constraint read)
	$(call ci_flow_bad,missing_clock,SDC_FILE=$(CI_BAD)/missing_clock.sdc,timing setup:.*unconstrained endpoints)
	$(call ci_flow_bad,off_grid,DB_IN=$(CI_FLOW_BAD)/off_grid.odb,off the 0.005 um grid)
	$(call ci_flow_bad,overlap,DB_IN=$(CI_FLOW_BAD)/overlap.odb,FAIL macros)
	$(call ci_flow_bad,open_supply,DB_IN=$(CI_FLOW_BAD)/open_supply.odb,VSS! is not on VSS)
	@if [ -e $(CI_FLOW_BAD)/missed ]; then echo "flow_bad: FAIL, a bad input passed the check"; exit 1; fi
	@echo "flow_bad: all bad inputs fail the check"

# Prove the placed netlist equal to the RTL
# Scan is proved off: scan_en and test_mode are held low, and the scan
# outputs, which the RTL ties low, are left out of both designs.
ci-equiv: EQUIV_DIR = $(CI_BUILD)/equiv
ci-equiv: EQUIV_TOP = mrc_branch
ci-equiv: EQUIV_RTL = $(BRANCH_RTL)
ci-equiv: EQUIV_PARAMETERS = LAGS=$(BRANCH_LAGS)
ci-equiv: EQUIV_LIBS = $(CI_SLOW_LIBS)
ci-equiv: EQUIV_NETLIST = $(CI_BRANCH)/3_3_place_gp.trimmed.v
ci-equiv: EQUIV_REMOVED_PORTS = $(CI_SCAN_OUTPUTS)
ci-equiv: EQUIV_CLOCKS = core_clk lane_clk
ci-equiv: EQUIV_CONSTANTS = scan_en=0 test_mode=0
ci-equiv:
	$(if $(value EQUIV_RUN),,$(error ci-equiv: no equivalence recipe, tools/equiv.mk is missing))
	$(EQUIV_RUN)

# Judge the partition's constraints on its placement
ci-early-branch:
	cd $(CI_ROOT) && signoff run signoff/mrc_branch.toml -j $(CI_SIGNOFF_CORES) --early $(CI_GP_DEF) --out $(CI_SIGNOFF_BRANCH_OUT).early

# Legalize the placement for the floorplan check
# Cells that timing repair adds at the SRAM pins sit in the halos until
# detailed placement moves them out, so the check reads the flow's next stages.
ci-branch-legalize: BRANCH_BUILD = $(CI_BRANCH)
ci-branch-legalize:
	$(BRANCH_ORFS) do-3_4_place_resized do-3_5_place_dp
	$(call BRANCH_TO_DEF,$(CI_BRANCH_RESULTS)/3_5_place_dp.odb,$(CI_BRANCH)/3_5_place_dp.def)

# Hold the placement and the flow's settings to the floorplan targets
CI_FLOORPLAN_CHECK = $(CI_PYTHON) $(CI_ROOT)/scripts/check_floorplan.py --lef $(CI_LEFS) \
  --limits $(CI_ROOT)/signoff/mrc_branch.limits.toml --config $(CI_ROOT)/flow/mrc_branch/config.mk

ci-floorplan:
	$(CI_FLOORPLAN_CHECK) --def $(CI_BRANCH)/3_5_place_dp.def

# See the floorplan check fail on each bad input
ci-floorplan-bad:
	$(CI_PYTHON) $(CI_ROOT)/tests/cases/floorplan_bad/run_cases.py --def $(CI_BRANCH)/3_5_place_dp.def \
	  --work $(CI_BUILD)/floorplan_bad -- $(CI_FLOORPLAN_CHECK)

# Synthesize the chip on an abstract of CI's placed partition
ci-top-synth:
	@mkdir -p $(CI_BRANCH)/abstract
	for corner in fast typ slow; do \
	  DB_IN=$(CI_GP_DB) SDC_FILE=$(CI_ROOT)/constraints/mrc_branch.sdc \
	  ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(CI_BRANCH)/abstract DESIGN_NAME=mrc_branch \
	  SRAM_MASTER=$(CI_SRAM_MASTER) \
	  $(PNR_EXE) -exit $(CI_ROOT)/flow/mrc_branch/abstract.tcl > $(CI_BRANCH_LOGS)/abstract_$$corner.log 2>&1 \
	  || { tail -5 $(CI_BRANCH_LOGS)/abstract_$$corner.log; exit 1; }; \
	done
	rm -rf $(CI_TOP)
	$(CI_MAKE) TOP_BUILD=$(CI_TOP) TOP_BRANCH_ABSTRACT=$(CI_BRANCH)/abstract top-views top-synth

# Judge the chip's constraints on its netlist
# Where the chip's configuration names the partition's views by the entry
# branch_views, they are taken from CI's own abstract.
CI_TOP_VIEWS = $(if $(shell grep -s -l '^branch_views' $(CI_ROOT)/signoff/mrc_top.toml),-D branch_views=$(CI_BRANCH)/abstract)

ci-early-top:
	cd $(CI_ROOT) && signoff run signoff/mrc_top.toml -j $(CI_SIGNOFF_CORES) $(CI_TOP_VIEWS) \
	  --early $(CI_TOP)/synth/mrc_top.v --out $(CI_SIGNOFF_TOP_OUT).early

# List the tools that CI runs
ci-tools:
	@echo $(SYNTH_EXE) $(PNR_EXE) $(EQUIV_EXE) $(EQUIV_REF_EXE) $(SIM_EXE) $(PICTURE_EXE)
