// Scan shift through the partition's chains

`timescale 1ns / 1ps

module scan_branch_tb;

  localparam int CHAINS = 2;
  localparam real PERIOD = 40.0;
  localparam int MAX_CYCLES = 8192;

  logic        lane_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic        ctl_valid, ctl_start, ctl_overflow, slot_ready, br_valid, sts_live, sts_locked;
  logic [23:0] ctl_word;
  logic [15:0] br_i, br_q, br_gain;

  // Functional inputs rest while the chains shift
  mrc_branch dut (
    .lane_clk      (lane_clk),
    .lane_data     (12'd0),
    .lane_frame    (1'b0),
    .core_clk      (core_clk),
    .rst_n         (1'b1),
    .cfg_wr        (1'b0),
    .cfg_addr      (8'd0),
    .cfg_wdata     (16'd0),
    .ctl_valid     (ctl_valid),
    .ctl_ready     (1'b0),
    .ctl_word      (ctl_word),
    .ctl_start     (ctl_start),
    .ctl_overflow  (ctl_overflow),
    .slot_ready    (slot_ready),
    .slot_go       (1'b0),
    .slot_drop     (1'b0),
    .br_valid      (br_valid),
    .br_i          (br_i),
    .br_q          (br_q),
    .br_gain       (br_gain),
    .dec_valid     (1'b0),
    .dec_i         (3'd0),
    .dec_q         (3'd0),
    .sts_live      (sts_live),
    .sts_locked    (sts_locked),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in_lane  (scan_in[0]),
    .scan_out_lane (scan_out[0]),
    .scan_in_core  (scan_in[1]),
    .scan_out_core (scan_out[1])
  );

  // Tester clocks, every pad at 25 MHz and in phase
  always #(PERIOD / 2.0) begin
    lane_clk = ~lane_clk;
    core_clk = ~core_clk;
  end

  `include "scan_shift.svh"

endmodule
