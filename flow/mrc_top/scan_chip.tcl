# Chip scan chains

namespace eval scan_chip {}

# Returns a pad cell's pin on the core side, found from its chip port
proc scan_chip::pad_pin {port pin} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_chip: no chip port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return [$inst findITerm $pin]
    }
  }
  error "scan_chip: no pad on port $port"
}

proc scan_chip::partition {index} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "mrc_branch" && [string match *u_branch$index [$inst getName]]} {
      return $inst
    }
  }
  error "scan_chip: no partition u_branch$index"
}

proc scan_chip::center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_chip::new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    error "scan_chip: net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

proc scan_chip::output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [scan_chip::new_net $name]
    $iterm connect $net
  }
  return $net
}

# Swap the top's flops for their scan twins
# The rebuilt cell keeps name, place, region group and nets. Its enable hangs on the core side of
# the scan_en pad, because the chip port itself is the pad's outside pin.
proc scan_chip::replace {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set map {}
  foreach {plain scan} $::env(SCAN_CELL_MAP) {
    set master [$db findMaster $scan]
    if {$master eq "NULL"} {
      error "scan_chip: no master $scan"
    }
    dict set map $plain $master
  }
  set enable_net [[scan_chip::pad_pin $::env(SCAN_ENABLE_PORT) p2c] getNet]

  set swapped 0
  set skipped {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $map $name]} {
      if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        dict incr skipped $name
      }
      continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set inst_name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block [dict get $map $name] $inst_name]
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus $status
    if {$group ne "NULL"} {
      $group addInst $new
    }
    dict for {pin net} $connections {
      [$new findITerm $pin] connect $net
    }
    [$new findITerm SCE] connect $enable_net
    incr swapped
  }
  puts "scan_chip: $swapped flops swapped for scan flops"
  dict for {name count} $skipped {
    puts "scan_chip: $count instances of $name have no scan twin"
  }
}

# Returns 1 where a flop's data comes from a tie cell, through buffers: the first stage of a
# reset synchronizer
proc scan_chip::first_stage {inst} {
  set iterm [$inst findITerm D]
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match *tie* [$master getName]]} {
      return 1
    }
    set cells [get_lib_cells -quiet */[$master getName]]
    if {![llength $cells] || ![get_property [lindex $cells 0] is_buffer]} {
      return 0
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return 0
}

# Returns the name of the cell that drives an input pin, through buffers and inverters
proc scan_chip::source_inst {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set cells [get_lib_cells -quiet */[[$driver getMaster] getName]]
    if {![llength $cells] || !([get_property [lindex $cells 0] is_buffer] || [get_property [lindex $cells 0] is_inverter])} {
      return [$driver getName]
    }
    set iterm [$driver findITerm A]
  }
  return ""
}

# Orders flops by nearest neighbour from a start point
proc scan_chip::order {flops x y} {
  set left {}
  foreach inst $flops {
    lappend left [list $inst {*}[scan_chip::center $inst]]
  }
  set chain {}
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend chain $inst
    set left [lreplace $left $best $best]
  }
  return $chain
}

# Hangs a chain's end on its output pad, in place of the tie cell that held it low
proc scan_chip::to_pad {port net} {
  set iterm [scan_chip::pad_pin $port c2p]
  set tied [$iterm getNet]
  if {$tied ne "NULL"} {
    $iterm disconnect
    set loads 0
    set driver NULL
    foreach other [$tied getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      } else {
        incr loads
      }
    }
    if {!$loads && $driver ne "NULL" && [string match *tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tied
    }
  }
  $iterm connect $net
}

# Stitch the chains
# Chain N is partition N's lane chain. Chain 4+N starts with a segment of the top's flops
# nearest partition N, then a lockup latch, then the partition's core chain.
proc scan_chip::stitch {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set die [$block getDieArea]
  set center_x [expr {([$die xMin] + [$die xMax]) / 2}]

  # sort the top's scan flops into west and east
  set sides {west {} east {}}
  foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    set data [$inst findITerm SCD]
    if {$enable eq "NULL" || $data eq "NULL"} {
      continue
    }
    if {[$data getNet] ne "NULL"} {
      error "scan_chip: [$inst getName] is stitched already"
    }
    lassign [scan_chip::center $inst] x y
    dict lappend sides [expr {$x < $center_x ? "west" : "east"}] [list $inst $y]
  }

  # split each side into a north and a south segment of equal length
  set segments {}
  foreach {side north south} {west 0 1 east 2 3} {
    set flops [lsort -integer -decreasing -index 1 [dict get $sides $side]]
    set half [expr {([llength $flops] + 1) / 2}]
    dict set segments $north [lmap item [lrange $flops 0 [expr {$half - 1}]] { lindex $item 0 }]
    dict set segments $south [lmap item [lrange $flops $half end] { lindex $item 0 }]
  }

  foreach index {0 1 2 3} {
    set branch [scan_chip::partition $index]
    set chain [expr {4 + $index}]

    # lane chain
    set lane_pad [[scan_chip::pad_pin "scan_in\[$index\]" p2c] getInst]
    if {[scan_chip::source_inst [$branch findITerm scan_in_lane]] ne [$lane_pad getName]} {
      error "scan_chip: scan_in\[$index\] does not reach [$branch getName]/scan_in_lane, which [scan_chip::source_inst [$branch findITerm scan_in_lane]] drives"
    }
    scan_chip::to_pad "scan_out\[$index\]" [scan_chip::output_net [$branch findITerm scan_out_lane] scan_lane${index}_out]
    puts "scan_chip: chain $index is [$branch getName]'s lane chain"

    # top segment, from the scan input pad toward the partition
    set input [scan_chip::pad_pin "scan_in\[$chain\]" p2c]
    set previous [$input getNet]
    [$branch findITerm scan_in_core] disconnect
    set flops [dict get $segments $index]
    if {![llength $flops]} {
      error "scan_chip: chain $chain has no top flops"
    }
    set flops [scan_chip::order $flops {*}[scan_chip::center $input]]

    # keep a first synchronizer stage off the segment's end, which feeds the latch
    set last [expr {[llength $flops] - 1}]
    for {set safe $last} {$safe >= 0} {incr safe -1} {
      if {![scan_chip::first_stage [lindex $flops $safe]]} {
        break
      }
    }
    if {$safe < 0} {
      error "scan_chip: chain $chain holds only first synchronizer stages"
    }
    if {$safe != $last} {
      set moved [lindex $flops $safe]
      set flops [concat [lreplace $flops $safe $safe] [list $moved]]
    }

    set count 0
    foreach inst $flops {
      [$inst findITerm SCD] connect $previous
      set previous [scan_chip::output_net [$inst findITerm Q] scan_chain${chain}_$count]
      incr count
    }

    # lockup latch beside the partition's scan input, open while the segment's clock is low
    set pin [$branch findITerm scan_in_core]
    lassign [scan_chip::center $pin] pin_x pin_y
    set box [$branch getBBox]
    set step [expr {10 * [$block getDbUnitsPerMicron]}]
    set place_y [expr {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax]) ? $pin_y - $step : $pin_y + $step}]
    set latch [odb::dbInst_create $block [$db findMaster $::env(SCAN_LOCKUP_CELL)] scan_chain${chain}_lockup]
    set tie [odb::dbInst_create $block [$db findMaster [lindex $::env(SCAN_LOCKUP_TIE) 0]] scan_chain${chain}_lockup_tie]
    set tie_net [scan_chip::new_net scan_chain${chain}_lockup_reset]
    set latch_net [scan_chip::new_net scan_chain${chain}_lockup_q]
    [$tie findITerm [lindex $::env(SCAN_LOCKUP_TIE) 1]] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm D] connect $previous
    [$latch findITerm GATE_N] connect [[[lindex $flops end] findITerm CLK] getNet]
    [$latch findITerm Q] connect $latch_net
    $pin connect $latch_net
    foreach inst [list $latch $tie] {
      $inst setLocation $pin_x $place_y
      $inst setPlacementStatus PLACED
    }

    scan_chip::to_pad "scan_out\[$chain\]" [scan_chip::output_net [$branch findITerm scan_out_core] scan_core${index}_out]
    puts "scan_chip: chain $chain holds $count top flops, a lockup latch and [$branch getName]'s core chain"
  }
}
