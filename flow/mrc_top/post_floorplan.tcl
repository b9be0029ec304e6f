# After the floorplan

# Swap the flops for scan flops
# This must come before the power grid, which stops the swap on this kit.
source $::env(TOP_FLOW_DIR)/scan_chip.tcl
scan_chip::replace
