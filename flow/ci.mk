# Continuous integration stages

CI_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(CI_ROOT)/tools/tools.mk
include $(CI_ROOT)/tools/equiv.mk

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

.PHONY: ci-signoff-branch ci-signoff-top ci-branch-flow ci-flow-check ci-equiv ci-early-branch \
  ci-top-synth ci-early-top ci-floorplan ci-floorplan-bad

# Run the bench and mutants on the partition, the bench on the chip
ci-signoff-branch:
	cd $(CI_ROOT) && signoff run signoff/mrc_branch.toml --only lock,design,bench,mutants --out $(CI_SIGNOFF_BRANCH_OUT)

ci-signoff-top:
	cd $(CI_ROOT) && signoff run signoff/mrc_top.toml --only lock,design,bench --out $(CI_SIGNOFF_TOP_OUT)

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
