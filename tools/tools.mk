# Tools of the flow

ifndef TOOLS_MK_INCLUDED
TOOLS_MK_INCLUDED := 1

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Synthesis
SYNTH_EXE ?= /usr/local/bin/gatesyn
SYNTH_THREADS ?= 4
# Run the synthesis script; the caller exports its settings
SYNTH_RUN = $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl

# Place and route
PNR_EXE ?= /usr/local/bin/laypnr
PNR_VARS = OPENROAD_EXE=$(PNR_EXE)
# Options of laypnr's tree builder for a flow's CTS_ARGS, given a skew limit
# in ns. Without -max_skew it spends skew on timing.
pnr_cts_vars = PNR_CTS_ARGS="-max_skew $(1)"

# Simulation
SIM_EXE ?= /usr/local/bin/poppy
# Compile and run a testbench in four states; the caller adds files, top and plusargs
SIM_RUN = $(SIM_EXE) sim -nospecify
# Run to the end of a window and write one scope's activity in it as SAIF. The
# caller adds the file, the scope and the window in ps, then files, top and plusargs.
SIM_ACTIVITY_RUN = $(TOOLS_DIR)/sim_activity.sh $(SIM_EXE)

# Simulation with back-annotated delays
# SDF of a routed level at one corner; the caller exports LIB_FILES, DB_IN, SPEF_IN, SDC_FILE,
# SIGNOFF_MODE and SDF_OUT
SDF_WRITE = $(PNR_EXE) -exit $(TOOLS_DIR)/write_sdf.tcl
# Compile and run a testbench with specify blocks, SDF and timing checks; the caller adds the SDF
# arguments, the report, the files, the top and plusargs. A partition's instance is simulated from
# its own netlist and SDF, so no module is timed at its pins, and its SDF's wires from its ports act.
SIM_TIMED_RUN = $(SIM_EXE) sim -sdf_port_wires -sdf_macro none --threads 4
# One SDF: $(1) min or max, $(2) the instance's scope, $(3) the file
sim_sdf = -sdf $(1):$(2)=$(3)
# Where a timed run writes the timing checks that fired
sim_tchk_report = -tchk_report $(1)
# The violations of a timed run as the project's table: $(1) run output, $(2) report, $(3) table
sim_tchk_table = python3 $(TOOLS_DIR)/sim_timing_checks.py --log $(1) --report $(2) --out $(3)

# Pictures and database conversion stay with OpenROAD, which can't read the
# router's databases: stages are handed over as DEF.
PICTURE_EXE ?= openroad

endif
