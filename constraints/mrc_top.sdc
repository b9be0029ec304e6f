# Vestry-MRC chip, functional mode

# core clock
create_clock -name core_clk -period 8.51 [get_ports core_clk]
set_clock_uncertainty -setup 0.256 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# lane clocks
# Each lane clock reaches only its own partition, whose views hold the crossings to core_clk, so
# no path between the clocks is left at this level.
foreach lane {0 1 2 3} {
  create_clock -name lane_clk$lane -period 20.0 [get_ports lane_clk$lane]
}
set_clock_uncertainty -setup 0.6 [get_clocks lane_clk*]
set_clock_uncertainty -hold 0.05 [get_clocks lane_clk*]

# forwarded output clock
create_generated_clock -name out_clk -source [get_ports core_clk] -divide_by 2 [get_ports out_clk]
set_clock_uncertainty -setup 0.511 [get_clocks out_clk]
set_clock_uncertainty -hold 0.05 [get_clocks out_clk]

# latency of the forwarded and lane clocks
# Each is a pad and a wire, or a divider and a pad, with no tree of its own at this level. Propagate
# them from the start, because the layout flow would otherwise take their latency as zero until the
# core clock's tree is built.
set_propagated_clock [get_clocks {out_clk lane_clk*}]

# test pins held in functional mode
# Scan shift and the reset bypass are off in functional operation, so both pins stay low. The
# layout flow leaves them free, so that hold repair also sees the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Both pins change only while the tester holds every clock, and every mode that is signed off
  # holds them constant. Their paths are not timed in the layout flow, which would else pad them
  # against the partitions' clock latency.
  set_false_path -from [get_ports {test_mode scan_en}]
}
set_input_delay -clock core_clk 0.0 [get_ports {test_mode scan_en}]

# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# lane inputs, both edges at the pins
# A lane word's data and frame are valid from 2.5 ns before to 2.5 ns after each edge, so each
# edge launches what the opposite edge captures.
foreach lane {0 1 2 3} {
  set inputs [get_ports "lane_data${lane}[*] lane_frame${lane}"]
  set_input_delay -clock lane_clk$lane -max 7.5 $inputs
  set_input_delay -clock lane_clk$lane -min 2.5 $inputs
  set_input_delay -clock lane_clk$lane -clock_fall -max 7.5 -add_delay $inputs
  set_input_delay -clock lane_clk$lane -clock_fall -min 2.5 -add_delay $inputs
}

# output link against the falling edge of out_clk at the pins
set outputs [get_ports {out_data[*] out_valid}]
set_output_delay -clock out_clk -clock_fall -max -2.5 $outputs
set_output_delay -clock out_clk -clock_fall -min 2.5 $outputs

# Data and out_clk leave on the same core_clk edge, so compare each byte against the out_clk
# edge that it leaves with. The shift counts in core_clk periods because only every other
# core_clk edge moves out_clk's falling edge. The testbench checks at the pins that out_data and
# out_valid change only on the core_clk edge where out_clk falls, which is what this assumes.
# Both cover the nine output pins, out_data[7:0] and out_valid.
set_multicycle_path -setup -start 0 -to $outputs
set_multicycle_path -hold -start -1 -to $outputs

# asynchronous reset
# rst_n has no clock at the board. Bound its wire to one core period and leave hold to the
# synchronizers. Its paths end on the reset pins of the core and output reset synchronizers and
# on the rst_n pins of the four partitions (8 endpoints).
set_input_delay 0.0 [get_ports rst_n]
set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan ports
foreach chain {0 1 2 3 4 5 6 7} {
  set clock [expr {$chain < 4 ? "lane_clk$chain" : "core_clk"}]
  set_input_delay -clock $clock 5.0 [get_ports "scan_in[$chain]"]
  set_output_delay -clock $clock 0.0 [get_ports "scan_out[$chain]"]
}

# The tester drives and reads the chains only in shift mode, which has its own constraints. In
# functional mode nothing samples the scan outputs, and chains 4 to 7 end on a partition's core
# register, whose pad into 10 pF takes longer than a core period. Their setup is therefore not
# timed here, while hold stays. In the routed chip the exception covers all eight scan_out pins.
# The synthesized netlist still ties the outputs low, and there the exception is left out, since
# it would match no path.
set chain_outputs {}
foreach chain {0 1 2 3 4 5 6 7} {
  set net [get_nets -of_objects [get_pins "u_pad_scan_out_$chain.u_cell/c2p"]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength [get_cells -quiet -of_objects $driver -filter "ref_name =~ sg13g2_tie*"]]} {
    lappend chain_outputs [get_ports "scan_out\[$chain\]"]
  }
}
if {[llength $chain_outputs]} {
  set_false_path -setup -to $chain_outputs
}
