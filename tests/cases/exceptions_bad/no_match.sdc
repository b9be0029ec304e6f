# Partition constraints with an exception on a held pin

source [file join [file dirname [info script]] .. .. .. constraints mrc_branch.sdc]

# Scan enable only changes while the tester holds the clocks, so its paths to
# the core registers need no setup check.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks core_clk]
