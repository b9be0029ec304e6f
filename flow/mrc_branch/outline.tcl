# Partition outline

# Sum the cells
# A flop that scan replacement will swap counts at its scan twin's size, so
# that the utilization holds after the swap.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_twin {}
foreach {plain scan} $::env(SCAN_CELL_MAP) {
  dict set scan_twin $plain [$db findMaster $scan]
}
set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twin [$master getName]]} {
    set master [dict get $scan_twin [$master getName]]
  }
  set width [expr {double([$master getWidth]) / $dbu}]
  set area [expr {$width * [$master getHeight] / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_width [expr {max($macro_width, $width, double([$master getHeight]) / $dbu)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core
# The core is fixed in the settings, from the routed area of the frozen
# design, so that it no longer moves with each synthesis. The figure printed
# below is the utilization that the synthesized cells give before repair.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
lassign $::env(PARTITION_CORE_SIZE) core_width core_height
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
if {$core_width < $macro_width + $::env(PORT_CORNER_WIDTH)} {
  error "outline: core width $core_width um holds no SRAM and port corner side by side"
}

# Place the core inside the die
set margin_x [expr {round($::env(PARTITION_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {round($::env(PARTITION_MARGIN) / $row_height) * $row_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]

puts [format "outline: cells %.0f um2 with scan, macros %.0f um2, core %.2f x %.2f um (aspect %.2f, synthesized utilization %.1f%%)" \
  $cell_area $macro_area $core_width $core_height [expr {$core_height / $core_width}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
