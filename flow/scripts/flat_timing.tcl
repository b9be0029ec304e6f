# Flat timing of the chip with its partitions

source [file join [file dirname [info script]] checks_flat_load.tcl]
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

# Bound the partitions' clock crossings
# The chip's constraints leave these paths to the partition views, where each
# partition's own constraints bound them. Flat, they are the same paths, so the
# same bound of 5 ns without clock latency applies and their hold checks go.
foreach lane {0 1 2 3} {
  set_max_delay 5.0 -ignore_clock_latency -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
  set_max_delay 5.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
  set_false_path -hold -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
}

# Report the worst paths
set report $::env(REPORT_OUT)
file delete -force $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} >> $report
report_checks -path_delay min -fields {slew cap fanout} >> $report

# Judge setup and hold
foreach {side check} {max setup min hold} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  check_item $check/$mode/$corner $wns 0.0 min [format "tns %.3f ns" $tns]
}
puts "check-done"
