// Miter of the configuration path with and without a changed packet parser
//
// Side a holds the packet parser, side b a copy of it with one change. Both feed the
// configuration bus, and each of the bus's four branch outputs passes a port register,
// as at the partition's ports, into a copy of the branch registers. The inputs of the
// control-word interface are free in every cycle, so the proof covers every sequence
// that the partition's FIFO could present, and more. Each cycle the miter compares
// ctl_ready, the top registers, the branch enables and every branch register output.

module parser_target_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        ctl_valid,
  input logic [23:0] ctl_word,
  input logic        ctl_start,
  input logic        ctl_overflow
);

  logic             ready_a;
  logic             ready_b;
  logic [1:0]       mode_a;
  logic [1:0]       mode_b;
  logic [8:0]       drop_a;
  logic [8:0]       drop_b;
  logic [3:0]       enable_a;
  logic [3:0]       enable_b;
  logic [3:0][63:0] regs_a;
  logic [3:0][63:0] regs_b;

  parser_target_side #(.CHANGED(0)) u_a (
    .clk, .rst_n, .test_mode, .ctl_valid, .ctl_word, .ctl_start, .ctl_overflow,
    .ready (ready_a), .mode (mode_a), .drop_time (drop_a), .branch_enable (enable_a), .regs (regs_a)
  );

  parser_target_side #(.CHANGED(1)) u_b (
    .clk, .rst_n, .test_mode, .ctl_valid, .ctl_word, .ctl_start, .ctl_overflow,
    .ready (ready_b), .mode (mode_b), .drop_time (drop_b), .branch_enable (enable_b), .regs (regs_b)
  );

  // One property over every compared output, which the prover settles faster than five
  always_comb begin
    assert ({ready_a, mode_a, drop_a, enable_a, regs_a} == {ready_b, mode_b, drop_b, enable_b, regs_b});
  end

endmodule

module parser_target_side #(
  parameter bit CHANGED = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             ctl_valid,
  input  logic [23:0]      ctl_word,
  input  logic             ctl_start,
  input  logic             ctl_overflow,
  output logic             ready,
  output logic [1:0]       mode,
  output logic [8:0]       drop_time,
  output logic [3:0]       branch_enable,
  output logic [3:0][63:0] regs
);

  logic        write_valid;
  logic [3:0]  write_target;
  logic [8:0]  write_addr;
  logic [15:0] write_data;
  logic [3:0]  cfg_wr;
  logic [7:0]  cfg_addr;
  logic [15:0] cfg_wdata;

  if (CHANGED) begin : g_changed
    packet_parser_changed u_parser (
      .clk, .rst_n, .ctl_valid, .ctl_word, .ctl_start, .ctl_overflow, .ctl_ready (ready),
      .write_valid, .write_target, .write_addr, .write_data
    );
  end else begin : g_original
    packet_parser u_parser (
      .clk, .rst_n, .ctl_valid, .ctl_word, .ctl_start, .ctl_overflow, .ctl_ready (ready),
      .write_valid, .write_target, .write_addr, .write_data
    );
  end

  config_bus u_config (
    .clk, .rst_n, .write_valid, .write_target, .write_addr, .write_data, .mode, .drop_time, .branch_enable,
    .cfg_wr, .cfg_addr, .cfg_wdata
  );

  for (genvar b = 0; b < 4; b++) begin : g_branch
    logic        wr_port;
    logic [7:0]  addr_port;
    logic [15:0] wdata_port;
    logic        enable;
    logic        lane_reset;
    logic        core_reset;
    logic        csteer;
    logic [3:0]  tkp;
    logic [3:0]  tki;
    logic [3:0]  pkp;
    logic [3:0]  pki;
    logic [3:0]  wmu;
    logic [3:0]  cwin;
    logic [15:0] weight_init;
    logic [15:0] freq_init;

    // The partition's port registers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wr_port <= 1'b0;
        addr_port <= '0;
        wdata_port <= '0;
      end else begin
        wr_port <= cfg_wr[b];
        addr_port <= cfg_addr;
        wdata_port <= cfg_wdata;
      end
    end

    branch_regs u_regs (
      .clk, .rst_n, .test_mode, .cfg_wr (wr_port), .cfg_addr (addr_port), .cfg_wdata (wdata_port), .enable,
      .lane_reset, .core_reset, .tkp, .tki, .pkp, .pki, .wmu, .weight_init, .freq_init, .cwin, .csteer
    );

    assign regs[b] = {enable, lane_reset, core_reset, csteer, tkp, tki, pkp, pki, wmu, cwin, weight_init, freq_init};
  end

endmodule
