# Core clock arrivals by subtree

namespace eval clock_groups {}

# Returns the clock pins of the registers and latches below a net, through buffers,
# inverters and clock gates
proc clock_groups::sinks {net_name} {
  set block [ord::get_db_block]
  set pending [list [$block findNet $net_name]]
  set pins {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} continue
      if {[string match *slgcp* [$master getName]]} {
        if {$pin eq "CLK"} {
          lappend pending [[$inst findITerm GCLK] getNet]
        }
        continue
      }
      if {[$master isSequential]} {
        if {$pin in {CLK GATE GATE_N}} {
          lappend pins "[$inst getName]/$pin"
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $pins
}

proc clock_groups::arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Returns {mean min max count} of the late arrival at the slowest corner
proc clock_groups::arrivals {net_name} {
  set values {}
  foreach pin [clock_groups::sinks $net_name] {
    set value [clock_groups::arrival $pin]
    if {[string is double -strict $value]} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return {0 0 0 0}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]
}

# Mean arrival at the partitions' registers: their clock pin plus their view's own latency
proc clock_groups::branch_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */core_clk -filter "direction == input"] {
    set inst [get_property $pin instance]
    if {[get_property [get_property $inst liberty_cell] name] ne "mrc_branch"} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise] + $::env(BRANCH_CORE_LATENCY)}]
    incr count
  }
  if {!$count} {
    error "clock_groups: no partition clock pin"
  }
  expr {$sum / $count}
}

proc clock_groups::report {target} {
  puts [format "%-8s %6s %8s %8s %8s" group regs mean min max]
  set low $target
  set high $target
  dict for {group root} $::clock_roots {
    lassign [clock_groups::arrivals $root] mean min max count
    puts [format "%-8s %6d %8.3f %8.3f %8.3f" $group $count $mean $min $max]
    set low [expr {min($low, $min)}]
    set high [expr {max($high, $max)}]
  }
  puts [format "%-8s %6s %8.3f" partition - $target]
  puts [format "core_clk spread at the slow corner %.3f ns" [expr {$high - $low}]]
}
