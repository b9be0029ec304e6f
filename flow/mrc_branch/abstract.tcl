# Abstract views of the partition

# One session writes one corner's timing view, because with several corners
# loaded the fast view takes the slow clock-to-output.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$::env(SRAM_MASTER)
set corner $::env(ABSTRACT_CORNER)
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
set out $::env(ABSTRACT_DIR)

# Load the partition
read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
read_liberty ${sram}_$sram_suffix.lib
read_db $::env(DB_IN)
set routed [expr {[info exists ::env(SPEF_IN)] && $::env(SPEF_IN) ne ""}]

# Read the constraints
# The views take the flow's mode, in which scan_en is free, so that the scan
# inputs, scan_en and rst_n all get their checks. Driving cells are left out,
# because the timing model would count the driver into every arc.
set ::env(SDC_NO_DRIVERS) 1
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built $routed
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF_IN)
} else {
  estimate_parasitics -placement
}

# Write the views
# The tree's own delay stays in the model, and the top adds its source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $out/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
puts "abstract: $corner views in $out"
