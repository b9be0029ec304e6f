# Scan flop replacement

# Swaps every flop that has a scan twin in SCAN_CELL_MAP (pairs of plain and
# scan masters) and joins each scan enable pin to SCAN_ENABLE_PORT. The scan
# data pins stay open until scan_stitch.tcl joins the chains. It must run
# before the power grid, because the swap fails on this kit once the grid is built.

namespace eval scan {}

proc scan::master_map {} {
  set db [ord::get_db]
  set map {}
  foreach {plain scan} $::env(SCAN_CELL_MAP) {
    set scan_master [$db findMaster $scan]
    if {$scan_master eq "NULL"} {
      error "scan_replace: no master $scan"
    }
    dict set map $plain $scan_master
  }
  return $map
}

# Rebuilds the instance on the scan master under the same name, because the
# scan flop has more pins than swapMaster accepts.
proc scan::swap {block inst scan_master enable_net} {
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $scan_master $name]
  if {$new eq "NULL"} {
    error "scan_replace: can't create $name on [$scan_master getName]"
  }
  $new setOrient $orient
  $new setLocation {*}$location
  $new setPlacementStatus $status
  dict for {pin net} $connections {
    set iterm [$new findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan_replace: [$scan_master getName] lacks pin $pin of $name"
    }
    $iterm connect $net
  }
  [$new findITerm SCE] connect $enable_net
}

proc scan::replace {} {
  set block [ord::get_db_block]
  set map [scan::master_map]

  # Find the scan enable
  set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
  if {$enable_port eq "NULL"} {
    error "scan_replace: no port $::env(SCAN_ENABLE_PORT)"
  }
  set enable_net [$enable_port getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
    $enable_port connect $enable_net
  }

  # Swap the flops
  set swapped 0
  set skipped {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $map $name]} {
      if {[$master isSequential] && ![$master isBlock]} {
        dict incr skipped $name
      }
      continue
    }
    scan::swap $block $inst [dict get $map $name] $enable_net
    incr swapped
  }

  puts "scan_replace: $swapped flops swapped for scan flops"
  dict for {name count} $skipped {
    puts "scan_replace: $count instances of $name have no scan twin"
  }
}

scan::replace
