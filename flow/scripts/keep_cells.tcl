# Keep the wrapped cells

# Marks dont_touch every instance named like KEEP_INSTANCE_PATTERN whose master
# is one of KEEP_MASTERS. These are the cells that the RTL's wrappers place
# (clock gates, the clock inverter, matched delay cells). The netlist carries
# no attribute for them, and the flow's buffer removal would else take out
# the delay cells.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::env(KEEP_INSTANCE_PATTERN) [$inst getName]] && [[$inst getMaster] getName] in $::env(KEEP_MASTERS)} {
    $inst setDoNotTouch 1
    incr kept
  }
}
if {!$kept} {
  error "keep_cells: no instance named $::env(KEEP_INSTANCE_PATTERN) on $::env(KEEP_MASTERS)"
}
puts "keep_cells: $kept wrapped cells kept"
