# Pad ring

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# build the pad rows
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

# look up pads by the port they drive, and supply pads by kind
proc signal_pad {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no chip port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no pad on port $port"
}

# Supply pads carry their edge in the instance name (u_pad_vdd_west0 and so on).
set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
set ::supply_pool {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  dict for {kind master} $supply_masters {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp {_(north|south|east|west)[0-9]+} [$inst getName] -> edge]} {
      error "supply pad [$inst getName] names no edge"
    }
    dict lappend ::supply_pool $kind,$edge $inst
  }
}

proc supply_pad {kind edge} {
  set key $kind,$edge
  if {![dict exists $::supply_pool $key] || ![llength [dict get $::supply_pool $key]]} {
    error "the netlist has too few $kind pads on the $edge edge"
  }
  # west and east edges are walked south to north, against the numbering
  set pads [dict get $::supply_pool $key]
  if {$edge in {west east}} {
    set pads [lreverse $pads]
  }
  set pad [lindex $pads 0]
  dict set ::supply_pool $key [lsearch -all -inline -not -exact [dict get $::supply_pool $key] $pad]
  return $pad
}

# Place one edge. Each group is a list of pads that abut. A group whose first word is an anchor
# {@ pad coordinate} puts that pad's centre at the coordinate along the edge; the free groups
# between anchors are spread with equal gaps, which the I/O fillers close later.
proc place_edge {row edge first last groups} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set placed {}
  set pending {}
  set start $first
  foreach group [concat $groups [list [list @ {} $last]]] {
    set anchor {}
    if {[lindex $group 0] eq "@"} {
      set anchor [lrange $group 1 2]
      set group [lrange $group 3 end]
    }
    set insts {}
    foreach name $group {
      if {$name in {VDD VSS IOVDD IOVSS}} {
        lappend insts [supply_pad $name $edge]
      } else {
        lappend insts [signal_pad $name]
      }
    }
    if {![llength $anchor]} {
      lappend pending $insts
      continue
    }

    # find where the anchored group starts
    set end [lindex $anchor 1]
    if {[lindex $anchor 0] ne ""} {
      set offset 0.0
      foreach inst $insts name $group {
        set size [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        if {$name eq [lindex $anchor 0]} {
          set end [expr {round([lindex $anchor 1] - $offset - $size / 2.0)}]
          break
        }
        set offset [expr {$offset + $size}]
      }
    }

    # spread the free groups before it
    set used 0.0
    foreach free $pending {
      foreach inst $free {
        set used [expr {$used + double([[$inst getMaster] getWidth]) / $dbu}]
      }
    }
    set gap [expr {($end - $start - $used) / ([llength $pending] + 1)}]
    if {$gap < 1.0} {
      error "pads do not fit on $row between $start and $end um"
    }
    set position $start
    foreach free $pending {
      set position [expr {$position + $gap}]
      foreach inst $free {
        lappend placed $inst [expr {round($position)}]
        set position [expr {$position + double([[$inst getMaster] getWidth]) / $dbu}]
      }
    }
    set pending {}

    # then the anchored group itself
    set position $end
    foreach inst $insts {
      lappend placed $inst $position
      set position [expr {$position + double([[$inst getMaster] getWidth]) / $dbu}]
    }
    set start $position
  }

  foreach {inst position} $placed {
    place_pad -row $row -location $position [$inst getName]
  }
}

# lane pins of the partitions decide where each lane's pads sit
proc lane_clock_center {index axis} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_branch$index [$inst getName]]} {
      set box [[$inst findITerm lane_clk] getBBox]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      if {$axis eq "y"} {
        return [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
      return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  error "no partition u_branch$index"
}

proc lane_group {lane order} {
  set data {}
  foreach bit $order {
    lappend data "lane_data${lane}\[$bit\]"
  }
  return $data
}

set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set ring_start [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) + $::env(IO_LENGTH)}]
set ring_end_x [expr {$die_width - $ring_start}]
set ring_end_y [expr {$die_height - $ring_start}]
set center_x [expr {$die_width / 2.0}]

# west edge, bottom to top: lane 1 (partition in MX), then lane 0
set lane1 [concat [list @ lane_clk1 [lane_clock_center 1 y] lane_frame1] \
  [lane_group 1 {11 10 9 8 7 6}] lane_clk1 [lane_group 1 {5 4 3 2 1 0}]]
set lane0 [concat [list @ lane_clk0 [lane_clock_center 0 y]] \
  [lane_group 0 {0 1 2 3 4 5}] lane_clk0 [lane_group 0 {6 7 8 9 10 11}] lane_frame0]
place_edge IO_WEST west $ring_start $ring_end_y [list \
  IOVDD VSS $lane1 VDD IOVSS IOVDD VSS $lane0 VDD IOVSS]

# east edge, bottom to top, mirroring the west: lane 3 (R180), then lane 2 (MY)
set lane3 [concat [list @ lane_clk3 [lane_clock_center 3 y] lane_frame3] \
  [lane_group 3 {11 10 9 8 7 6}] lane_clk3 [lane_group 3 {5 4 3 2 1 0}]]
set lane2 [concat [list @ lane_clk2 [lane_clock_center 2 y]] \
  [lane_group 2 {0 1 2 3 4 5}] lane_clk2 [lane_group 2 {6 7 8 9 10 11}] lane_frame2]
place_edge IO_EAST east $ring_start $ring_end_y [list \
  IOVDD VSS $lane3 VDD IOVSS IOVDD VSS $lane2 VDD IOVSS]

# north edge, left to right: the output link around out_clk at die centre
set link [list @ out_clk $center_x \
  {out_data[7]} {out_data[6]} {out_data[5]} {out_data[4]} out_clk out_valid \
  {out_data[3]} {out_data[2]} {out_data[1]} {out_data[0]}]
place_edge IO_NORTH north $ring_start $ring_end_x [list \
  VDD VSS IOVDD IOVSS $link IOVSS IOVDD VSS VDD]

# south edge, left to right: west chains, control pins with core_clk under the channel, east chains
set west_chains {{scan_in[1]} {scan_out[1]} {scan_in[5]} {scan_out[5]} {scan_in[0]} {scan_out[0]} {scan_in[4]} {scan_out[4]}}
set east_chains {{scan_in[6]} {scan_out[6]} {scan_in[2]} {scan_out[2]} {scan_in[7]} {scan_out[7]} {scan_in[3]} {scan_out[3]}}
set control {test_mode rst_n core_clk scan_en}
place_edge IO_SOUTH south $ring_start $ring_end_x [list \
  $west_chains IOVDD VSS $control VDD IOVSS $east_chains]

# every supply pad must have found a place
dict for {kind pads} $::supply_pool {
  if {[llength $pads]} {
    error "[llength $pads] $kind pads have no place in the ring"
  }
}

# corners, fillers and bond pads
place_corners sg13g2_Corner
place_io_fill -row IO_NORTH {*}$::env(IO_FILLER_CELLS)
place_io_fill -row IO_EAST {*}$::env(IO_FILLER_CELLS)
place_io_fill -row IO_SOUTH {*}$::env(IO_FILLER_CELLS)
place_io_fill -row IO_WEST {*}$::env(IO_FILLER_CELLS)
connect_by_abutment
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 -$::env(IO_BONDPAD_SIZE)] $pads
remove_io_rows

# Move the signal ports from TopMetal2 to TopMetal1 of their bond pads
# The bond pad joins every metal from Metal2 up, and signals stop at TopMetal1, which TopMetal2
# is left to the supplies. Each port is a small square at the pad's centre: a port as large as
# the pad is extracted as a plate over the pad's own lower metals, about 1.8 pF.
set port_layer [[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)]
set port_half [expr {round($::env(PORT_SIZE) * $dbu / 2)}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    odb::dbBox_create $moved $port_layer [expr {$x - $port_half}] [expr {$y - $port_half}] \
      [expr {$x + $port_half}] [expr {$y + $port_half}]
    $moved setPlacementStatus $status
  }
}
