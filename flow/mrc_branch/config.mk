# Branch partition flow settings

BRANCH_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(BRANCH_FLOW_DIR)/../..)
export BRANCH_FLOW_DIR
export FLOW_SCRIPTS_DIR := $(PROJECT_ROOT)/flow/scripts

# Design
export DESIGN_NAME = mrc_branch
export DESIGN_NICKNAME = mrc_branch
export PLATFORM = ihp-sg13g2
export WORK_HOME ?= $(PROJECT_ROOT)/build/mrc_branch
export NUM_CORES = 4

# Netlist and constraints
BRANCH_NETLIST ?= $(WORK_HOME)/synth/mrc_branch.v
export VERILOG_FILES = $(BRANCH_NETLIST)
export SYNTH_NETLIST_FILES = $(BRANCH_NETLIST)
export SDC_FILE = $(PROJECT_ROOT)/constraints/mrc_branch.sdc

# SRAM views
export SRAM_MASTER = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_MASTER).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_MASTER).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib

# Corners
export CORNERS = slow fast

# Wrapped cells
export KEEP_INSTANCE_PATTERN = *u_cell
export KEEP_MASTERS = sg13g2_slgcp_1 sg13g2_inv_2 sg13g2_dlygate4sd3_1

# Floorplan
# The core holds the routed cells and both SRAMs at 52%, 1 wide by 1.5 high.
# Run signoff-3 routed 394,803 um2 of cells beside 301,300 um2 of SRAM, which
# gives 1,338,660 um2, or 944.7 x 1,417.0 um. On the site and row grid that is
# 944.64 x 1,417.50 um, and the die is 952.32 x 1,425.06 um.
export PRE_FLOORPLAN_TCL = $(BRANCH_FLOW_DIR)/pre_floorplan.tcl
export PARTITION_UTILIZATION = 0.52
export PARTITION_CORE_SIZE = 944.64 1417.50
export PORT_CORNER_WIDTH = 230
export PARTITION_MARGIN = 4
export MAKE_TRACKS = $(BRANCH_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(BRANCH_FLOW_DIR)/fastroute.tcl
export MAX_ROUTING_LAYER = Metal5

# Ports
export POST_FLOORPLAN_TCL = $(BRANCH_FLOW_DIR)/post_floorplan.tcl
export LANE_PIN_PATTERN = lane_*
export LANE_CLOCK_PIN = lane_clk
# Height of the lane's pads above the partition's south edge, in um; empty
# centres the lane pins on the partition's height
export LANE_PIN_CENTER ?=
export LANE_PIN_LAYER = Metal3
export LANE_PIN_PITCH = 5.04
export CORE_CLOCK_PIN = core_clk
export CORNER_PIN_LAYERS = Metal2 Metal4
export CORNER_PIN_PITCH = 0.96
export CORNER_PIN_INSET = 10

# Scan
export SCAN_CELL_MAP = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAINS = lane_clk scan_in_lane scan_out_lane lane core_clk scan_in_core scan_out_core core
export SCAN_BAND_UM = 40
export SCAN_LOCKUP_CELL = sg13g2_dllrq_1
export SCAN_LOCKUP_TIE = sg13g2_tiehi L_HI
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BRANCH_FLOW_DIR)/post_first_place.tcl

# Macros
# The SRAMs are placed by script with halos of their own, so the macro placer
# adds none.
export MACRO_PLACEMENT_TCL = $(BRANCH_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 0 0
export SRAM_HALO = 10
export SRAM_PIN_BAND = 20

# Power grid
export PDN_TCL = $(BRANCH_FLOW_DIR)/pdn.tcl
export TOP_STRAP_WIDTH = 2.2
export TOP_STRAP_PITCH = 75.6
export TOP_STRAP_OFFSET = 13.6
export SRAM_STRAP_WIDTH = 2.0
export SRAM_STRAP_PITCH = 20.0
export SRAM_STRAP_OFFSET = 5.0

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# Repair
# Hold into the SRAMs needs a margin on this kit. At 0.1 ns one write data pin
# still missed by 6 ps at the fast corner with minimum RC after routing.
export HOLD_SLACK_MARGIN = 0.15

# Clock tree
# Leaves stay within Liberty's fanout limit of 8. CTS_ARGS replaces the
# flow's own options, so clustering is repeated here, and the tool's own
# options come from the make include of the tools. The SRAM clock pins are
# taken off before the tree and get buffers beside its register leaves after it.
export PRE_CTS_TCL = $(BRANCH_FLOW_DIR)/pre_cts.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) $(PNR_CTS_ARGS)

# Timing is repaired once the constraints are read again against the built
# tree, because port budgets count from the registers' mean clock arrival.
# The flow unsets SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BRANCH_FLOW_DIR)/post_cts.tcl
export BRANCH_SDC = $(SDC_FILE)

# Lane clock
# The lane's other registers are delayed to land within 0.2 ns before the
# rising-edge capture registers, which sit behind the matched delay. The
# rising-edge capture cell comes first.
export LANE_CAPTURE_CELLS = *u_rise_clock_delay*u_cell *u_fall_clock.u_cell
export LANE_CLOCK_OFFSET = 0.2
export LANE_DELAY_CELL = sg13g2_buf_4
export LANE_DELAY_LIMIT = 12

# Global route
# Each input port gets an antenna diode beside it before routing.
export PRE_GLOBAL_ROUTE_TCL = $(BRANCH_FLOW_DIR)/pre_global_route.tcl
export PORT_DIODE_CELL = sg13g2_antennanp

# Hold repair after routing
# The margin covers the extraction's difference from sign-off's, about
# 30 ps in run signoff-3, and leaves 0.1 ns at the SRAM pins.
export ECO_HOLD_MARGIN = 0.15

# Detailed route and fill
# Fill cells only: the kit's decap cells break rule M1.b beside routed wires.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
