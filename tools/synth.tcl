# Branch synthesis

# Read the run's settings
foreach name {DESIGN_NAME VERILOG_FILES SDC_FILE LIB_FILES LEF_FILES DONT_USE_CELLS KEEP_CELLS NETLIST REPORTS_DIR THREADS PARAMETERS} {
  if {![info exists ::env($name)]} {
    error "synth.tcl: $name is not set"
  }
  set $name $::env($name)
}
file mkdir $REPORTS_DIR

# Libraries and wire estimate
foreach lib $LIB_FILES {
  read_liberty $lib
}
foreach lef $LEF_FILES {
  read_lef $lef
}
set_dont_use $DONT_USE_CELLS
set_thread_count $THREADS

# Keep every register of the RTL
# Registers must pair with the RTL in equivalence and in sign-off's own
# register check, so none is joined, dropped as constant or stored inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
set parameters {}
foreach setting $PARAMETERS {
  lappend parameters -parameter $setting
}
read_rtl -top $DESIGN_NAME {*}$parameters {*}$VERILOG_FILES
link_design $DESIGN_NAME
read_sdc -read_dir /opt/signoff $SDC_FILE

# Keep the wrapped cells
# Clock gates, the falling-edge clock inverter and the matched delay cells are
# placed by the RTL and must reach the layout as written.
set kept [get_cells -hierarchical -filter "ref_name =~ [join $KEEP_CELLS { || ref_name =~ }]"]
puts "synth.tcl: keeping [llength $kept] wrapped cells"
set_dont_touch $kept

# Synthesize
synthesize

# Report cells, area and timing
report_results > $REPORTS_DIR/synth_results.txt
report_cell_usage -flat > $REPORTS_DIR/synth_cells.txt
report_design_area > $REPORTS_DIR/synth_area.txt
report_checks -path_count 20 > $REPORTS_DIR/synth_paths.txt
report_estimate > $REPORTS_DIR/synth_estimate.txt

# Count cells with and without buffers
set cells 0
set cell_area 0.0
set buffers 0
set buffer_area 0.0
set macros 0
set macro_area 0.0
foreach cell [get_cells *] {
  set area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[get_property $cell is_buffer]} {
      incr buffers
      set buffer_area [expr {$buffer_area + $area}]
    }
  }
}
set summary [open $REPORTS_DIR/synth_counts.txt w]
puts $summary [format "standard cells %d, area %.0f um2" $cells $cell_area]
puts $summary [format "without buffers %d, area %.0f um2" [expr {$cells - $buffers}] [expr {$cell_area - $buffer_area}]]
puts $summary [format "registers %d" [llength [all_registers -cells]]]
puts $summary [format "macros %d, area %.0f um2" $macros $macro_area]
close $summary

write_netlist -flat $NETLIST
