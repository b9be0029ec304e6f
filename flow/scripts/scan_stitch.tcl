# Scan chain stitching by placement

# Joins the scan flops into the chains of SCAN_CHAINS, given as groups of
# four words: clock port, scan input port, scan output port and a name. A flop
# belongs to the chain of the clock port that its clock pin traces back to,
# through buffers, inverters, delay cells and clock gates. Flops clocked
# through an odd number of inverters lead their chain, so that a half-cycle
# path hands over to the rising-edge flops. The rest follow in bands of
# SCAN_BAND_UM from south to north, alternating in x. A scan output that the
# RTL ties is taken from its tie cell and joined to the chain's last flop.
#
# A chain that starts on the falling edge gets a lockup latch of
# SCAN_LOCKUP_CELL, open while the clock is low and with its reset tied off by
# SCAN_LOCKUP_TIE, between its scan input and the first flop. The tester then
# has a whole cycle to the rising edge, where it would else have half of one
# to the falling edge.

namespace eval scan {}

proc scan::signal_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  foreach iterm $inputs {
    if {[[$iterm getMTerm] getName] in {CLK A}} {
      return $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

proc scan::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan::is_inverter {master} {
  set cells [get_lib_cells -quiet */[$master getName]]
  if {![llength $cells]} {
    return 0
  }
  return [get_property [lindex $cells 0] is_inverter]
}

# Returns {port inversions} for the clock pin, or {} where it ends elsewhere
proc scan::clock_source {iterm} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [scan::driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[scan::is_inverter [$inst getMaster]]} {
      incr inversions
    }
    set iterm [scan::signal_input $inst]
    if {$iterm eq "NULL"} {
      return {}
    }
  }
  return {}
}

# Returns the register instance or tie cell that drives the pin, through buffers
proc scan::data_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    if {[llength [$net getBTerms]]} {
      return NULL
    }
    set driver [scan::driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [string match *tie* [$master getName]]} {
      return $inst
    }
    set cells [get_lib_cells -quiet */[$master getName]]
    if {![llength $cells] || !([get_property [lindex $cells 0] is_buffer] || [get_property [lindex $cells 0] is_inverter])} {
      return NULL
    }
    set iterm [scan::signal_input $inst]
    if {$iterm eq "NULL"} {
      return NULL
    }
  }
  return NULL
}

proc scan::center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders instances in bands from south to north, alternating in x
proc scan::order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [scan::center $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
  lmap item $sorted { lindex $item 3 }
}

proc scan::net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Puts a lockup latch, with its reset tied off, in front of the first flop
proc scan::lockup {block name data_net clock_net first} {
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster $::env(SCAN_LOCKUP_CELL)] "scan_${name}_lockup"]
  set tie [odb::dbInst_create $block [$db findMaster [lindex $::env(SCAN_LOCKUP_TIE) 0]] "scan_${name}_lockup_tie"]
  set tie_net [odb::dbNet_create $block "scan_${name}_lockup_reset"]
  set out_net [odb::dbNet_create $block "scan_${name}_lockup_q"]
  [$tie findITerm [lindex $::env(SCAN_LOCKUP_TIE) 1]] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm Q] connect $out_net
  foreach inst [list $latch $tie] {
    $inst setLocation {*}[$first getLocation]
    $inst setPlacementStatus PLACED
  }
  return $out_net
}

proc scan::stitch {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {int($::env(SCAN_BAND_UM) * $dbu)}]

  # Sort the scan flops by clock
  set chain_of {}
  foreach {clock_port in_port out_port name} $::env(SCAN_CHAINS) {
    dict set chain_of $clock_port $name
  }
  set members {}
  set lost 0
  foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    set data [$inst findITerm SCD]
    if {$enable eq "NULL" || $data eq "NULL" || [$inst getMaster] eq "NULL"} {
      continue
    }
    if {[$data getNet] ne "NULL"} {
      error "scan_stitch: [$inst getName] is stitched already"
    }
    set source [scan::clock_source [$inst findITerm CLK]]
    if {![llength $source] || ![dict exists $chain_of [lindex $source 0]]} {
      puts "scan_stitch: [$inst getName] has no chain clock"
      incr lost
      continue
    }
    lassign $source port inversions
    dict set clock_port_of $inst $port
    dict lappend members [dict get $chain_of $port] [list $inst [expr {$inversions % 2}]]
  }
  if {$lost} {
    error "scan_stitch: $lost scan flops trace to no chain clock"
  }

  # Mark first synchronizer stages, whose data comes from the other clock or a tie
  set first_stages {}
  dict for {inst port} $clock_port_of {
    set source [scan::data_source [$inst findITerm D]]
    if {$source eq "NULL"} {
      continue
    }
    if {[string match *tie* [[$source getMaster] getName]]} {
      dict set first_stages $inst 1
    } elseif {[dict exists $clock_port_of $source] && [dict get $clock_port_of $source] ne $port} {
      dict set first_stages $inst 1
    }
  }
  puts "scan_stitch: [dict size $first_stages] first synchronizer stages"

  foreach {clock_port in_port out_port name} $::env(SCAN_CHAINS) {
    if {![dict exists $members $name]} {
      error "scan_stitch: chain $name has no flops"
    }

    # Order the chain
    set falling {}
    set rising {}
    foreach item [dict get $members $name] {
      lassign $item inst inverted
      if {$inverted} {
        lappend falling $inst
      } else {
        lappend rising $inst
      }
    }
    set chain [concat [scan::order $falling $band] [scan::order $rising $band]]

    # Keep a first synchronizer stage off the end
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![dict exists $first_stages [lindex $chain $index]]} {
        break
      }
    }
    if {$index < 0} {
      error "scan_stitch: chain $name holds only first synchronizer stages"
    }
    if {$index != $last} {
      set safe [lindex $chain $index]
      set chain [lreplace $chain $index $index]
      lappend chain $safe
    }

    # Join scan input, flops and scan output
    set input [$block findBTerm $in_port]
    set output [$block findBTerm $out_port]
    if {$input eq "NULL" || $output eq "NULL"} {
      error "scan_stitch: chain $name lacks port $in_port or $out_port"
    }
    set previous [$input getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block $in_port]
      $input connect $previous
    }
    if {[llength $falling]} {
      set previous [scan::lockup $block $name $previous [[$block findBTerm $clock_port] getNet] [lindex $chain 0]]
    }
    set count 0
    foreach inst $chain {
      [$inst findITerm SCD] connect $previous
      set previous [scan::net_of $block [$inst findITerm Q] "scan_${name}_$count"]
      incr count
    }

    # Free the scan output from its tie
    set tied [$output getNet]
    if {$tied ne "NULL"} {
      $output disconnect
      set driver [scan::driver $tied]
      if {$driver ne "NULL" && [llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
        set tie [$driver getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
      }
    }
    $output connect $previous
    puts "scan_stitch: chain $name from $in_port to $out_port holds $count flops, [llength $falling] on the falling edge"
  }
}

scan::stitch
