# SDF of a routed level at one corner, for simulation with back-annotated delays
#
# laypnr session. The caller exports LIB_FILES (the corner's views), DB_IN, SPEF_IN (the sign-off
# command's parasitics of the corner), SDC_FILE with SIGNOFF_MODE, and SDF_OUT. The clocks are
# propagated through the routed trees. -compute_unused_arcs fills in the reset-to-output and
# constant arcs that the timer leaves out, which the file would otherwise give as 0.

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_IN)
read_spef $::env(SPEF_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdf -no_timestamp -digits 4 -compute_unused_arcs $::env(SDF_OUT)
puts "write_sdf: $::env(SDF_OUT)"
