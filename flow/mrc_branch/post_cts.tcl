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

# Delay the lane tree's other branches to the capture registers
# The rising-edge capture registers sit behind the matched delay and the
# falling-edge ones behind the clock inverter, so at the slow corner both
# arrive about 0.6 ns after the lane's other registers. Every branch that
# leaves the path to the two capture cells gets buffers in front of it until
# its registers' mean arrival is within LANE_CLOCK_OFFSET of the rising-edge
# capture registers. This keeps the lane clock's skew within its limit.
proc clock_sinks {iterms} {
  set pins {}
  set pending $iterms
  while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential] && ![string match *slgcp* [$master getName]]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending {*}[lindex [net_ends [$output getNet]] 0]
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  expr {$sum / max(1, [llength $pins])}
}

set lane_net [[$block findBTerm $::env(LANE_CLOCK_PIN)] getNet]
set capture_cells {}
foreach pattern $::env(LANE_CAPTURE_CELLS) {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend capture_cells $inst
    }
  }
}
if {[llength $capture_cells] != [llength $::env(LANE_CAPTURE_CELLS)]} {
  error "post_cts: found [llength $capture_cells] lane capture clock cells"
}

# trace each capture cell back to the lane clock pin
set path_cells $capture_cells
set path_nets {}
foreach cell $capture_cells {
  set current $cell
  while {1} {
    set input NULL
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      error "post_cts: [$cell getName] is not on the lane clock"
    }
    if {$input ni $path_nets} {
      lappend path_nets $input
    }
    if {$input eq $lane_net} {
      break
    }
    set current [lindex [net_ends $input] 1]
    if {$current eq "NULL"} {
      error "post_cts: [$cell getName] is not on the lane clock"
    }
    lappend path_cells $current
  }
}

set rise_cell [lindex $capture_cells 0]
set rise_pins [clock_sinks [lindex [net_ends [[$rise_cell findITerm X] getNet]] 0]]
set lane_target [expr {[mean_arrival $rise_pins] - $::env(LANE_CLOCK_OFFSET)}]
puts [format "post_cts: %d rising-edge capture registers at %.3f ns" [llength $rise_pins] [expr {$lane_target + $::env(LANE_CLOCK_OFFSET)}]]

set group 0
foreach net $path_nets {
  set branch {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $path_cells} {
      lappend branch $iterm
    }
  }
  if {![llength $branch]} {
    continue
  }
  set sinks [clock_sinks $branch]
  set load_pins {}
  foreach iterm $branch {
    lappend load_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lassign [pin_center [lindex $branch 0]] x y

  # kept cells such as the write clock gate take a buffer in front only while released
  set kept {}
  foreach iterm $branch {
    if {[[$iterm getInst] isDoNotTouch]} {
      lappend kept [$iterm getInst]
      [$iterm getInst] setDoNotTouch 0
    }
  }
  set added 0
  while {1} {
    set mean [mean_arrival $sinks]
    if {$mean >= $lane_target || $added >= $::env(LANE_DELAY_LIMIT)} {
      break
    }
    insert_buffer -buffer_cell $::env(LANE_DELAY_CELL) -load_pins [get_pins $load_pins] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name lane_delay_buf_${group}_$added -net_name lane_delay_${group}_$added
    incr added
    estimate_parasitics -placement
  }
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  puts [format "post_cts: %d delay cells before %d loads of %s, %d registers at %.3f ns" \
    $added [llength $branch] [$net getName] [llength $sinks] $mean]
  incr group
}

# Repair setup and hold, then legalize
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
