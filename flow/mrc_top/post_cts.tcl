# Timing repair after the clock tree

# reread the constraints so port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(TOP_FLOW_DIR)/clock_groups.tcl

# Delay each subtree at its root
# The partitions' registers are clocked at their pin plus the latency of their own tree, which
# their view gives. Each top subtree gets buffers in front of its root until its registers' mean
# arrival at the slow corner reaches the partitions' mean.
set target [clock_groups::branch_arrival]
puts [format "post_cts: partition registers at %.3f ns" $target]
set step [expr {$::env(CLOCK_GROUP_TOLERANCE) / 2.0}]
dict for {group root} $::clock_roots {
  set root_inst [[ord::get_db_block] findInst ${root}_buf]
  set location [[$root_inst findITerm A] getBBox]
  set x [expr {double([$location xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set y [expr {double([$location yMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set added 0
  while {1} {
    set mean [lindex [clock_groups::arrivals $root] 0]
    if {$mean >= $target - $step || $added >= $::env(CLOCK_DELAY_LIMIT)} {
      break
    }
    insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins [get_pins ${root}_buf/A] \
      -location [list $x $y] -buffer_name ${root}_delay_buf -net_name ${root}_delay
    incr added
    estimate_parasitics -placement
  }
  puts [format "post_cts: %d delay cells before %s, registers at %.3f ns" $added $root $mean]
}
clock_groups::report $target

# repair setup and hold, then legalize
repair_timing_helper
detailed_placement
