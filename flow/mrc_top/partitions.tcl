# Partition placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]

# find the four copies by name
set branches {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mrc_branch"} continue
  if {![regexp {u_branch([0-3])$} [$inst getName] -> index]} {
    error "unexpected partition instance [$inst getName]"
  }
  dict set branches $index $inst
}
if {[dict size $branches] != 4} {
  error "found [dict size $branches] partitions, expected 4"
}

# snap inward to the site and row grid, which also keeps the partition's pins on the top's tracks
proc snap_down {value origin pitch} { expr {$origin + int(floor(double($value - $origin) / $pitch)) * $pitch} }
proc snap_up {value origin pitch} { expr {$origin + int(ceil(double($value - $origin) / $pitch)) * $pitch} }
set site [[lindex [$block getRows] 0] getSite]
set pitch_x [$site getWidth]
set pitch_y [$site getHeight]

set master [[dict get $branches 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set half_channel [expr {round($::env(BRANCH_CHANNEL) * $dbu / 2)}]
set half_band [expr {round($::env(CENTER_BAND) * $dbu / 2)}]

set west_x [snap_up [expr {$center_x - $half_channel - $width}] [$core xMin] $pitch_x]
set east_x [snap_down [expr {$center_x + $half_channel}] [$core xMin] $pitch_x]
set south_y [snap_up [expr {$center_y - $half_band - $height}] [$core yMin] $pitch_y]
set north_y [snap_down [expr {$center_y + $half_band}] [$core yMin] $pitch_y]

# place the 2 by 2 array with every port corner facing die center
foreach {index x y orient} [list \
    0 $west_x $north_y R0 \
    1 $west_x $south_y MX \
    2 $east_x $north_y MY \
    3 $east_x $south_y R180] {
  set inst [dict get $branches $index]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "Placed [$inst getName] at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient"
}

# check the array against the core and the channel limits
set channel_x [expr {double($east_x - $west_x - $width) / $dbu}]
set channel_y [expr {double($north_y - $south_y - $height) / $dbu}]
puts [format "Partition channel %.2f um, center band %.2f um" $channel_x $channel_y]
if {$channel_x > 60.0} {
  error "partition channel of $channel_x um is over 60 um"
}
foreach inst [dict values $branches] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
}
