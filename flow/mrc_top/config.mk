# mrc_top flow settings

export DESIGN_NAME = mrc_top
export DESIGN_NICKNAME = mrc_top
export PLATFORM = ihp-sg13g2

TOP_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(TOP_FLOW_DIR)/../..)

# threads
export NUM_CORES = 4

# netlist and constraints
export TOP_NETLIST ?= $(PROJECT_DIR)/build/mrc_top/synth/mrc_top.v
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(PROJECT_DIR)/constraints/mrc_top.sdc
export TOP_SDC_FILE = $(SDC_FILE)
export DONT_USE_CELLS += sg13g2_IOPad*

# partition views
export BRANCH_ABSTRACT ?= $(PROJECT_DIR)/build/mrc_top/branch
export BRANCH_LEF = $(BRANCH_ABSTRACT)/mrc_branch.lef
export ADDITIONAL_LEFS = $(BRANCH_LEF)
export ADDITIONAL_SLOW_LIBS = $(wildcard $(BRANCH_ABSTRACT)/mrc_branch_slow.lib)
export ADDITIONAL_FAST_LIBS = $(wildcard $(BRANCH_ABSTRACT)/mrc_branch_fast.lib)
export ADDITIONAL_TYP_LIBS = $(wildcard $(BRANCH_ABSTRACT)/mrc_branch_typ.lib)
export ADDITIONAL_GDS = $(wildcard $(BRANCH_ABSTRACT)/mrc_branch.gds)
export CORNERS = slow fast

# floorplan
# The ring is 320 um deep on each side: 70 um seal-ring offset, 70 um bond pad and 180 um pad
# cell. The core ring takes the next 45 um, and the partitions set the rest.
export PAD_RING_DEPTH = 320
export CORE_RING_ZONE = 45
export BRANCH_SIDE_GAP = 10
export BRANCH_CHANNEL = 60
export CENTER_BAND = 240
export EDGE_STRIP = 60
export PORT_SIZE = 10

BRANCH_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(BRANCH_LEF) 2>/dev/null)
CORE_INSET := $(shell echo $$(( $(PAD_RING_DEPTH) + $(CORE_RING_ZONE) )))
DIE_WIDTH := $(shell awk -v w=$(word 1,$(BRANCH_SIZE)) 'BEGIN { d = 2 * w + $(BRANCH_CHANNEL) + 2 * $(BRANCH_SIDE_GAP) + 2 * $(CORE_INSET); print (d == int(d)) ? d : int(d) + 1 }')
DIE_HEIGHT := $(shell awk -v h=$(word 2,$(BRANCH_SIZE)) 'BEGIN { d = 2 * h + $(CENTER_BAND) + 2 * $(EDGE_STRIP) + 2 * $(CORE_INSET); print (d == int(d)) ? d : int(d) + 1 }')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_INSET) $(CORE_INSET) $(shell echo $$(( $(DIE_WIDTH) - $(CORE_INSET) ))) $(shell echo $$(( $(DIE_HEIGHT) - $(CORE_INSET) )))

export TOP_FLOW_DIR
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl

# register groups that the floorplan places at die centre and in the edge strips
export TOP_CENTER_CELLS ?= u_core.u_combiner.*
export TOP_OUTPUT_CELLS ?= u_core.u_formatter.*
export TOP_RESET_CELLS ?= u_core.u_reset_sync_*
export MAKE_TRACKS = $(TOP_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export DONT_BUFFER_PORTS = 1

# scan
# The top's flops are swapped after the floorplan and stitched after the first global placement.
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/post_floorplan.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl
export SCAN_CELL_MAP = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
export SCAN_ENABLE_PORT = scan_en
export SCAN_LOCKUP_CELL = sg13g2_dllrq_1
export SCAN_LOCKUP_TIE = sg13g2_tiehi L_HI

# power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
# core_clk runs as a trunk of buffers up the channel between the partitions, from the south strip
# to die center and on to the north strip. The partitions hang on the trunk at die center, and each
# strip's subtree gets delay cells at its root until its registers land on the partitions'.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CLOCK_TRUNK_CELL = sg13g2_buf_8
export CLOCK_TRUNK_STEP = 400
export CLOCK_DELAY_CELL = sg13g2_buf_4
export CLOCK_DELAY_LIMIT = 60
export CLOCK_GROUP_TOLERANCE = 0.1
export BRANCH_CORE_LATENCY := $(shell python3 $(TOP_FLOW_DIR)/view_latency.py --report $(BRANCH_ABSTRACT)/mrc_branch_slow.lib 2>/dev/null)
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.05

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/antennas.tcl
export BRANCH_DIODE_CELL = sg13g2_antennanp
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
