# Before the floorplan

# Keep the wrapped cells
source $::env(FLOW_SCRIPTS_DIR)/keep_cells.tcl

# Size the outline
source $::env(BRANCH_FLOW_DIR)/outline.tcl
