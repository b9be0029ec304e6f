# Chip timing report

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]

# load the chip at both corners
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

# parasitics of the stage; clocks are propagated once the trees exist
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  set_propagated_clock [all_clocks]
  read_guides $::env(GUIDES_IN)
  estimate_parasitics -global_routing
} else {
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $parasitics
  }
}
if {[info exists ::env(PROPAGATED)]} {
  set_propagated_clock [all_clocks]
}

# summary by corner and clock
set report $::env(REPORT_OUT)
file delete -force $report
foreach side {max min} {
  report_worst_slack -$side -digits 3 >> $report
  report_tns -$side -digits 3 >> $report
}
set handle [open $report a]
foreach corner {slow fast} {
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    foreach side {max min} {
      set ends [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 -to [get_clocks $name]]
      if {[llength $ends]} {
        puts $handle [format "clock %-10s %s %s %8.3f" $name $corner $side [get_property [lindex $ends 0] slack]]
      }
    }
  }
}
close $handle

# clock latency and the forwarded clock's window
report_clock_latency -digits 3 >> $report
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -to [get_ports {out_data[*] out_valid}] -format full_clock_expanded -digits 3 >> $report
  report_checks -corner $corner -path_delay min -to [get_ports {out_data[*] out_valid}] -format full_clock_expanded -digits 3 >> $report
}

# worst paths
report_checks -corner slow -path_delay max -group_path_count 5 -format end >> $report
report_checks -corner slow -path_delay max -group_path_count 1 -fields {fanout cap slew} >> $report
report_checks -corner fast -path_delay min -group_path_count 5 -format end >> $report
report_checks -corner fast -path_delay min -group_path_count 1 >> $report
check_setup -verbose >> $report
