# Hold repair on the routed partition

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set eco_dir $::env(RESULTS_DIR)/eco
file mkdir $eco_dir

# Extract the routed wires and read them at each corner
# The fast corner reads 0.88 of the extracted capacitance and the slow one
# 1.12, which is the spread that sign-off extracts with. The partition's
# thinnest hold paths end on SRAM address and data pins, so the repair must
# see them with the fast corner's light wires.
define_process_corner -ext_model_index 0 X
proc read_corner_wires {stem} {
  global eco_dir
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $eco_dir/$stem.spef
  foreach corner {slow fast} scale {1.12 0.88} {
    set input [open $eco_dir/$stem.spef]
    set output [open $eco_dir/${stem}_$corner.spef w]
    while {[gets $input line] >= 0} {
      if {[string match "\\*C_UNIT *" $line]} {
        set line "*C_UNIT $scale PF"
      }
      puts $output $line
    }
    close $input
    close $output
    read_spef -corner $corner $eco_dir/${stem}_$corner.spef
  }
}

# Report hold at both corners and the SRAM pins' worst
proc report_hold {label} {
  report_worst_slack -min -digits 3
  set worst 1e9
  set pins 0
  foreach pin [get_pins -hierarchical -filter "direction == input" *u_macro/*] {
    set name [get_full_name $pin]
    if {![regexp {/(B_ADDR|A_ADDR|A_DIN|B_DIN|A_BM|B_BM|A_MEN|B_MEN|A_WEN|B_WEN|A_REN|B_REN)} $name]} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF"} {
      incr pins
      set worst [expr {min($worst, $slack)}]
    }
  }
  puts [format "eco: %s: worst hold slack on %d SRAM input pins %.3f ns (both corners)" $label $pins $worst]
  return $worst
}

read_corner_wires before
set before [report_hold before]
report_tns -min -digits 3

# Note the cells before the repair
set old_cells [dict create]
set old_masters [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [$inst getPlacementStatus]
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
}

# Repair hold against the extracted wires
# Fill cells make way for the new buffers, and the global route is opened so
# that their nets get guides.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Legalize the new and resized cells around the locked others
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name] && [dict get $old_masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend new_cells $inst
  }
}
puts "eco: [llength $new_cells] cells added or resized"
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $old_cells [$inst getName]]} {
    $inst setPlacementStatus [dict get $old_cells [$inst getName]]
  }
}

# Route again the nets whose pins moved
set touched [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Fill the rows again
filler_placement $::env(FILL_CELLS)
check_placement

# Check the result on new wires
read_corner_wires after
set after [report_hold after]
report_tns -min -digits 3
report_worst_slack -max -digits 3
puts [format "eco: SRAM input hold %.3f ns before, %.3f ns after" $before $after]

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: done"
