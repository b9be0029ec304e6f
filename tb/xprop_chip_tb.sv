// Known outputs of the chip after reset, in four states

`timescale 1ns / 1ps

module xprop_chip_tb;

  localparam real CORE_PERIOD = 8.51;
  localparam real LANE_PERIOD = 20.0;
  localparam int LANE_WORDS = 2400;
  localparam int TAG_WORD = 200;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  lane_clk = '0;
  logic [11:0] lane_data [4];
  logic [3:0]  lane_frame = '0;
  logic        out_clk, out_valid;
  logic [7:0]  out_data, scan_out;
  int          checked = 0;
  int          unknown = 0;
  int          bytes = 0;
  bit          no_reset = 1'b0;

  mrc_top dut (
    .lane_clk0   (lane_clk[0]),
    .lane_data0  (lane_data[0]),
    .lane_frame0 (lane_frame[0]),
    .lane_clk1   (lane_clk[1]),
    .lane_data1  (lane_data[1]),
    .lane_frame1 (lane_frame[1]),
    .lane_clk2   (lane_clk[2]),
    .lane_data2  (lane_data[2]),
    .lane_frame2 (lane_frame[2]),
    .lane_clk3   (lane_clk[3]),
    .lane_data3  (lane_data[3]),
    .lane_frame3 (lane_frame[3]),
    .out_clk     (out_clk),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // Lane words: one packet on lane 0 that enables every branch, then
  // random samples with one frame tag on every lane
  function automatic logic [25:0] lane_word(int lane, int index);
    logic [23:0] sample = {$urandom_range(1, 4095), $urandom_range(1, 4095)} & 24'hffffff;
    if (lane == 0 && index == 40) return {2'b10, 24'hA1F000};
    if (lane == 0 && index == 41) return {2'b11, 24'h000001};
    if (index == TAG_WORD) return {2'b01, sample};
    return {2'b00, sample};
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin
      logic [25:0] word;
      lane_data[lane] = '0;
      #(1.3 * lane);
      for (int index = 0; index < LANE_WORDS; index++) begin
        word = lane_word(lane, index);
        // Rising half, then the falling half, each centred between the edges
        lane_data[lane] = word[11:0];
        lane_frame[lane] = word[24];
        #(LANE_PERIOD / 4.0) lane_clk[lane] = 1'b1;
        #(LANE_PERIOD / 4.0);
        lane_data[lane] = word[23:12];
        lane_frame[lane] = word[25];
        #(LANE_PERIOD / 4.0) lane_clk[lane] = 1'b0;
        #(LANE_PERIOD / 4.0);
      end
    end
  end

  // Every output must be known on every core clock edge from the end of reset on
  always @(posedge core_clk) begin
    if (rst_n === 1'b1 || (no_reset && $realtime > 200.0)) begin
      checked++;
      if (out_valid === 1'b1) bytes++;
      if ($isunknown({out_clk, out_valid, out_data, scan_out})) begin
        unknown++;
        if (unknown <= 10)
          $display("[%0t] xprop: unknown output: out_clk %b out_valid %b out_data %b scan_out %b",
                   $time, out_clk, out_valid, out_data, scan_out);
      end
    end
  end

  initial begin
    no_reset = $test$plusargs("no_reset");
    if (no_reset) begin
      $display("xprop: rst_n is never asserted");
      rst_n = 1'b1;
    end else begin
      repeat (20) @(posedge core_clk);
      #1.0 rst_n = 1'b1;
    end
    #(LANE_PERIOD * LANE_WORDS);
    if (unknown == 0 && checked > 0) begin
      $display("XPROP PASS: chip outputs known on %0d core clock edges after reset, out_valid on %0d",
               checked, bytes);
    end else begin
      $display("XPROP FAIL: chip outputs unknown on %0d of %0d core clock edges", unknown, checked);
      $error("unknown chip outputs");
    end
    $finish;
  end

endmodule
