# Netlist or estimated parasitics of a level

# Load the database at one corner
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_IN)

# Write the netlist without physical-only cells
# Bond pads, corners, pad fillers and fill cells have no timing or simulation model.
if {[info exists ::env(NETLIST_OUT)]} {
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $physical && ![llength [get_lib_cells -quiet */$master]]} {
      lappend physical $master
    }
  }
  puts "checks_extract: left out [join [lsort $physical] {, }]"
  write_verilog -remove_cells $physical $::env(NETLIST_OUT)
  puts "checks_extract: $::env(NETLIST_OUT)"
}

# Estimate the wires from the placement
# A placed database has no routes, so every net is estimated from where its
# pins stand, with the platform's layer resistances and capacitances.
if {[info exists ::env(SPEF_OUT)]} {
  source $::env(RC_FILE)
  estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
  if {![file exists $::env(SPEF_OUT)]} {
    error "checks_extract: no parasitics written to $::env(SPEF_OUT)"
  }
  puts "checks_extract: $::env(SPEF_OUT)"
}
