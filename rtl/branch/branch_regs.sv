// Branch configuration registers

module branch_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        cfg_wr,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        enable,
  output logic        lane_reset,
  output logic        core_reset,
  output logic [3:0]  tkp,
  output logic [3:0]  tki,
  output logic [3:0]  pkp,
  output logic [3:0]  pki,
  output logic [3:0]  wmu,
  output logic [15:0] weight_init,
  output logic [15:0] freq_init,
  output logic [3:0]  cwin,
  output logic        csteer
);

  localparam logic [7:0] BR_CTRL = 8'h00;
  localparam logic [7:0] TIMING_GAIN = 8'h01;
  localparam logic [7:0] PHASE_GAIN = 8'h02;
  localparam logic [7:0] WEIGHT_GAIN = 8'h03;
  localparam logic [7:0] WEIGHT_INIT = 8'h04;
  localparam logic [7:0] FREQ_INIT = 8'h05;
  localparam logic [7:0] CORR_CTRL = 8'h06;

  logic control_write;

  assign control_write = cfg_wr && (cfg_addr == BR_CTRL);

  // Soft reset pulses, blocked in test mode so that scan shift resets nothing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_reset <= 1'b0;
      core_reset <= 1'b0;
    end else begin
      lane_reset <= control_write && cfg_wdata[1] && !test_mode;
      core_reset <= control_write && cfg_wdata[2] && !test_mode;
    end
  end

  // Register writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      tkp <= 4'd7;
      tki <= 4'd13;
      pkp <= 4'd9;
      pki <= 4'd3;
      wmu <= 4'd10;
      weight_init <= 16'h0400;
      freq_init <= 16'h0000;
      cwin <= 4'd8;
      csteer <= 1'b1;
    end else if (cfg_wr) begin
      case (cfg_addr)
        BR_CTRL: begin
          enable <= cfg_wdata[0];
        end
        TIMING_GAIN: begin
          tkp <= cfg_wdata[3:0];
          tki <= cfg_wdata[7:4];
        end
        PHASE_GAIN: begin
          pkp <= cfg_wdata[3:0];
          pki <= cfg_wdata[7:4];
        end
        WEIGHT_GAIN: begin
          wmu <= cfg_wdata[3:0];
        end
        WEIGHT_INIT: begin
          weight_init <= cfg_wdata;
        end
        FREQ_INIT: begin
          freq_init <= cfg_wdata;
        end
        CORR_CTRL: begin
          cwin <= cfg_wdata[3:0];
          csteer <= cfg_wdata[4];
        end
        default: begin
        end
      endcase
    end
  end

endmodule
