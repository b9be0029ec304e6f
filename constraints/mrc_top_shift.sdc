# Vestry-MRC chip, scan shift mode

# tester clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name lane_clk$lane -period 40.0 [get_ports lane_clk$lane]
}
create_generated_clock -name out_clk -source [get_ports core_clk] -divide_by 2 [get_ports out_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {core_clk lane_clk*}]
set_clock_uncertainty -setup 2.4 [get_clocks out_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test pins held in shift mode
# Shifting needs the scan muxes on the chain and the reset synchronizers bypassed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan chains at the pins
# Chains 0 to 3 are the partitions' lane chains and shift on their lane clocks; chains 4 to 7
# shift on core_clk.
foreach chain {0 1 2 3 4 5 6 7} {
  set clock [expr {$chain < 4 ? "lane_clk$chain" : "core_clk"}]
  set_input_delay -clock $clock -max 20.0 [get_ports "scan_in[$chain]"]
  set_input_delay -clock $clock -min 5.0 [get_ports "scan_in[$chain]"]
  set_output_delay -clock $clock -max 20.0 [get_ports "scan_out[$chain]"]
  set_output_delay -clock $clock -min 0.0 [get_ports "scan_out[$chain]"]
}

# functional link pins
# In shift mode the lane inputs only reach capture registers whose scan muxes hold them on their
# chains, and out_data and out_valid only show the output registers shifting. They keep a tester's
# window like the scan pins: inputs valid from 2.5 ns to 7.5 ns after the lane clock's rising edge,
# outputs read within the 40 ns period.
foreach lane {0 1 2 3} {
  set inputs [get_ports "lane_data${lane}[*] lane_frame${lane}"]
  set_input_delay -clock lane_clk$lane -max 7.5 $inputs
  set_input_delay -clock lane_clk$lane -min 2.5 $inputs
}
set outputs [get_ports {out_data[*] out_valid}]
set_output_delay -clock core_clk -max 20.0 $outputs
set_output_delay -clock core_clk -min 0.0 $outputs

# asynchronous reset
# rst_n has no clock at the board and stays high for the whole of a shift, so it is released
# before the first shift edge and never moves between shift edges. Bound its wire to one shift
# period and drop its hold side, which removes the removal checks on the reset pins too. With the
# synchronizers bypassed its paths end on the reset pins of 728 chip-level registers and on the
# rst_n pins of the four partitions (732 endpoints).
set_input_delay 0.0 [get_ports rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
