// Scan shift through the chip's chains

`timescale 1ns / 1ps

module scan_chip_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;
  localparam int MAX_CYCLES = 8192;

  logic       core_clk = 1'b0;
  logic [3:0] lane_clk = '0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic       out_clk, out_valid;
  logic [7:0] out_data;

  // Functional inputs rest while the chains shift
  mrc_top dut (
    .lane_clk0   (lane_clk[0]),
    .lane_data0  (12'd0),
    .lane_frame0 (1'b0),
    .lane_clk1   (lane_clk[1]),
    .lane_data1  (12'd0),
    .lane_frame1 (1'b0),
    .lane_clk2   (lane_clk[2]),
    .lane_data2  (12'd0),
    .lane_frame2 (1'b0),
    .lane_clk3   (lane_clk[3]),
    .lane_data3  (12'd0),
    .lane_frame3 (1'b0),
    .out_clk     (out_clk),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .core_clk    (core_clk),
    .rst_n       (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Tester clocks, every pad at 25 MHz and in phase
  always #(PERIOD / 2.0) begin
    lane_clk = ~lane_clk;
    core_clk = ~core_clk;
  end

  `include "scan_shift.svh"

endmodule
