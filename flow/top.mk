# Chip stages

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(TOP_ROOT)/tools/tools.mk

TOP_BUILD ?= $(TOP_ROOT)/build/mrc_top
TOP_PICTURE_PIXELS ?= 1500
# Layout shown in the picture: 3_place, or final once routed
TOP_PICTURE_STAGE ?= 3_place
TOP_CONFIG := $(TOP_ROOT)/flow/mrc_top/config.mk
TOP_NETLIST = $(TOP_BUILD)/synth/mrc_top.v
TOP_RTL ?= $(sort $(wildcard $(TOP_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv))
TOP_WORK = $(TOP_BUILD)/orfs
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/mrc_top/base
TOP_LOGS = $(TOP_WORK)/logs/ihp-sg13g2/mrc_top/base
TOP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_BRANCH_ABSTRACT ?= $(TOP_ROOT)/build/mrc_branch/abstract
TOP_BRANCH_VIEWS = $(TOP_BUILD)/branch
TOP_BRANCH_GDS ?= $(TOP_ROOT)/build/mrc_branch/final.gds
TOP_LEFS = $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(TOP_PLATFORM)/lef/sg13g2_io.lef $(TOP_PLATFORM)/lef/bondpad_70x70.lef $(TOP_BRANCH_VIEWS)/mrc_branch.lef
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) TOP_NETLIST=$(TOP_NETLIST) BRANCH_ABSTRACT=$(TOP_BRANCH_VIEWS) $(PNR_VARS)
TOP_TO_DEF = DB_IN=$(1) DEF_OUT=$(2) $(PNR_EXE) -exit $(TOP_ROOT)/flow/scripts/write_def.tcl \
  > $(TOP_LOGS)/$(notdir $(2)).log 2>&1
# Timing report of a stage: database, constraints, settings and the report's name
TOP_REPORT = DB_IN=$(1) SDC_IN=$(2) $(3) REPORT_OUT=$(TOP_BUILD)/$(4)_timing.txt BRANCH_ABSTRACT=$(TOP_BRANCH_VIEWS) \
  $(PNR_EXE) -exit $(TOP_ROOT)/flow/mrc_top/report.tcl > $(TOP_LOGS)/$(4)_timing.log 2>&1 \
  && grep -h "^worst slack\|^tns\|^clock " $(TOP_BUILD)/$(4)_timing.txt

.PHONY: top-views top-synth top-floorplan top-place top-cts top-route top-final top-gds top-picture top-clean

# Copy of the partition's views
# Every chip stage reads this copy, so a partition run that rewrites its abstract meanwhile can't
# mix two versions into one chip run. Run top-views again to take a new abstract.
# A view written before the partition's clock tree times its registers at the clock pin. Such a
# view gets the partition's planned core_clk insertion delay added to its clock arcs, so that the
# top's trees and repairs aim at the registers' real clock. The typical and fast figures scale the
# slow one by the kit's buffer delays (0.65 and 0.51). A view that carries its tree is copied as it is.
TOP_BRANCH_LATENCY_slow ?= 2.5
TOP_BRANCH_LATENCY_typ ?= 1.63
TOP_BRANCH_LATENCY_fast ?= 1.28

top-views:
	@test -f $(TOP_BRANCH_ABSTRACT)/mrc_branch.lef || { echo "top-views: no partition abstract in $(TOP_BRANCH_ABSTRACT)"; exit 1; }
	rm -rf $(TOP_BRANCH_VIEWS)
	mkdir -p $(TOP_BRANCH_VIEWS)
	cp $(TOP_BRANCH_ABSTRACT)/mrc_branch.lef $(TOP_BRANCH_VIEWS)/
	if [ -f $(TOP_BRANCH_GDS) ]; then cp $(TOP_BRANCH_GDS) $(TOP_BRANCH_VIEWS)/mrc_branch.gds; fi
	$(foreach corner,slow typ fast,python3 $(TOP_ROOT)/flow/mrc_top/view_latency.py \
	  $(TOP_BRANCH_ABSTRACT)/mrc_branch_$(corner).lib $(TOP_BRANCH_VIEWS)/mrc_branch_$(corner).lib \
	  --latency $(TOP_BRANCH_LATENCY_$(corner)) &&) true
	@ls $(TOP_BRANCH_VIEWS)

$(TOP_BRANCH_VIEWS)/mrc_branch.lef $(TOP_BRANCH_VIEWS)/mrc_branch_slow.lib:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-views

# Synthesis at the slow corner
# The partitions enter as the cell of their slow timing view, so their RTL is not read here.
top-synth: $(TOP_BRANCH_VIEWS)/mrc_branch_slow.lib
	@mkdir -p $(TOP_BUILD)/synth
	@echo "top-synth: synthesizing mrc_top"
	DESIGN_NAME=mrc_top \
	VERILOG_FILES="$(TOP_RTL)" \
	PARAMETERS="" \
	SDC_FILE=$(TOP_ROOT)/constraints/mrc_top.sdc \
	LIB_FILES="$(TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $<" \
	LEF_FILES="$(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef $(TOP_PLATFORM)/lef/sg13g2_io.lef" \
	DONT_USE_CELLS="sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*" \
	KEEP_CELLS="sg13g2_IOPad* sg13g2_slgcp_1 sg13g2_inv_2 sg13g2_dlygate4sd3_1" \
	NETLIST=$(TOP_NETLIST) \
	REPORTS_DIR=$(TOP_BUILD)/synth \
	THREADS=$(SYNTH_THREADS) \
	$(SYNTH_RUN) > $(TOP_BUILD)/synth/synth.log 2>&1 || (tail -20 $(TOP_BUILD)/synth/synth.log; exit 1)
	@grep -h "^cells\|^registers\|^area\|^worst" $(TOP_BUILD)/synth/synth_results.txt

# Pad ring, partitions, regions and power grid
top-floorplan: $(TOP_BRANCH_VIEWS)/mrc_branch.lef
	@mkdir -p $(TOP_LOGS)
	$(TOP_ORFS) do-yosys do-1_synth do-floorplan
	$(call TOP_TO_DEF,$(TOP_RESULTS)/2_floorplan.odb,$(TOP_BUILD)/2_floorplan.def)

# Placement of the top's own cells through detailed placement
top-place:
	$(TOP_ORFS) do-place
	$(call TOP_TO_DEF,$(TOP_RESULTS)/3_place.odb,$(TOP_BUILD)/3_place.def)
	$(call TOP_REPORT,$(TOP_RESULTS)/3_place.odb,$(TOP_RESULTS)/3_place.sdc,PARASITICS=placement,3_place)

# Clock trees, subtree delays and repair
top-cts:
	$(TOP_ORFS) do-cts
	$(call TOP_TO_DEF,$(TOP_RESULTS)/4_cts.odb,$(TOP_BUILD)/4_cts.def)
	@grep -h "^post_cts\|^core_clk spread" $(TOP_LOGS)/4_1_cts.log
	$(call TOP_REPORT,$(TOP_RESULTS)/4_cts.odb,$(TOP_RESULTS)/4_cts.sdc,PROPAGATED=1,4_cts)

# Antenna diodes, global and detailed routing, fill cells
top-route:
	$(TOP_ORFS) do-5_1_grt
	$(call TOP_REPORT,$(TOP_RESULTS)/5_1_grt.odb,$(TOP_RESULTS)/5_1_grt.sdc,PARASITICS=global_routing GUIDES_IN=$(TOP_RESULTS)/route.guide,5_1_grt)
	@grep -h "overflow\|Total wirelength" $(TOP_LOGS)/5_1_grt.log | tail -3
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call TOP_TO_DEF,$(TOP_RESULTS)/5_route.odb,$(TOP_BUILD)/5_route.def)

# Final database, extraction and report
top-final:
	$(TOP_ORFS) do-final
	$(call TOP_TO_DEF,$(TOP_RESULTS)/6_final.odb,$(TOP_BUILD)/final.def)
	$(call TOP_REPORT,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.sdc,PARASITICS=$(TOP_RESULTS)/6_final.spef,6_final)

# GDS with the pad ring and the partitions, then the seal ring and fill
# The kit's seal ring script takes its width along y and its height along x. The project's fill
# covers Activ, GatPoly and Metal1 to Metal5 outside the partitions, which carry their own. The
# kit's fill then adds TopMetal1 and TopMetal2 over the whole die, partitions included; its Activ
# and Metal steps take far too long on a die of this size.
TOP_KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
TOP_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
TOP_DIE = $(shell awk '/^DIEAREA/ { print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000; exit }' $(TOP_BUILD)/final.def 2>/dev/null)

top-gds:
	@test -n "$(word 2,$(TOP_DIE))" || { echo "top-gds: no DIEAREA in $(TOP_BUILD)/final.def"; exit 1; }
	$(TOP_ORFS) do-gds
	$(TOP_KLAYOUT) -r $(TOP_KIT_SCRIPTS)/sealring.py -rd width=$(word 2,$(TOP_DIE)) -rd height=$(word 1,$(TOP_DIE)) \
	  -rd input=$(TOP_RESULTS)/6_final.gds -rd output=$(TOP_BUILD)/sealed.gds > $(TOP_LOGS)/6_sealring.log 2>&1
	klayout -b -r $(TOP_ROOT)/flow/mrc_top/fill.py -rd mode=chip -rd top=mrc_top \
	  -rd input=$(TOP_BUILD)/sealed.gds -rd output=$(TOP_BUILD)/filled.gds > $(TOP_LOGS)/6_fill.log 2>&1 \
	  || { tail -5 $(TOP_LOGS)/6_fill.log; exit 1; }
	@grep -h "^fill:" $(TOP_LOGS)/6_fill.log | tail -3
	$(TOP_KLAYOUT) -r $(TOP_KIT_SCRIPTS)/filler.py -rd output_file=$(TOP_BUILD)/final.gds -rd no_activ -rd no_metal \
	  $(TOP_BUILD)/filled.gds > $(TOP_LOGS)/6_metal_fill.log 2>&1
	@ls -l $(TOP_BUILD)/final.gds

# Picture of the placed chip
top-picture:
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_BUILD)/$(TOP_PICTURE_STAGE).def PICTURE_IMAGE=$(TOP_BUILD)/$(TOP_PICTURE_STAGE).png PICTURE_PIXELS=$(TOP_PICTURE_PIXELS) \
	QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -gui -exit $(TOP_ROOT)/flow/scripts/picture.tcl \
	> $(TOP_LOGS)/$(TOP_PICTURE_STAGE)_picture.log 2>&1
	@echo "top-picture: $(TOP_BUILD)/$(TOP_PICTURE_STAGE).png"

top-clean:
	rm -rf $(TOP_WORK)
