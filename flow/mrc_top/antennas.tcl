# Antenna diodes at the partitions' edges

# The partition's abstract states no antenna areas, so the router can't see a long top-level wire
# that ends on a gate inside it, or on a top gate that it drives. Put a diode beside each of its
# inputs, just outside its edge, and beside each top gate on its outputs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster $::env(BRANCH_DIODE_CELL)]
set outside [expr {round(4 * $dbu)}]
set added 0

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach branch [$block getInsts] {
  if {[[$branch getMaster] getName] ne "mrc_branch"} continue
  set edge [$branch getBBox]
  foreach iterm [$branch getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue

    # beside a partition input, outside the edge that the pin lies on
    if {[$iterm isInputSignal]} {
      lassign [pin_center $iterm] x y
      set distances [list [expr {$x - [$edge xMin]}] [expr {[$edge xMax] - $x}] \
        [expr {$y - [$edge yMin]}] [expr {[$edge yMax] - $y}]]
      switch [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] {
        0 { set x [expr {[$edge xMin] - $outside}] }
        1 { set x [expr {[$edge xMax] + $outside}] }
        2 { set y [expr {[$edge yMin] - $outside}] }
        3 { set y [expr {[$edge yMax] + $outside}] }
      }
      set places [list [list $x $y]]
    } else {
      # beside each top gate that a partition output drives
      set places {}
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set master [[$load getInst] getMaster]
        if {[$master isBlock] || [$master isPad]} continue
        lappend places [pin_center $load]
      }
    }

    foreach place $places {
      set inst [odb::dbInst_create $block $diode "antenna_[lindex [split [$branch getName] .] end]_$added"]
      [$inst findITerm A] connect $net
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
      incr added
    }
  }
}
puts "antennas: $added diodes at the partitions' edges"

# connect and legalize the diodes
global_connect
detailed_placement
check_placement
