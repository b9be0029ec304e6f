# After the first global placement

# Stitch the chains by placement
source $::env(TOP_FLOW_DIR)/scan_chip.tcl
scan_chip::stitch

# Connect the supplies of the latches and ties that stitching added
global_connect
