# After the first global placement

# Place the cells roughly
# The ports are fixed in the floorplan, so the flow skips its placement
# without ports. Run a plain one here, which only orders the scan chains.
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  global_placement -density $::env(PLACE_DENSITY)
}

# Stitch the scan chains
source $::env(FLOW_SCRIPTS_DIR)/scan_stitch.tcl

# Connect the supplies of the cells that stitching added
# The lockup latch and its tie cell are new instances, and the flow connects
# supplies again only at its final report.
global_connect
