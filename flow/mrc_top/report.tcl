# Placed chip timing report

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# load the placed chip at both corners
define_corners slow fast
foreach corner {slow fast} {
  set libs [glob $platform/lib/sg13g2_stdcell_${corner}_1p*V_*.lib]
  lappend libs {*}[glob $platform/lib/sg13g2_io_${corner}_1p*V_3p*V_*.lib]
  lappend libs {*}[glob -nocomplain $::env(BRANCH_ABSTRACT)/mrc_branch_${corner}.lib]
  foreach lib [lsort $libs] {
    if {[string match *1p65V* $lib] || [string match *1p35V* $lib]} continue
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DB_IN)
read_sdc $::env(SDC_IN)
source $platform/setRC.tcl
estimate_parasitics -placement

# summary by corner
set report $::env(REPORT_OUT)
file delete -force $report
foreach side {max min} {
  report_worst_slack -$side -digits 3 >> $report
  report_tns -$side -digits 3 >> $report
}

# worst paths
report_checks -corner slow -path_delay max -group_path_count 5 -format end >> $report
report_checks -corner slow -path_delay max -group_path_count 1 -fields {fanout cap slew} >> $report
report_checks -corner fast -path_delay min -group_path_count 5 -format end >> $report
report_checks -corner fast -path_delay min -group_path_count 1 >> $report
check_setup -verbose >> $report
