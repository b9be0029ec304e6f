# Timing report of a stage

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist

# Load the placed partition
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_db $::env(DB_IN)

# Read the constraints
# Behind the clock tree the project's constraints are read again, so that port
# budgets count from the registers' mean clock arrival.
set built [expr {[info exists ::env(REPORT_TREE)] && $::env(REPORT_TREE)}]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_IN)
if {$built} {
  set_propagated_clock [all_clocks]
}

# Estimate or read the parasitics
source $platform/setRC.tcl
set parasitics placement
if {[info exists ::env(REPORT_PARASITICS)]} {
  set parasitics $::env(REPORT_PARASITICS)
}
switch -- $parasitics {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default { read_spef $parasitics }
}

# Report
set report $::env(REPORT_OUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *buf* [$master getName]] || [string match *dlygate* [$master getName]]} {
      incr buffers
    }
  }
}

set out [open $report w]
puts $out [format "report: core %.1f x %.1f um, utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2)" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]
puts $out "report: $cells cells, $buffers of them buffers and delay cells"
foreach corner {slow fast} {
  puts $out [format "report: %s setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# Hold at the SRAM inputs, which have the thinnest margin
set sram_pins 0
set sram_worst ""
foreach pin [get_pins -hierarchical -filter "direction == input" *u_macro/*] {
  if {[get_property $pin is_clock]} {
    continue
  }
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF"} {
    continue
  }
  incr sram_pins
  if {$sram_worst eq "" || $slack < $sram_worst} {
    set sram_worst $slack
    set sram_worst_pin [get_full_name $pin]
  }
}
if {$sram_pins > 0} {
  puts $out [format "report: SRAM inputs hold WNS %.3f ns over %d timed pins, at %s" $sram_worst $sram_pins $sram_worst_pin]
}
close $out

foreach clock {core_clk lane_clk} {
  report_checks -corner slow -path_delay max -path_group $clock -format slack_only >> $report
}
if {$built} {
  foreach corner {slow fast} {
    set append [open $report a]
    puts $append "\nClocks at the $corner corner"
    close $append
    report_clock_latency -corner $corner -digits 3 >> $report
    report_clock_skew -corner $corner -digits 3 >> $report
    report_clock_skew -hold -corner $corner -digits 3 >> $report
  }
}
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
