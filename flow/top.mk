# Chip stages

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(TOP_ROOT)/tools/tools.mk

TOP_BUILD ?= $(TOP_ROOT)/build/mrc_top
TOP_PICTURE_PIXELS ?= 1500
TOP_CONFIG := $(TOP_ROOT)/flow/mrc_top/config.mk
TOP_NETLIST = $(TOP_BUILD)/synth/mrc_top.v
TOP_RTL ?= $(sort $(wildcard $(TOP_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv))
TOP_WORK = $(TOP_BUILD)/orfs
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/mrc_top/base
TOP_LOGS = $(TOP_WORK)/logs/ihp-sg13g2/mrc_top/base
TOP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_BRANCH_ABSTRACT ?= $(TOP_ROOT)/build/mrc_branch/abstract
TOP_BRANCH_VIEWS = $(TOP_BUILD)/branch
TOP_LEFS = $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(TOP_PLATFORM)/lef/sg13g2_io.lef $(TOP_PLATFORM)/lef/bondpad_70x70.lef $(TOP_BRANCH_VIEWS)/mrc_branch.lef
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) TOP_NETLIST=$(TOP_NETLIST) BRANCH_ABSTRACT=$(TOP_BRANCH_VIEWS) $(PNR_VARS)
TOP_TO_DEF = DB_IN=$(1) DEF_OUT=$(2) $(PNR_EXE) -exit $(TOP_ROOT)/flow/scripts/write_def.tcl \
  > $(TOP_LOGS)/$(notdir $(2)).log 2>&1

.PHONY: top-views top-synth top-floorplan top-place top-picture top-clean

# Copy of the partition's views
# Every chip stage reads this copy, so a partition run that rewrites its abstract meanwhile can't
# mix two versions into one chip run. Run top-views again to take a new abstract.
top-views:
	@test -f $(TOP_BRANCH_ABSTRACT)/mrc_branch.lef || { echo "top-views: no partition abstract in $(TOP_BRANCH_ABSTRACT)"; exit 1; }
	rm -rf $(TOP_BRANCH_VIEWS)
	mkdir -p $(TOP_BRANCH_VIEWS)
	cp $(TOP_BRANCH_ABSTRACT)/mrc_branch.lef $(TOP_BRANCH_ABSTRACT)/mrc_branch_*.lib $(TOP_BRANCH_VIEWS)/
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
	DB_IN=$(TOP_RESULTS)/3_place.odb SDC_IN=$(TOP_RESULTS)/3_place.sdc \
	REPORT_OUT=$(TOP_BUILD)/3_place_timing.txt BRANCH_ABSTRACT=$(TOP_BRANCH_VIEWS) \
	$(PNR_EXE) -exit $(TOP_ROOT)/flow/mrc_top/report.tcl > $(TOP_LOGS)/3_place_timing.log 2>&1
	@grep -h "^worst slack\|^tns" $(TOP_BUILD)/3_place_timing.txt

# Picture of the placed chip
top-picture:
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_BUILD)/3_place.def PICTURE_IMAGE=$(TOP_BUILD)/3_place.png PICTURE_PIXELS=$(TOP_PICTURE_PIXELS) \
	QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -gui -exit $(TOP_ROOT)/flow/scripts/picture.tcl \
	> $(TOP_LOGS)/3_place_picture.log 2>&1
	@echo "top-picture: $(TOP_BUILD)/3_place.png"

top-clean:
	rm -rf $(TOP_WORK)
