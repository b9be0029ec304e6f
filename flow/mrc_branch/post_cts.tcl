# After the clock tree

set block [ord::get_db_block]

# Returns the nets below a clock net, through the tree's buffers and inverters
proc clock_subtree {net} {
  set found [list $net]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cells [get_lib_cells -quiet */[[$inst getMaster] getName]]
      if {![llength $cells] || !([get_property [lindex $cells 0] is_buffer] || [get_property [lindex $cells 0] is_inverter])} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [$output getNet]
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# Returns the centre of an instance pin
proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Returns the loads, the driver and the driver's input net of a net
proc net_ends {net} {
  set loads {}
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  set input NULL
  if {$driver ne "NULL"} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
  }
  list $loads $driver $input
}

# Give each SRAM clock pin a buffer of its own beside a register leaf
# The nearest leaf of its old clock whose parent net has room under the
# fanout limit of 8 gets a twin buffer on that parent, placed at the pin. The
# SRAM is then clocked with the registers around its pins, not on a tree of
# its own.
set dbu [$block getDbUnitsPerMicron]
foreach item $::sram_clock_pins {
  lassign $item inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    error "post_cts: clock net $net_name is gone"
  }
  lassign [pin_center $iterm] x y
  set leaves {}
  foreach net [clock_subtree $root] {
    lassign [net_ends $net] loads driver input
    if {$driver eq "NULL" || $input eq "NULL"} {
      continue
    }
    set registers 0
    foreach load $loads {
      if {[[[$load getInst] getMaster] isSequential]} {
        incr registers
      }
    }
    if {!$registers || [llength [lindex [net_ends $input] 0]] >= 8} {
      continue
    }
    set box [$driver getBBox]
    lappend leaves [list [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $driver $input]
  }
  if {![llength $leaves]} {
    error "post_cts: no leaf of $net_name has room above it for $inst_name/$pin"
  }
  lassign [lindex [lsort -integer -index 0 $leaves] 0] distance driver input
  set name [string map {. _} "${inst_name}_${pin}"]
  set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_$name]
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  foreach buffer_pin [$buffer getITerms] {
    if {[$buffer_pin isInputSignal]} {
      $buffer_pin connect $input
    } elseif {[$buffer_pin isOutputSignal]} {
      $buffer_pin connect $output
    }
  }
  $iterm connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "post_cts: %s/%s on a twin of %s, %.1f um away" $inst_name $pin [$driver getName] \
    [expr {double($distance) / $dbu}]]
}

# Read the constraints against the built tree
# Port delays then count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(BRANCH_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 3

# Repair setup and hold, then legalize
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
