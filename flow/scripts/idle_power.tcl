# Idle and full-load power of the standard cells

source [file join [file dirname [info script]] checks_flat_load.tcl]
set corner $::env(CHECK_CORNER)
set report [open $::env(REPORT_OUT) w]

# Give every pin the activity of its net in a gate-level SAIF file
# read_saif matches the file's nets to ports alone, so the nets inside the
# chip and the partitions are found here and passed to all pins on them.
# Densities are per ns, the time unit of the kit's Liberty.
proc read_net_activity {path scope} {
  read_saif -scope [join $scope /] $path
  set stream [open $path]
  set levels {}
  set scale_ns 0.0
  set duration 0
  set nets 0
  set unknown 0
  set missing {}
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    } elseif {$line eq ")"} {
      set levels [lrange $levels 0 end-1]
    } elseif {$line in {(SAIFILE (NET (PORT}} {
      lappend levels {}
    } elseif {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
      lappend levels [string map {\\ {}} $name]
    } elseif {[regexp {^\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)$} $line -> count unit]} {
      set scale_ns [expr {$count * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
    } elseif {[regexp {^\(DURATION\s+(\d+)\)$} $line -> duration]} {
    } elseif {[regexp {^\((SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)\s.*\)$} $line]} {
    } elseif {[regexp {^\((\S+)\s+\(T0 (\d+)\)\s+\(T1 (\d+)\)\s+\(TX (\d+)\)\s+\(TC (\d+)\)\)$} $line -> name low high x toggles]} {
      if {$duration == 0 || $scale_ns == 0.0} {
        error "idle_power: $path gives a net before its time scale and duration"
      }
      set inside [lsearch -all -inline -not -exact $levels {}]
      if {[join [lrange $inside 0 [llength $scope]-1] /] ne [join $scope /]} {
        error "idle_power: $path has a net outside $scope: $line"
      }
      set net [join [concat [lrange $inside [llength $scope] end] [list [string map {\\ {}} $name]]] /]
      set object [get_nets -quiet [string map {[ \\[ ] \\]} $net]]
      incr nets
      if {$x > 0} {
        incr unknown
      }
      if {$object eq ""} {
        lappend missing $net
        continue
      }
      set pins [get_pins -quiet -of_objects $object]
      if {$pins ne ""} {
        set_power_activity -pins $pins -density [expr {$toggles / ($duration * $scale_ns)}] \
          -duty [expr {double($high) / $duration}]
      }
    } else {
      error "idle_power: unparsed line in $path: $line"
    }
  }
  close $stream
  if {$missing ne ""} {
    error "idle_power: [llength $missing] nets of $path are not in the netlist, first [lindex $missing 0]"
  }
  if {$nets == 0} {
    error "idle_power: $path names no net"
  }
  return [list $nets [expr {$duration * $scale_ns}] $unknown]
}

# Count the pins that no activity reached
proc unannotated_pins {} {
  sta::redirect_string_begin
  report_activity_annotation
  set text [sta::redirect_string_end]
  if {![regexp -line {^unannotated\s+(\d+)$} $text -> count]} {
    error "idle_power: the annotation report has no unannotated count"
  }
  return $count
}

# Report the power of each activity window
# Pads and SRAMs are left out, so only the sequential, combinational and
# clock groups count. Both dumps name the same signals, so the second one
# overwrites every activity that the first one set. A gate-level dump must
# reach every pin, because nothing is propagated from it.
set cell_groups {Sequential Combinational Clock}
foreach window {idle load} dump [list $::env(IDLE_ACTIVITY) $::env(LOAD_ACTIVITY)] {
  if {[file extension $dump] eq ".saif"} {
    lassign [read_net_activity $dump {mrc_tb dut}] nets window_ns unknown
    set unannotated [unannotated_pins]
    puts "idle_power: $window window from [file tail $dump], $nets nets over [format %.1f $window_ns] ns,\
      $unknown of them unknown for a time, $unannotated pins unannotated"
    if {$unannotated != 0} {
      error "idle_power: $unannotated pins have no simulated activity in the $window window"
    }
    set source [format "gate-level activity, %d nets over %.1f ns, %d unknown for a time" $nets $window_ns $unknown]
    set window_nets($window) $nets
  } else {
    read_vcd -nets -scope dut $dump
    set source "RTL activity, propagated"
  }
  sta::redirect_string_begin
  report_power -digits 5
  set text [sta::redirect_string_end]
  set cells 0.0
  set groups 0
  puts $report "$window window, $corner corner ([file tail $dump], $source)"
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
if {[array size window_nets] == 1 || ([array size window_nets] == 2 && $window_nets(idle) != $window_nets(load))} {
  error "idle_power: the two windows do not name the same nets"
}
set ratio [expr {100.0 * $cell_power(idle) / $cell_power(load)}]
puts $report [format "idle over load %.2f%%" $ratio]
close $report
check_item idle_power/$corner $ratio $::env(IDLE_POWER_LIMIT) max \
  [format "%% (idle %.3f mW, load %.3f mW)" [expr {$cell_power(idle) * 1e3}] [expr {$cell_power(load) * 1e3}]]
puts "check-done"
