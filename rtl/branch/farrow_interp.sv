// Cubic Farrow interpolator

module farrow_interp #(
  parameter int FLAG_BITS = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [FLAG_BITS-1:0] in_flags,
  input  logic [3:0][11:0]     in_i,
  input  logic [3:0][11:0]     in_q,
  input  logic [15:0]          mu,
  output logic                 advance,
  output logic                 lead,
  output logic                 out_valid,
  output logic                 out_quad,
  output logic [FLAG_BITS-1:0] out_flags,
  output logic signed [15:0]   y
);

  // The polynomial is built on six times its coefficients, so that every
  // coefficient is an integer, and the division by 6 moves into mu / 6.
  // I takes the window cycle and Q the next one. Intermediate terms keep
  // one fraction bit, which holds y within 1 LSB of the exact cubic.

  logic [3:0][11:0]     q_hold;
  logic                 q_turn;
  logic [3:0][11:0]     window;
  logic signed [11:0]   x_early;
  logic signed [11:0]   x_base;
  logic signed [11:0]   x_next;
  logic signed [11:0]   x_late;

  logic                 valid_1;
  logic                 quad_1;
  logic [FLAG_BITS-1:0] flags_1;
  logic [15:0]          mu_1;
  logic signed [11:0]   v0_1;
  logic signed [15:0]   v1_1;
  logic signed [15:0]   v2_1;
  logic signed [14:0]   v3_1;

  logic                 valid_2;
  logic                 quad_2;
  logic [FLAG_BITS-1:0] flags_2;
  logic [15:0]          mu_2;
  logic [16:0]          mu6_2;
  logic signed [11:0]   v0_2;
  logic signed [15:0]   v1_2;
  logic signed [17:0]   t2_2;

  logic                 valid_3;
  logic                 quad_3;
  logic [FLAG_BITS-1:0] flags_3;
  logic [16:0]          mu6_3;
  logic signed [11:0]   v0_3;
  logic signed [17:0]   t1_3;

  logic                 valid_4;
  logic                 quad_4;
  logic [FLAG_BITS-1:0] flags_4;
  logic signed [18:0]   y_4;

  logic [32:0]          mu6_full;
  logic signed [32:0]   sum_2;
  logic signed [35:0]   sum_3;
  logic signed [36:0]   sum_4;
  logic signed [15:0]   y_clamped;

  // Hold Q for the second cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_hold <= '0;
      q_turn <= 1'b0;
    end else begin
      q_turn <= in_valid;
      if (in_valid) begin
        q_hold <= in_q;
      end
    end
  end

  assign window = q_turn ? q_hold : in_i;
  assign x_early = signed'(window[0]);
  assign x_base = signed'(window[1]);
  assign x_next = signed'(window[2]);
  assign x_late = signed'(window[3]);

  // Form six times the coefficients
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      quad_1 <= 1'b0;
      flags_1 <= '0;
      mu_1 <= '0;
      v0_1 <= '0;
      v1_1 <= '0;
      v2_1 <= '0;
      v3_1 <= '0;
    end else begin
      valid_1 <= in_valid || q_turn;
      quad_1 <= q_turn;
      if (in_valid) begin
        flags_1 <= in_flags;
        mu_1 <= mu;
      end
      v0_1 <= x_base;
      v1_1 <= 16'sd6 * 16'(x_next) - 16'sd2 * 16'(x_early) - 16'sd3 * 16'(x_base) - 16'(x_late);
      v2_1 <= 16'sd3 * (16'(x_early) + 16'(x_next)) - 16'sd6 * 16'(x_base);
      v3_1 <= 15'(x_late) - 15'(x_early) + 15'sd3 * (15'(x_base) - 15'(x_next));
    end
  end

  // Multiply v3 by mu and add v2
  assign sum_2 = (33'(v2_1) <<< 16) + 33'(v3_1) * signed'({17'd0, mu_1}) + 33'sd16384;
  assign mu6_full = 33'(mu_1) * 33'd43691 + 33'd16384;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      quad_2 <= 1'b0;
      flags_2 <= '0;
      mu_2 <= '0;
      mu6_2 <= '0;
      v0_2 <= '0;
      v1_2 <= '0;
      t2_2 <= '0;
    end else begin
      valid_2 <= valid_1;
      quad_2 <= quad_1;
      flags_2 <= flags_1;
      mu_2 <= mu_1;
      mu6_2 <= 17'(mu6_full >> 15);
      v0_2 <= v0_1;
      v1_2 <= v1_1;
      t2_2 <= 18'(sum_2 >>> 15);
    end
  end

  // Multiply by mu and add v1
  assign sum_3 = (36'(v1_2) <<< 17) + 36'(t2_2) * signed'({20'd0, mu_2}) + 36'sd32768;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      quad_3 <= 1'b0;
      flags_3 <= '0;
      mu6_3 <= '0;
      v0_3 <= '0;
      t1_3 <= '0;
    end else begin
      valid_3 <= valid_2;
      quad_3 <= quad_2;
      flags_3 <= flags_2;
      mu6_3 <= mu6_2;
      v0_3 <= v0_2;
      t1_3 <= 18'(sum_3 >>> 16);
    end
  end

  // Multiply by mu / 6 and add v0, at three fraction bits
  assign sum_4 = (37'(v0_3) <<< 20) + 37'(t1_3) * signed'({20'd0, mu6_3}) + 37'sd65536;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
      quad_4 <= 1'b0;
      flags_4 <= '0;
      y_4 <= '0;
    end else begin
      valid_4 <= valid_3;
      quad_4 <= quad_3;
      flags_4 <= flags_3;
      y_4 <= 19'(sum_4 >>> 17);
    end
  end

  // Saturate; I leaves one cycle ahead of Q
  always_comb begin
    if (y_4 > 19'sd32767) begin
      y_clamped = 16'sh7fff;
    end else if (y_4 < -19'sd32768) begin
      y_clamped = -16'sh8000;
    end else begin
      y_clamped = 16'(y_4);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_quad <= 1'b0;
      out_flags <= '0;
      y <= '0;
    end else begin
      out_valid <= valid_4;
      out_quad <= quad_4;
      out_flags <= flags_4;
      y <= y_clamped;
    end
  end

  // Mark the I part of a slot three and two cycles before it leaves
  assign advance = valid_3 && !quad_3;
  assign lead = valid_4 && !quad_4;

endmodule
