# Per-lane skew at the capture registers

source [file join [file dirname [info script]] checks_flat_load.tcl]
set corner $::env(CHECK_CORNER)
set limit $::env(LANE_SKEW_LIMIT)
set report [open $::env(REPORT_OUT) w]

foreach lane {0 1 2 3} {
  set clock lane_clk$lane
  set period [get_property [get_clocks $clock] period]
  set falling {}
  foreach pin [all_registers -fall_clock $clock -edge_triggered -clock_pins] {
    dict set falling [get_full_name [get_cells -of_objects $pin]] 1
  }

  # Find the two capture registers of each input
  set values {}
  foreach port [get_ports "lane_data${lane}\[*\] lane_frame$lane"] {
    set port_name [get_full_name $port]
    set data_late [get_property $port arrival_max_rise]
    set data_early [get_property $port arrival_min_rise]
    set captures 0
    set ends {}
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 100 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[get_property $pin lib_pin_name] eq "D" && [lsearch -exact $ends $pin] < 0} {
        lappend ends $pin
      }
    }
    foreach pin $ends {
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      set clock_pin [get_pins $cell_name/CLK]
      set offset [expr {[dict exists $falling $cell_name] ? $period / 2.0 : 0.0}]
      set edge [expr {[dict exists $falling $cell_name] ? "fall" : "rise"}]

      # Measure the data from the pad to D and the edge from the pad to CK
      set data_max [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) - $data_late}]
      set data_min [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall]) - $data_early}]
      set clock_max [expr {[get_property $clock_pin arrival_max_rise] - $offset}]
      set clock_min [expr {[get_property $clock_pin arrival_min_rise] - $offset}]
      lappend values [list $port_name $edge [expr {$data_max - $clock_max}] [expr {$data_min - $clock_min}] \
        $data_max $clock_max $data_min $clock_min $cell_name]
      incr captures
    }
    if {$captures != 2} {
      puts "lane_skew: $port_name reaches $captures capture registers, not 2"
      check_item capture/$port_name/$corner $captures 2 max "capture registers, expected exactly 2"
    }
  }

  # Judge the spread of the latest and of the earliest values
  puts $report "lane $lane, $corner corner: data minus clock (ns)"
  puts $report [format "  %-18s %-4s %8s %8s %8s %8s %8s %8s  %s" input edge latest earliest data_max clock_max data_min clock_min register]
  foreach value [lsort -index 0 $values] {
    puts $report [format "  %-18s %-4s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f  %s" {*}$value]
  }
  foreach {side index} {latest 2 earliest 3} {
    set sorted [lsort -real -index $index $values]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set spread [expr {[lindex $high $index] - [lindex $low $index]}]
    puts $report [format "  %s spread %.3f ns, from %s %s to %s %s" $side $spread \
      [lindex $low 0] [lindex $low 1] [lindex $high 0] [lindex $high 1]]
    check_item lane_skew_$side/lane$lane/$corner $spread $limit max "ns over [llength $values] values"
  }
}
close $report
puts "check-done"
