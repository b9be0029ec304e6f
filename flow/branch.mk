# Branch partition stages

BRANCH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(BRANCH_ROOT)/tools/tools.mk

BRANCH_BUILD ?= $(BRANCH_ROOT)/build/mrc_branch
BRANCH_CONFIG := $(BRANCH_ROOT)/flow/mrc_branch/config.mk
BRANCH_RTL ?= $(sort $(wildcard $(BRANCH_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(BRANCH_ROOT)/rtl/branch/*.sv))
BRANCH_LAGS ?= 4
BRANCH_PICTURE_PIXELS ?= 1500
# Layout shown in the picture: 3_place, or final once routed
BRANCH_PICTURE_STAGE ?= 3_place
BRANCH_RESULTS = $(BRANCH_BUILD)/results/ihp-sg13g2/mrc_branch/base
BRANCH_REPORTS = $(BRANCH_BUILD)/reports/ihp-sg13g2/mrc_branch/base
BRANCH_LOGS = $(BRANCH_BUILD)/logs/ihp-sg13g2/mrc_branch/base
BRANCH_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
BRANCH_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BRANCH_SRAM_MASTER = RM_IHPSG13_2P_512x32_c2_bm_bist
BRANCH_LEFS = $(BRANCH_PLATFORM)/lef/sg13g2_tech.lef $(BRANCH_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(BRANCH_SRAM)/lef/$(BRANCH_SRAM_MASTER).lef
# Skew limit of the clock trees, in ns: the partition's share of the core skew
BRANCH_CTS_SKEW ?= 0.25
BRANCH_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(BRANCH_CONFIG) \
  WORK_HOME=$(BRANCH_BUILD) BRANCH_NETLIST=$(BRANCH_BUILD)/synth/mrc_branch.v $(PNR_VARS) \
  $(call pnr_cts_vars,$(BRANCH_CTS_SKEW))
BRANCH_TO_DEF = DB_IN=$(1) DEF_OUT=$(2) $(PNR_EXE) -exit $(BRANCH_ROOT)/flow/scripts/write_def.tcl \
  > $(BRANCH_LOGS)/$(notdir $(2)).log 2>&1
# Timing report of a stage behind the clock tree
# $(1) stage, $(2) parasitics: global_routing or a SPEF file, else placement
BRANCH_REPORT = DB_IN=$(BRANCH_RESULTS)/$(1).odb SDC_IN=$(BRANCH_ROOT)/constraints/mrc_branch.sdc REPORT_TREE=1 \
  REPORT_PARASITICS=$(if $(2),$(2),placement) REPORT_OUT=$(BRANCH_BUILD)/$(1)_timing.txt \
  $(PNR_EXE) -exit $(BRANCH_ROOT)/flow/mrc_branch/report.tcl > $(BRANCH_LOGS)/$(1)_timing.log 2>&1 \
  || { tail -5 $(BRANCH_LOGS)/$(1)_timing.log; exit 1; }; \
  grep -h "^report:" $(BRANCH_BUILD)/$(1)_timing.txt
# Stage whose database the abstract is written from
BRANCH_ABSTRACT_STAGE ?= 6_final

.PHONY: branch-synth branch-floorplan branch-place branch-picture branch-cts branch-grt branch-route \
  branch-eco branch-final branch-gds branch-abstract branch-clean

# Synthesis at the slow corner
# The wrapped cells (clock gates, the clock inverter, delay cells) stay as
# the RTL places them. Scan flops are left to scan replacement after the floorplan.
branch-synth:
	@mkdir -p $(BRANCH_BUILD)/synth
	@echo "branch-synth: synthesizing mrc_branch with LAGS=$(BRANCH_LAGS)"
	DESIGN_NAME=mrc_branch \
	VERILOG_FILES="$(BRANCH_RTL)" \
	PARAMETERS="LAGS=$(BRANCH_LAGS)" \
	SDC_FILE=$(BRANCH_ROOT)/constraints/mrc_branch.sdc \
	LIB_FILES="$(BRANCH_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(BRANCH_SRAM)/lib/$(BRANCH_SRAM_MASTER)_slow_1p08V_125C.lib" \
	LEF_FILES="$(BRANCH_LEFS)" \
	DONT_USE_CELLS="sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*" \
	KEEP_CELLS="sg13g2_slgcp_1 sg13g2_inv_2 sg13g2_dlygate4sd3_1" \
	NETLIST=$(BRANCH_BUILD)/synth/mrc_branch.v \
	REPORTS_DIR=$(BRANCH_BUILD)/synth \
	THREADS=$(SYNTH_THREADS) \
	$(SYNTH_RUN) > $(BRANCH_BUILD)/synth/synth.log 2>&1 || (tail -20 $(BRANCH_BUILD)/synth/synth.log; exit 1)
	@cat $(BRANCH_BUILD)/synth/synth_counts.txt

# Floorplan, SRAMs, ports, scan flops and power grid
branch-floorplan:
	@mkdir -p $(BRANCH_LOGS)
	$(BRANCH_ORFS) do-yosys do-1_synth do-floorplan
	$(call BRANCH_TO_DEF,$(BRANCH_RESULTS)/2_floorplan.odb,$(BRANCH_BUILD)/2_floorplan.def)

# Placement through detailed placement, with the scan chains stitched
branch-place:
	$(BRANCH_ORFS) do-place
	$(call BRANCH_TO_DEF,$(BRANCH_RESULTS)/3_place.odb,$(BRANCH_BUILD)/3_place.def)
	DB_IN=$(BRANCH_RESULTS)/3_place.odb SDC_IN=$(BRANCH_RESULTS)/3_place.sdc \
	REPORT_OUT=$(BRANCH_BUILD)/3_place_timing.txt \
	$(PNR_EXE) -exit $(BRANCH_ROOT)/flow/mrc_branch/report.tcl > $(BRANCH_LOGS)/3_place_timing.log 2>&1
	@grep -h "^report:" $(BRANCH_BUILD)/3_place_timing.txt

# Picture of the placed partition
branch-picture:
	PICTURE_LEFS="$(BRANCH_LEFS)" PICTURE_DEF=$(BRANCH_BUILD)/$(BRANCH_PICTURE_STAGE).def PICTURE_IMAGE=$(BRANCH_BUILD)/$(BRANCH_PICTURE_STAGE).png PICTURE_PIXELS=$(BRANCH_PICTURE_PIXELS) \
	QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -gui -exit $(BRANCH_ROOT)/flow/scripts/picture.tcl \
	> $(BRANCH_LOGS)/$(BRANCH_PICTURE_STAGE)_picture.log 2>&1
	@echo "branch-picture: $(BRANCH_BUILD)/$(BRANCH_PICTURE_STAGE).png"

# Clock trees, with timing repaired against them
branch-cts:
	$(BRANCH_ORFS) do-cts
	$(call BRANCH_TO_DEF,$(BRANCH_RESULTS)/4_cts.odb,$(BRANCH_BUILD)/4_cts.def)
	@$(call BRANCH_REPORT,4_cts)

# Global route with repair and antenna diodes
# Judge a layout here before the detailed route.
branch-grt:
	$(BRANCH_ORFS) do-grt
	$(call BRANCH_TO_DEF,$(BRANCH_RESULTS)/5_1_grt.odb,$(BRANCH_BUILD)/5_1_grt.def)
	@$(call BRANCH_REPORT,5_1_grt,global_routing)

# Detailed route of the global route, then fill cells
branch-route:
	rm -f $(BRANCH_RESULTS)/6_1_fill.odb $(BRANCH_RESULTS)/6_1_fill.sdc
	$(BRANCH_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call BRANCH_TO_DEF,$(BRANCH_RESULTS)/5_route.odb,$(BRANCH_BUILD)/5_route.def)
	@grep -h "Completing 100%" $(BRANCH_LOGS)/5_2_route.log | tail -1

# Hold repair on the routed database, against its extracted wires
# It writes the final stage's input, so the final stage always follows it.
branch-eco:
	rm -f $(BRANCH_RESULTS)/6_1_fill.odb $(BRANCH_RESULTS)/6_1_fill.sdc
	$(BRANCH_ORFS) run RUN_SCRIPT=$(BRANCH_ROOT)/flow/mrc_branch/hold_eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null
	@test -f $(BRANCH_RESULTS)/6_1_fill.odb || { tail -20 $(BRANCH_LOGS)/5_4_eco.log; exit 1; }
	@grep -h "^eco:" $(BRANCH_LOGS)/5_4_eco.log

# Final database, extraction, DEF and the GDS with the SRAMs merged
branch-final:
	@test -f $(BRANCH_RESULTS)/6_1_fill.odb || { echo "branch-final: run branch-eco first"; exit 1; }
	$(BRANCH_ORFS) do-6_final.sdc do-6_report elapsed
	$(MAKE) --no-print-directory -f $(BRANCH_ROOT)/Makefile branch-gds
	@$(call BRANCH_REPORT,6_final,$(BRANCH_RESULTS)/6_final.spef)

# The partition fills Metal1 to Metal5 inside its own outline, since the chip's fill stays clear
# of it. Its Activ and GatPoly already meet the chip's density rules.
branch-gds:
	$(BRANCH_ORFS) do-gds
	cp $(BRANCH_RESULTS)/6_final.def $(BRANCH_BUILD)/final.def
	klayout -b -r $(BRANCH_ROOT)/flow/mrc_top/fill.py -rd mode=partition -rd top=mrc_branch \
	  -rd input=$(BRANCH_RESULTS)/6_final.gds -rd output=$(BRANCH_BUILD)/final.gds > $(BRANCH_LOGS)/6_fill.log 2>&1 \
	  || { tail -5 $(BRANCH_LOGS)/6_fill.log; exit 1; }
	@grep -h "^fill:" $(BRANCH_LOGS)/6_fill.log | tail -2
	cp $(BRANCH_RESULTS)/6_final.v $(BRANCH_BUILD)/final.v
	@echo "branch-gds: $(BRANCH_BUILD)/final.def, final.gds"

# Abstract of the routed partition for the top
# Each corner's timing view comes from a session of its own. BRANCH_ABSTRACT_STAGE=3_place
# writes one from the placement instead.
branch-abstract:
	@mkdir -p $(BRANCH_BUILD)/abstract
	for corner in fast typ slow; do \
	  DB_IN=$(BRANCH_RESULTS)/$(BRANCH_ABSTRACT_STAGE).odb SDC_FILE=$(BRANCH_ROOT)/constraints/mrc_branch.sdc \
	  SPEF_IN=$(wildcard $(BRANCH_RESULTS)/$(BRANCH_ABSTRACT_STAGE).spef) \
	  ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(BRANCH_BUILD)/abstract DESIGN_NAME=mrc_branch \
	  SRAM_MASTER=$(BRANCH_SRAM_MASTER) \
	  $(PNR_EXE) -exit $(BRANCH_ROOT)/flow/mrc_branch/abstract.tcl > $(BRANCH_LOGS)/abstract_$$corner.log 2>&1 \
	  || { tail -5 $(BRANCH_LOGS)/abstract_$$corner.log; exit 1; }; \
	done
	@echo "branch-abstract: $(BRANCH_BUILD)/abstract"

branch-clean:
	rm -rf $(BRANCH_BUILD)/results $(BRANCH_BUILD)/logs $(BRANCH_BUILD)/reports $(BRANCH_BUILD)/objects
