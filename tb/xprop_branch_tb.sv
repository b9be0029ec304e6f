// Known outputs of the partition after reset, in four states

`timescale 1ns / 1ps

module xprop_branch_tb;

  localparam real CORE_PERIOD = 8.51;
  localparam real LANE_PERIOD = 20.0;
  localparam int LANE_WORDS = 2400;
  localparam int TAG_WORD = 200;

  logic        core_clk = 1'b0;
  logic        lane_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [11:0] lane_data = '0;
  logic        lane_frame = 1'b0;
  logic        cfg_wr = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  logic        slot_go = 1'b0;
  logic        dec_valid = 1'b0;
  logic [2:0]  dec_i = '0;
  logic [2:0]  dec_q = '0;
  logic        ctl_valid, ctl_start, ctl_overflow, slot_ready, br_valid, sts_live, sts_locked;
  logic        scan_out_lane, scan_out_core;
  logic [23:0] ctl_word;
  logic [15:0] br_i, br_q, br_gain;
  logic [3:0]  valid_delay = '0;
  int          checked = 0;
  int          unknown = 0;
  int          slots = 0;
  int          outputs = 0;
  bit          no_reset = 1'b0;

  mrc_branch dut (
    .lane_clk      (lane_clk),
    .lane_data     (lane_data),
    .lane_frame    (lane_frame),
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .cfg_wr        (cfg_wr),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .ctl_valid     (ctl_valid),
    .ctl_ready     (1'b1),
    .ctl_word      (ctl_word),
    .ctl_start     (ctl_start),
    .ctl_overflow  (ctl_overflow),
    .slot_ready    (slot_ready),
    .slot_go       (slot_go),
    .slot_drop     (1'b0),
    .br_valid      (br_valid),
    .br_i          (br_i),
    .br_q          (br_q),
    .br_gain       (br_gain),
    .dec_valid     (dec_valid),
    .dec_i         (dec_i),
    .dec_q         (dec_q),
    .sts_live      (sts_live),
    .sts_locked    (sts_locked),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in_lane  (1'b0),
    .scan_out_lane (scan_out_lane),
    .scan_in_core  (1'b0),
    .scan_out_core (scan_out_core)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // Random samples with one frame tag and one control word
  initial begin
    logic [25:0] word;
    for (int index = 0; index < LANE_WORDS; index++) begin
      word = {2'b00, 12'($urandom_range(1, 4095)), 12'($urandom_range(1, 4095))};
      if (index == 60) word[25:24] = 2'b10;
      if (index == TAG_WORD) word[25:24] = 2'b01;
      lane_data = word[11:0];
      lane_frame = word[24];
      #(LANE_PERIOD / 4.0) lane_clk = 1'b1;
      #(LANE_PERIOD / 4.0);
      lane_data = word[23:12];
      lane_frame = word[25];
      #(LANE_PERIOD / 4.0) lane_clk = 1'b0;
      #(LANE_PERIOD / 4.0);
    end
  end

  // Slots every fourth cycle while ready, decisions three cycles after each output
  always @(posedge core_clk) begin
    slot_go <= 1'b0;
    if (rst_n && slot_ready === 1'b1 && slots % 4 == 0) slot_go <= 1'b1;
    slots <= slots + 1;
    valid_delay <= {valid_delay[2:0], br_valid === 1'b1};
    if (br_valid === 1'b1) outputs <= outputs + 1;
    dec_valid <= valid_delay[2];
    dec_i <= 3'($urandom_range(0, 7));
    dec_q <= 3'($urandom_range(0, 7));
  end

  // Every output must be known on every core clock edge from the end of reset on
  always @(posedge core_clk) begin
    if (rst_n === 1'b1 || (no_reset && $realtime > 200.0)) begin
      checked++;
      if ($isunknown({ctl_valid, ctl_word, ctl_start, ctl_overflow, slot_ready, br_valid, br_i, br_q,
                      br_gain, sts_live, sts_locked, scan_out_lane, scan_out_core})) begin
        unknown++;
        if (unknown <= 10)
          $display("[%0t] xprop: unknown output: ctl_valid %b ctl_start %b ctl_overflow %b slot_ready %b br_valid %b sts_live %b sts_locked %b scan_out %b%b br_gain %h",
                   $time, ctl_valid, ctl_start, ctl_overflow, slot_ready, br_valid, sts_live, sts_locked,
                   scan_out_lane, scan_out_core, br_gain);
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

    // Enable the branch
    repeat (8) @(posedge core_clk);
    #1.0 cfg_wr = 1'b1;
    cfg_addr = 8'h00;
    cfg_wdata = 16'h0001;
    @(posedge core_clk);
    #1.0 cfg_wr = 1'b0;
    #(LANE_PERIOD * LANE_WORDS);
    if (unknown == 0 && checked > 0) begin
      $display("XPROP PASS: partition outputs known on %0d core clock edges after reset, br_valid on %0d",
               checked, outputs);
    end else begin
      $display("XPROP FAIL: partition outputs unknown on %0d of %0d core clock edges", unknown, checked);
      $error("unknown partition outputs");
    end
    $finish;
  end

endmodule
