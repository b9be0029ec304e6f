# Timing repair after the clock tree

# reread the constraints so port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
repair_timing_helper
detailed_placement
