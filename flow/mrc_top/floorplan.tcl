# Chip floorplan

source $::env(TOP_FLOW_DIR)/partitions.tcl
source $::env(TOP_FLOW_DIR)/pad_ring.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2}]

# Keep groups of the top's registers where the data flow wants them. Synthesis keeps only the
# registers' names, so the regions hold registers and their logic follows them. Other cells stay
# out of a region, so a region is sized to its own cells.
proc region_members {patterns} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        break
      }
    }
  }
  if {![llength $members]} {
    error "no instance matches $patterns"
  }
  return $members
}

proc guide_region {name box members} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "Region $name holds [llength $members] instances"
}

# combiner, slicer and decision register at die centre, at half density
set members [region_members $::env(TOP_CENTER_CELLS)]
set area 0
foreach inst $members {
  set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
}
set half_height [expr {min(round(sqrt($area / 0.5) / 2), round(($::env(CENTER_BAND) / 2.0 - 10) * $dbu))}]
set half_width [expr {max(round($area / 0.5 / $half_height / 4), $half_height)}]
guide_region center [list [expr {$center_x - $half_width}] [expr {$center_y - $half_height}] \
  [expr {$center_x + $half_width}] [expr {$center_y + $half_height}]] $members

# output registers and out_clk divider under the north pads
set strip [expr {round($::env(EDGE_STRIP) * $dbu)}]
set half_strip [expr {round(300 * $dbu)}]
guide_region output [list [expr {$center_x - $half_strip}] [expr {[$core yMax] - $strip}] \
  [expr {$center_x + $half_strip}] [$core yMax]] [region_members $::env(TOP_OUTPUT_CELLS)]

# reset synchronizers above the south pads
guide_region reset [list [expr {$center_x - $half_strip}] [$core yMin] \
  [expr {$center_x + $half_strip}] [expr {[$core yMin] + $strip}]] [region_members $::env(TOP_RESET_CELLS)]

# keep cells out of the gaps between partitions and the core ring, which the lane wires cross
# The blockages are soft, so that the antenna diodes at the lane pins can still be legalized there.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mrc_branch"} continue
  set box [$inst getBBox]
  if {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax]} {
    set blockage [odb::dbBlockage_create $block [$core xMin] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [$core xMax] [$box yMax]]
  }
  $blockage setSoft
}
