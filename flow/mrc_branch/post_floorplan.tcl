# After the floorplan

# Place the ports
source $::env(BRANCH_FLOW_DIR)/pins.tcl

# Swap the flops for scan flops
source $::env(FLOW_SCRIPTS_DIR)/scan_replace.tcl
