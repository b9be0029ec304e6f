// Chip core inside the pad ring

module mrc_core #(
  parameter int BRANCH_LATENCY = 11
) (
  input  logic            core_clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            scan_en,
  input  logic [7:0]      scan_in,
  output logic [7:0]      scan_out,
  input  logic [3:0]      lane_clk,
  input  logic [3:0][11:0] lane_data,
  input  logic [3:0]      lane_frame,
  output logic            out_clk,
  output logic [7:0]      out_data,
  output logic            out_valid
);

  logic core_rst_n;
  logic out_rst_n;
  logic datapath_enable;
  logic combine_clk;
  logic format_clk;

  logic        ctl_valid;
  logic        ctl_ready;
  logic [23:0] ctl_word;
  logic        ctl_start;
  logic        ctl_overflow;
  logic        write_valid;
  logic [3:0]  write_target;
  logic [8:0]  write_addr;
  logic [15:0] write_data;
  logic [1:0]  mode;
  logic [8:0]  drop_time;
  logic [3:0]  branch_enable;
  logic [3:0]  cfg_wr;
  logic [7:0]  cfg_addr;
  logic [15:0] cfg_wdata;

  logic [3:0]       slot_ready;
  logic [3:0][1:0]  slot_tag;
  logic [3:0]       slot_go;
  logic [3:0]       slot_drop;
  logic [3:0]       sts_live;
  logic [3:0]       symbol_mask;
  logic             slot_busy;
  logic [3:0]       br_valid;
  logic [3:0][15:0] br_i;
  logic [3:0][15:0] br_q;
  logic [3:0][15:0] br_gain;
  logic             dec_valid;
  logic [2:0]       dec_i;
  logic [2:0]       dec_q;

  logic               sum_valid;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic [17:0]        gain_sum;
  logic               combine_busy;
  logic [12:0]        gain_reciprocal;
  logic [4:0]         gain_shift;
  logic               soft_valid;
  logic [7:0]         soft_i;
  logic [7:0]         soft_q;
  logic               normalize_busy;
  logic               symbol_valid;
  logic [15:0]        symbol;
  logic               symbol_pop;
  logic               format_busy;

  // Synchronize resets
  reset_sync u_reset_sync_core (
    .clk       (core_clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  reset_sync u_reset_sync_out (
    .clk       (core_clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (out_rst_n)
  );

  // Gate the datapath clocks when idle
  // Take the enable straight from register outputs rather than from a register of its own.
  // The gate then passes every edge at which some datapath register would change.
  assign datapath_enable = slot_busy || combine_busy || normalize_busy || symbol_valid || format_busy;

  clock_gate u_clock_gate_combine (
    .clk         (core_clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (combine_clk)
  );

  clock_gate u_clock_gate_format (
    .clk         (core_clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (format_clk)
  );

  // Parse packets from branch 0
  packet_parser u_parser (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .ctl_valid    (ctl_valid),
    .ctl_word     (ctl_word),
    .ctl_start    (ctl_start),
    .ctl_overflow (ctl_overflow),
    .ctl_ready    (ctl_ready),
    .write_valid  (write_valid),
    .write_target (write_target),
    .write_addr   (write_addr),
    .write_data   (write_data)
  );

  config_bus u_config (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .write_valid   (write_valid),
    .write_target  (write_target),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .mode          (mode),
    .drop_time     (drop_time),
    .branch_enable (branch_enable),
    .cfg_wr        (cfg_wr),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata)
  );

  // Fire slots
  slot_control #(
    .BRANCH_LATENCY (BRANCH_LATENCY)
  ) u_slot_control (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .branch_enable (branch_enable),
    .drop_time     (drop_time),
    .slot_ready    (slot_ready),
    .sts_live      (sts_live),
    .slot_tag      (slot_tag),
    .slot_go       (slot_go),
    .slot_drop     (slot_drop),
    .symbol_mask   (symbol_mask),
    .busy          (slot_busy)
  );

  // Combine and decide
  combiner u_combiner (
    .clk         (combine_clk),
    .rst_n       (core_rst_n),
    .mode        (mode),
    .symbol_mask (symbol_mask),
    .br_valid    (br_valid),
    .br_i        (br_i),
    .br_q        (br_q),
    .br_gain     (br_gain),
    .dec_valid   (dec_valid),
    .dec_i       (dec_i),
    .dec_q       (dec_q),
    .sum_valid   (sum_valid),
    .sum_i       (sum_i),
    .sum_q       (sum_q),
    .gain_sum    (gain_sum),
    .busy        (combine_busy)
  );

  // Normalize the soft output
  reciprocal u_reciprocal (
    .clk             (combine_clk),
    .rst_n           (core_rst_n),
    .gain_sum        (gain_sum),
    .gain_reciprocal (gain_reciprocal),
    .gain_shift      (gain_shift)
  );

  normalizer u_normalizer (
    .clk             (combine_clk),
    .rst_n           (core_rst_n),
    .sum_valid       (sum_valid),
    .sum_i           (sum_i),
    .sum_q           (sum_q),
    .gain_sum        (gain_sum),
    .gain_reciprocal (gain_reciprocal),
    .gain_shift      (gain_shift),
    .dec_i           (dec_i),
    .dec_q           (dec_q),
    .soft_valid      (soft_valid),
    .soft_i          (soft_i),
    .soft_q          (soft_q),
    .busy            (normalize_busy)
  );

  // Queue symbols for the link
  symbol_fifo u_symbol_fifo (
    .clk         (format_clk),
    .rst_n       (out_rst_n),
    .write_valid (soft_valid),
    .write_data  ({soft_i, soft_q}),
    .read_pop    (symbol_pop),
    .read_valid  (symbol_valid),
    .read_data   (symbol)
  );

  output_formatter u_formatter (
    .clk          (format_clk),
    .free_clk     (core_clk),
    .rst_n        (out_rst_n),
    .symbol_valid (symbol_valid),
    .symbol       (symbol),
    .symbol_pop   (symbol_pop),
    .out_clk      (out_clk),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .busy         (format_busy)
  );

  // Leave scan outputs at zero until the chains are stitched
  assign scan_out = 8'h00;

  // Connect the branch partitions
  // Only branch 0's control words are parsed. The other control-word FIFOs are never popped.
  mrc_branch u_branch0 (
    .lane_clk      (lane_clk[0]),
    .lane_data     (lane_data[0]),
    .lane_frame    (lane_frame[0]),
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .cfg_wr        (cfg_wr[0]),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .ctl_valid     (ctl_valid),
    .ctl_ready     (ctl_ready),
    .ctl_word      (ctl_word),
    .ctl_start     (ctl_start),
    .ctl_overflow  (ctl_overflow),
    .slot_ready    (slot_ready[0]),
    .slot_tag      (slot_tag[0]),
    .slot_go       (slot_go[0]),
    .slot_drop     (slot_drop[0]),
    .br_valid      (br_valid[0]),
    .br_i          (br_i[0]),
    .br_q          (br_q[0]),
    .br_gain       (br_gain[0]),
    .dec_valid     (dec_valid),
    .dec_i         (dec_i),
    .dec_q         (dec_q),
    .sts_live      (sts_live[0]),
    .sts_locked    (),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in_lane  (scan_in[0]),
    .scan_out_lane (),
    .scan_in_core  (scan_in[4]),
    .scan_out_core ()
  );

  mrc_branch u_branch1 (
    .lane_clk      (lane_clk[1]),
    .lane_data     (lane_data[1]),
    .lane_frame    (lane_frame[1]),
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .cfg_wr        (cfg_wr[1]),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .ctl_valid     (),
    .ctl_ready     (1'b0),
    .ctl_word      (),
    .ctl_start     (),
    .ctl_overflow  (),
    .slot_ready    (slot_ready[1]),
    .slot_tag      (slot_tag[1]),
    .slot_go       (slot_go[1]),
    .slot_drop     (slot_drop[1]),
    .br_valid      (br_valid[1]),
    .br_i          (br_i[1]),
    .br_q          (br_q[1]),
    .br_gain       (br_gain[1]),
    .dec_valid     (dec_valid),
    .dec_i         (dec_i),
    .dec_q         (dec_q),
    .sts_live      (sts_live[1]),
    .sts_locked    (),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in_lane  (scan_in[1]),
    .scan_out_lane (),
    .scan_in_core  (scan_in[5]),
    .scan_out_core ()
  );

  mrc_branch u_branch2 (
    .lane_clk      (lane_clk[2]),
    .lane_data     (lane_data[2]),
    .lane_frame    (lane_frame[2]),
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .cfg_wr        (cfg_wr[2]),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .ctl_valid     (),
    .ctl_ready     (1'b0),
    .ctl_word      (),
    .ctl_start     (),
    .ctl_overflow  (),
    .slot_ready    (slot_ready[2]),
    .slot_tag      (slot_tag[2]),
    .slot_go       (slot_go[2]),
    .slot_drop     (slot_drop[2]),
    .br_valid      (br_valid[2]),
    .br_i          (br_i[2]),
    .br_q          (br_q[2]),
    .br_gain       (br_gain[2]),
    .dec_valid     (dec_valid),
    .dec_i         (dec_i),
    .dec_q         (dec_q),
    .sts_live      (sts_live[2]),
    .sts_locked    (),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in_lane  (scan_in[2]),
    .scan_out_lane (),
    .scan_in_core  (scan_in[6]),
    .scan_out_core ()
  );

  mrc_branch u_branch3 (
    .lane_clk      (lane_clk[3]),
    .lane_data     (lane_data[3]),
    .lane_frame    (lane_frame[3]),
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .cfg_wr        (cfg_wr[3]),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .ctl_valid     (),
    .ctl_ready     (1'b0),
    .ctl_word      (),
    .ctl_start     (),
    .ctl_overflow  (),
    .slot_ready    (slot_ready[3]),
    .slot_tag      (slot_tag[3]),
    .slot_go       (slot_go[3]),
    .slot_drop     (slot_drop[3]),
    .br_valid      (br_valid[3]),
    .br_i          (br_i[3]),
    .br_q          (br_q[3]),
    .br_gain       (br_gain[3]),
    .dec_valid     (dec_valid),
    .dec_i         (dec_i),
    .dec_q         (dec_q),
    .sts_live      (sts_live[3]),
    .sts_locked    (),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in_lane  (scan_in[3]),
    .scan_out_lane (),
    .scan_in_core  (scan_in[7]),
    .scan_out_core ()
  );

endmodule
