# Partition constraints with an option the timer does not take

source [file join [file dirname [info script]] .. .. .. constraints mrc_branch.sdc]

# Bound the lane-to-core crossings on their data path alone, as in the
# crossing section of the partition's constraints.
set_max_delay 5.0 -datapath_only -from [get_clocks lane_clk] -to [get_clocks core_clk]
