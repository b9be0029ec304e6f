# Partition constraints with an exception that has no written reason

source [file join [file dirname [info script]] .. .. .. constraints mrc_branch.sdc]

set_false_path -hold -from [get_ports cfg_wr]
