# Branch partition constraints

# Select the mode
# Sign-off names the mode in SIGNOFF_MODE. The layout flow sets none and gets
# the functional clocks with scan_en left free.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {flow func shift}} {
  error "mrc_branch.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# Clocks
if {$shift} {
  set core_period 40.0
  set lane_period 40.0
} else {
  set core_period 8.51
  set lane_period 20.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name lane_clk -period $lane_period [get_ports lane_clk]

# Setup uncertainty is 3% of each period, rounded up to the picosecond
set_clock_uncertainty -setup [expr {ceil(30.0 * $core_period) / 1000.0}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {ceil(30.0 * $lane_period) / 1000.0}] [get_clocks lane_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk lane_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Case analysis holds test_mode and scan_en in each sign-off mode. The layout
# flow holds test_mode low and leaves scan_en free, so that the shift paths
# into the scan flops get hold repair.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$shift} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
# A view of the partition for the top is written without the driving cells,
# because the timing model would count the driver into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.01 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# Lane interface
# Data and frame are valid from 2.5 ns before to 2.5 ns after each lane clock
# edge at the chip's pins, so against the launching edge they arrive at most
# 7.5 ns and at least 2.5 ns later. The input pads pass a rise 0.55 ns faster
# than a fall at the slow corner (0.25 ns at fast): behind the rising clock edge
# data can lag by 0.55 ns, behind the falling edge it can lead by 0.55 ns. The
# top's wires between pads and ports add 0.25 ns either way. The budgets count
# from the lane_clk port, because the capture clocks and the data delays inside
# the partition are matched to each other from that pin.
#   capture on the rising edge (launched by the fall):  max 7.5 + 0.55 + 0.25 = 8.3
#   capture on the falling edge (launched by the rise): max 7.5 + 0.25 = 7.75
#   hold at the rising edge (next data from the rise):  min 2.5 - 0.25 = 2.25
#   hold at the falling edge (next data from the fall): min 2.5 - 0.55 - 0.25 = 1.7
# In shift mode the same budgets stand against the 40 ns clock.
set lane_inputs [get_ports {lane_data[*] lane_frame}]
set_input_delay -clock lane_clk -max 7.75 $lane_inputs
set_input_delay -clock lane_clk -min 2.25 $lane_inputs
set_input_delay -clock lane_clk -clock_fall -max 8.3 -add_delay $lane_inputs
set_input_delay -clock lane_clk -clock_fall -min 1.7 -add_delay $lane_inputs

# Core interface
# Every core-side port is registered inside the partition, and the top's end
# of each path is one register near die center, about 150 um from the port
# corner. The top gets 65% of the period (5.5 ns) for its register, wire and
# buffers, and the partition keeps 2.75 ns after setup uncertainty.
set core_share_top 5.5
set core_inputs [get_ports {cfg_wr cfg_addr[*] cfg_wdata[*] ctl_ready slot_go slot_drop dec_valid dec_i[*] dec_q[*]}]
set core_outputs [get_ports {ctl_valid ctl_word[*] ctl_start ctl_overflow slot_ready slot_tag[*] br_valid br_i[*] br_q[*] br_gain[*] sts_live sts_locked}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max $core_share_top $core_inputs
set_input_delay {*}$core_outside -min 0.2 $core_inputs
set_output_delay {*}$core_outside -max $core_share_top $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Scan ports
# Each chain's ports are timed on its own clock. In shift mode half the 40 ns
# period goes to the tester and the top; in the other modes the scan inputs
# take the core-side budget.
if {$shift} {
  set scan_share_top 20.0
} else {
  set scan_share_top $core_share_top
}
set lane_outside [at_mean_arrival lane_clk]
set_input_delay {*}$lane_outside -max $scan_share_top [get_ports scan_in_lane]
set_input_delay {*}$lane_outside -min 0.2 [get_ports scan_in_lane]
set_output_delay {*}$lane_outside -max $scan_share_top [get_ports scan_out_lane]
set_output_delay {*}$lane_outside -min 0.0 [get_ports scan_out_lane]
set_input_delay {*}$core_outside -max $scan_share_top [get_ports scan_in_core]
set_input_delay {*}$core_outside -min 0.2 [get_ports scan_in_core]
set_output_delay {*}$core_outside -max $scan_share_top [get_ports scan_out_core]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out_core]

# Scan enable in the layout flow
# scan_en is static in every mode. It gets a short budget on the core clock so
# that its buffer tree is built with sound slews, and the crossing bound below
# covers its paths to lane registers.
if {$mode eq "flow"} {
  set_input_delay {*}$core_outside -max 1.0 [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0.2 [get_ports scan_en]
}

# Clock domain crossings
# Lane and core clocks are asynchronous. Every path between them goes through a
# Gray-coded pointer or a two-stage synchronizer, or reads FIFO words that stay
# still until a synchronized pointer announces them. Bound each such path to
# 5 ns without clock latency, so that Gray bits arrive within one core period
# of each other, and drop the hold checks, which mean nothing between the clocks.
# From lane_clk to core_clk they end on 43 registers: the control FIFO's 24 read
# word bits and its start bit, and the first stages of the synchronizers for
# the FIFO's 5-bit write pointer, the buffer's 11-bit write count, the overflow
# flag and the write-active flag. From core_clk to lane_clk they end on the
# first stages of the FIFO's 5-bit read pointer and of the restart request
# (6 registers). Two inputs are timed on core_clk and reach the lane domain
# too, so the core-to-lane pair also covers them. rst_n reaches the lane
# reset synchronizer's 2 reset pins in functional mode and 573 lane register
# reset pins in shift mode, where the bound on rst_n below takes precedence.
# scan_en, static in use, reaches the lane chain's scan enables in the layout
# flow's own mode only, since sign-off's modes hold it by case analysis. The
# pair is kept on clocks, not on a list of registers, because scan
# replacement swaps the registers after the constraints are read and such an
# exception would not follow them.
set crossing_ns 5.0
set_max_delay $crossing_ns -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_max_delay $crossing_ns -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]

# Reset
# rst_n is the raw chip reset. It is synchronized inside for each domain and,
# in test mode, bypasses the synchronizers to reach every register. Its
# assertion is asynchronous to both clocks, so its paths are bounded without
# clock latency and their hold checks dropped. In shift mode the bound is half
# the 40 ns period, since the reset then fans out to every register.
# In functional mode they end on the reset pins of the two synchronizers (4
# pins), and in shift mode on those of all 2,668 registers. The lane chain's
# lockup latch has its reset tied off and is not among them.
if {$shift} {
  set reset_ns 20.0
} else {
  set reset_ns $crossing_ns
}
set_input_delay 0.0 -clock core_clk [get_ports rst_n]
set_max_delay $reset_ns -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
