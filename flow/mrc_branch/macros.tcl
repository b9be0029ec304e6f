# SRAM placement

# Both SRAMs sit against the west edge: the first by name along the north edge
# and the second along the south edge, each with its pin row (the bottom edge
# in R0) facing the logic in the middle. Halos keep cells off the other open
# edges, and a band of half density in front of each pin row leaves room for
# the pins' wires while the read registers still sit close.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Find the SRAMs
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 2} {
  error "macros: expected 2 instances of $::env(SRAM_MASTER), found [llength $srams]"
}
lassign $srams north south
set master [$north getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# Place them
place_macro -macro_name [$north getName] -location [list $core_left [expr {$core_top - $height}]] -orientation R0
place_macro -macro_name [$south getName] -location [list $core_left $core_bottom] -orientation MX
foreach inst $srams {
  $inst setPlacementStatus LOCKED
}

# Keep cells off their edges
proc add_blockage {block dbu left bottom right top {density 0}} {
  set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
  if {$density > 0} {
    $blockage setMaxDensity $density
  }
  return $blockage
}
set halo $::env(SRAM_HALO)
set band $::env(SRAM_PIN_BAND)
set right [expr {$core_left + $width}]

set pins_y [expr {$core_top - $height}]
add_blockage $block $dbu $core_left [expr {$pins_y - $halo}] [expr {$right + $halo}] $pins_y
add_blockage $block $dbu $right $pins_y [expr {$right + $halo}] $core_top
add_blockage $block $dbu $core_left [expr {$pins_y - $halo - $band}] $right [expr {$pins_y - $halo}] 50

set pins_y [expr {$core_bottom + $height}]
add_blockage $block $dbu $core_left $pins_y [expr {$right + $halo}] [expr {$pins_y + $halo}]
add_blockage $block $dbu $right $core_bottom [expr {$right + $halo}] $pins_y
add_blockage $block $dbu $core_left [expr {$pins_y + $halo}] $right [expr {$pins_y + $halo + $band}] 50

foreach inst $srams {
  puts "macros: [$inst getName] at [$inst getLocation] [$inst getOrient]"
}
