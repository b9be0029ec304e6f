# Idle and full-load power of the standard cells

source [file join [file dirname [info script]] checks_flat_load.tcl]
set corner $::env(CHECK_CORNER)
set report [open $::env(REPORT_OUT) w]

# Report the power of each activity window
# Pads and SRAMs are left out, so only the sequential, combinational and
# clock groups count. Both dumps name the same signals, so the second one
# overwrites every activity that the first one set.
set cell_groups {Sequential Combinational Clock}
foreach window {idle load} dump [list $::env(IDLE_VCD) $::env(LOAD_VCD)] {
  read_vcd -nets -scope dut $dump
  sta::redirect_string_begin
  report_power -digits 5
  set text [sta::redirect_string_end]
  set cells 0.0
  set groups 0
  puts $report "$window window, $corner corner ([file tail $dump])"
  foreach line [split $text "\n"] {
    if {[regexp {^(\w+)\s+\S+\s+\S+\s+\S+\s+(\S+)\s+\S+%} $line -> group total]} {
      puts $report [format "  %-14s %10.4f mW" $group [expr {$total * 1e3}]]
      if {$group in $cell_groups} {
        set cells [expr {$cells + $total}]
        incr groups
      }
    }
  }
  if {$groups != [llength $cell_groups]} {
    error "idle_power: the power report lacks a group of $cell_groups"
  }
  puts $report [format "  %-14s %10.4f mW" "standard cells" [expr {$cells * 1e3}]]
  set cell_power($window) $cells
}

# Judge idle against full load
set ratio [expr {100.0 * $cell_power(idle) / $cell_power(load)}]
puts $report [format "idle over load %.2f%%" $ratio]
close $report
check_item idle_power/$corner $ratio $::env(IDLE_POWER_LIMIT) max \
  [format "%% (idle %.3f mW, load %.3f mW)" [expr {$cell_power(idle) * 1e3}] [expr {$cell_power(load) * 1e3}]]
puts "check-done"
