# Abstract views of the partition

# One session writes one corner's timing view, because with several corners
# loaded the fast view takes the slow clock-to-output. The constraints are read
# without driving cells, which the timing model would count into every arc.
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
set ::env(SDC_NO_DRIVERS) 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

# Write the views
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $out/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
puts "abstract: $corner views in $out"
