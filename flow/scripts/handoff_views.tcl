# Hand-off views of a routed level

# Load the level at one corner
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_IN)
set block [ord::get_db_block]

# Check the database against the DEF that sign-off read
# Only comment lines may differ, since each writer stamps its own.
proc def_body {path} {
  set handle [open $path]
  set lines {}
  while {[gets $handle line] >= 0} {
    if {![string match #* $line]} {
      lappend lines $line
    }
  }
  close $handle
  return $lines
}

if {[info exists ::env(DEF_CHECK)]} {
  set written $::env(DEF_OUT)
  write_def $written
  set expected [def_body $::env(DEF_CHECK)]
  set actual [def_body $written]
  if {$expected ne $actual} {
    error "handoff_views: [file tail $::env(DB_IN)] does not match $::env(DEF_CHECK)"
  }
  puts "handoff_views: [file tail $::env(DB_IN)] matches $::env(DEF_CHECK), [llength $actual] lines"
  file delete $written
}

# Write the netlists without physical-only cells
# Fill and decap cells, pad fillers, corners and bond pads have no function, and the kit's
# models of the fill cells have no supply ports for the netlist with power pins.
if {[info exists ::env(NETLIST_OUT)]} {
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER PAD_SPACER COVER} && [$master getName] ni $physical} {
      lappend physical [$master getName]
    }
  }
  puts "handoff_views: left out [join [lsort $physical] {, }]"
  write_verilog -remove_cells $physical $::env(NETLIST_OUT)
  write_verilog -include_pwr_gnd -remove_cells $physical $::env(PG_NETLIST_OUT)
  puts "handoff_views: $::env(NETLIST_OUT), $::env(PG_NETLIST_OUT)"
}

# Resolve the constraints of one mode
# The caller sets SIGNOFF_MODE. Port budgets that refer to the mean clock arrival take it from
# the routed trees and the corner's parasitics, as sign-off does.
if {[info exists ::env(SDC_OUT)]} {
  if {[info exists ::env(SPEF_IN)]} {
    read_spef $::env(SPEF_IN)
    set ::clock_tree_built 1
  }
  read_sdc $::env(SDC_FILE)
  write_sdc -no_timestamp $::env(SDC_OUT)
  puts "handoff_views: $::env(SDC_OUT) for mode $::env(SIGNOFF_MODE)"
}
