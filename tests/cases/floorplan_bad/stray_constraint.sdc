# Partition constraints with an exception on a pin that does not exist
source [file join [file dirname [info script]] .. .. .. constraints mrc_branch.sdc]
set_false_path -to [get_pins u_nosuch/D]
