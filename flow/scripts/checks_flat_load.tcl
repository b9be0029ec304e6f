# Chip and partitions as one flat design at one corner

# Prints one figure against its limit, for the verdict
proc check_item {name value limit sense {note ""}} {
  puts [format "check-item %s %.3f %s %s %s" $name $value $limit $sense $note]
}

# Read the cells and both netlists
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(BRANCH_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier mrc_top

# Read the chip's constraints in the mode
set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
read_sdc $::env(SDC_FILE)
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  foreach extra $::env(EXTRA_SDC) {
    puts "checks: also reading $extra"
    source $extra
  }
}
set_propagated_clock [all_clocks]

# Read each level's parasitics
read_spef $::env(TOP_SPEF)
foreach branch {0 1 2 3} {
  read_spef -path u_core.u_branch$branch $::env(BRANCH_SPEF)
}
