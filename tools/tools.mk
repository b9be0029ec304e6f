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

# Pictures and database conversion stay with OpenROAD, which can't read the
# router's databases: stages are handed over as DEF.
PICTURE_EXE ?= openroad

endif
