# Clock insertion and skew through the hierarchy

source [file join [file dirname [info script]] checks_flat_load.tcl]
set corner $::env(CHECK_CORNER)
set report [open $::env(REPORT_OUT) w]

# Collect the insertion of every register clocked by each clock
# A register on the falling edge (behind the clock inverter) counts from the
# pad's falling edge. Macro clock pins are left out, since the limits are set
# for registers.
foreach {clock insertion_limit skew_limit} $::env(CLOCK_LIMITS) {
  set period [get_property [get_clocks $clock] period]
  set late {}
  set early {}
  foreach {edge offset} [list rise 0.0 fall [expr {$period / 2.0}]] {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {![string match sg13g2_* [get_property $cell ref_name]]} {
        continue
      }
      set name [get_full_name $pin]
      lappend late [list [expr {[get_property $pin arrival_max_rise] - $offset}] $name]
      lappend early [list [expr {[get_property $pin arrival_min_rise] - $offset}] $name]
    }
  }
  if {![llength $late]} {
    error "clock_insertion: no register on $clock"
  }
  set late [lsort -real -index 0 $late]
  set early [lsort -real -index 0 $early]
  lassign [lindex $late end] latest latest_pin
  lassign [lindex $late 0] late_least late_least_pin
  lassign [lindex $early 0] earliest earliest_pin
  lassign [lindex $early end] early_most early_most_pin

  # Take each side's spread, so the derates' early-late gap stays out of the skew
  set skew [expr {max($latest - $late_least, $early_most - $earliest)}]
  puts $report [format "%s: %d registers" $clock [llength $late]]
  puts $report [format "  latest  %7.3f ns  %s" $latest $latest_pin]
  puts $report [format "  least late %7.3f ns  %s" $late_least $late_least_pin]
  puts $report [format "  earliest %7.3f ns  %s" $earliest $earliest_pin]
  puts $report [format "  most early %7.3f ns  %s" $early_most $early_most_pin]
  puts $report [format "  skew %7.3f ns" $skew]
  check_item insertion/$clock/$corner $latest $insertion_limit max "ns, $latest_pin"
  check_item skew/$clock/$corner $skew $skew_limit max "ns, [llength $late] registers"
}
close $report
puts "check-done"
