# Core clock trunk

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# find the core side of the clock pad
set root NULL
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    set root [[[$iterm getInst] findITerm p2c] getNet]
  }
}
if {$root eq "NULL"} {
  error "pre_cts: no pad on core_clk"
}

# rows of the partition array
global south_bottom north_top
set die_center_y [expr {([$die yMin] + [$die yMax]) / 2}]
set south_bottom [$die yMax]
set south_top [$die yMin]
set north_bottom [$die yMax]
set north_top [$die yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mrc_branch"} continue
  set box [$inst getBBox]
  if {[$box yMax] < $die_center_y} {
    set south_bottom [expr {min($south_bottom, [$box yMin])}]
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
    set north_top [expr {max($north_top, [$box yMax])}]
  }
}

# trunk positions: the channel between the partitions, from the south strip to the north strip
set trunk_x [expr {([$die xMin] + [$die xMax]) / 2}]
set hub_y [expr {($south_top + $north_bottom) / 2}]
set strip_inset [expr {round(20 * $dbu)}]
set south_y [expr {[$core yMin] + $strip_inset}]
set north_y [expr {[$core yMax] - $strip_inset}]
set trunk_step [expr {round($::env(CLOCK_TRUNK_STEP) * $dbu)}]

# Netlist readers refuse a cell and a net of one name, so the buffer takes a suffix
proc clock_buffer {name x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
  set inst [odb::dbInst_create $block $master ${name}_buf]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $net
}

# Returns the last net of a chain of buffers from y_from to y_to
proc clock_trunk {name x y_from y_to step input} {
  set count [expr {max(1, int(ceil(abs(double($y_to - $y_from)) / $step)))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set y [expr {$y_from + round(double($y_to - $y_from) * $index / $count)}]
    set net [clock_buffer ${name}_$index $x $y $net]
  }
  return $net
}

proc strip_of {y} {
  if {$y < $::south_bottom} {
    return south
  } elseif {$y > $::north_top} {
    return north
  }
  return center
}

# Move each clock gate to the middle of its registers
# A gate then sits at the root of the subtree that it gates, and hangs on the nearest tap of the
# trunk.
set gates {}
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {![string match *slgcp* [[$inst getMaster] getName]]} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set box [[$load getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
  set name [lindex [split [$inst getName] .] end-1]
  dict set gates $name [list $iterm [expr {$sum_y / max($count, 1)}]]
}

# sort the other sinks into the partitions and the three strips of the top
set groups {branch {} south {} center {} north {}}
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[string match *slgcp* [[$inst getMaster] getName]]} continue
  if {[[$inst getMaster] getName] eq "mrc_branch"} {
    dict lappend groups branch $iterm
    continue
  }
  set box [$inst getBBox]
  dict lappend groups [strip_of [expr {([$box yMin] + [$box yMax]) / 2}]] $iterm
}
dict for {group pins} $groups {
  puts "pre_cts: [llength $pins] core_clk sinks in group $group"
}

# build the trunk and the roots of the subtrees
set south_tap [clock_buffer clk_trunk_south $trunk_x $south_y $root]
set hub [clock_trunk clk_trunk_center $trunk_x $south_y $hub_y $trunk_step $south_tap]
set north_tap [clock_trunk clk_trunk_north $trunk_x $hub_y $north_y $trunk_step $hub]
set taps [dict create branch $hub south $south_tap center $hub north $north_tap]
set places [dict create branch $hub_y south $south_y center $hub_y north $north_y]

set ::clock_roots {}
set tree_nets {}
dict for {group pins} $groups {
  if {![llength $pins] || $group eq "branch"} continue
  set net [clock_buffer clk_${group}_root $trunk_x [dict get $places $group] [dict get $taps $group]]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  dict set ::clock_roots $group clk_${group}_root
  lappend tree_nets [$net getName]
}

# a short branch from the hub to each partition's clock port, with its buffer in the band
foreach iterm [dict get $groups branch] {
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set outside [expr {$pin_y < $hub_y ? round(10 * $dbu) : -round(10 * $dbu)}]
  set net [clock_buffer clk_[lindex [split [$inst getName] .] end]_root $pin_x [expr {$pin_y + $outside}] $hub]
  $iterm disconnect
  $iterm connect $net
}

# each gate gets a root of its own beside it, so that its subtree is delayed on its own
dict for {name item} $gates {
  lassign $item iterm gate_y
  set strip center
  foreach candidate {south north} {
    if {abs($gate_y - [dict get $places $candidate]) < abs($gate_y - [dict get $places $strip])} {
      set strip $candidate
    }
  }
  puts "pre_cts: clock gate $name hangs on the $strip tap"
  set location [[$iterm getInst] getLocation]
  set net [clock_buffer clk_${name}_root {*}$location [dict get $taps $strip]]
  $iterm disconnect
  $iterm connect $net
  dict set ::clock_roots $name clk_${name}_root
  lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}

# Build the subtrees only
# Listing the nets keeps the tree builder off the trunk and the partitions' branch, which are
# placed by hand, and off the lane clocks, which are a pad and a wire.
set tool_args [expr {[info exists ::env(PNR_CTS_ARGS)] ? $::env(PNR_CTS_ARGS) : ""}]
set ::env(CTS_ARGS) [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -clk_nets $tree_nets {*}$tool_args]
puts "pre_cts: trees on $tree_nets"
