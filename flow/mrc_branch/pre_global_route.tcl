# Before global routing

# Put an antenna diode beside each input port
# The partition's abstract carries no antenna values, so the top's router
# can't see how much metal it adds to the gates behind these ports. A diode
# at each port protects them whatever the top's wire.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(PORT_DIODE_CELL)]
if {$diode_master eq "NULL"} {
  error "pre_global_route: no master $::env(PORT_DIODE_CELL)"
}
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set diode [odb::dbInst_create $block $diode_master "port_diode_[string map {[ _ ] _} [$bterm getName]]"]
  foreach iterm [$diode getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    }
  }
  set box [$bterm getBBox]
  $diode setLocation [$box xMin] [$box yMin]
  $diode setPlacementStatus PLACED
  $diode setDoNotTouch 1
  incr diodes
}
detailed_placement
global_connect
puts "pre_global_route: $diodes port diodes"
