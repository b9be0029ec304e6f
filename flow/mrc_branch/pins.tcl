# Port placement

# Lane ports go on the west edge, centred at LANE_PIN_CENTER um from the south
# edge (half the height if unset), in the order of the lane's pads with the clock in the middle. All other
# ports go at the south-east corner, on the south edge, so that they face die
# center in every orientation of the partition.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

# Split the ports
set lane_pins {}
set corner_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match $::env(LANE_PIN_PATTERN) $name]} {
    lappend lane_pins $name
  } else {
    lappend corner_pins $name
  }
}

# Order the lane pins
set data [lsort -dictionary [lsearch -all -inline -not -exact $lane_pins $::env(LANE_CLOCK_PIN)]]
set half [expr {[llength $data] / 2}]
set lane_pins [concat [lrange $data 0 $half-1] [list $::env(LANE_CLOCK_PIN)] [lrange $data $half end]]

# Place the lane pins
set pitch $::env(LANE_PIN_PITCH)
if {[info exists ::env(LANE_PIN_CENTER)] && $::env(LANE_PIN_CENTER) ne ""} {
  set center $::env(LANE_PIN_CENTER)
} else {
  set center [expr {($die_bottom + $die_top) / 2}]
}
set first [expr {$center - $pitch * ([llength $lane_pins] - 1) / 2.0}]
set index 0
foreach name $lane_pins {
  place_pin -pin_name $name -layer $::env(LANE_PIN_LAYER) \
    -location [list $die_left [expr {$first + $index * $pitch}]] -force_to_die_boundary
  incr index
}

# Place the corner pins
# Neighbours alternate between two vertical layers, with the core clock in the
# middle of the row.
set corner_pins [lsort -dictionary [lsearch -all -inline -not -exact $corner_pins $::env(CORE_CLOCK_PIN)]]
set half [expr {[llength $corner_pins] / 2}]
set corner_pins [concat [lrange $corner_pins 0 $half-1] [list $::env(CORE_CLOCK_PIN)] [lrange $corner_pins $half end]]
set pitch $::env(CORNER_PIN_PITCH)
set start [expr {$die_right - $::env(CORNER_PIN_INSET) - $pitch * ([llength $corner_pins] - 1)}]
set index 0
foreach name $corner_pins {
  set layer [lindex $::env(CORNER_PIN_LAYERS) [expr {$index % [llength $::env(CORNER_PIN_LAYERS)]}]]
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {$start + $index * $pitch}] $die_bottom] -force_to_die_boundary
  incr index
}

puts "pins: [llength $lane_pins] lane pins on the west edge, [llength $corner_pins] at the south-east corner"
