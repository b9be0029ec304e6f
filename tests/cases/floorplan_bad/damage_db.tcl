# Damaged partition database

read_db $::env(DB_IN)
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set sram [lindex $srams 0]
lassign [$sram getLocation] x y

# Apply the damage
switch $::env(DAMAGE) {
  off_grid {
    $sram setPlacementStatus PLACED
    $sram setLocation [expr {$x + 1}] $y
    $sram setPlacementStatus LOCKED
  }
  overlap {
    lassign [[lindex $srams 1] getLocation] other_x other_y
    $sram setPlacementStatus PLACED
    $sram setLocation $other_x [expr {$other_y + 100000}]
    $sram setPlacementStatus LOCKED
  }
  open_supply {
    [$sram findITerm VSS!] disconnect
  }
  default {
    error "damage_db: unknown damage $::env(DAMAGE)"
  }
}
write_db $::env(DB_OUT)
puts "damage_db: $::env(DAMAGE) written to $::env(DB_OUT)"
