// Derotator

module derotator #(
  parameter int FLAG_BITS = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [9:0]           phase,
  input  logic                 lead,
  input  logic                 in_valid,
  input  logic                 in_quad,
  input  logic [FLAG_BITS-1:0] in_flags,
  input  logic signed [15:0]   y,
  output logic                 ahead_valid,
  output logic                 out_valid,
  output logic [FLAG_BITS-1:0] out_flags,
  output logic signed [15:0]   z_i,
  output logic signed [15:0]   z_q
);

  // yi arrives one cycle ahead of yq. Its two products wait in registers,
  // and the products of yq are added to them in the next cycle:
  //   zi = yi cos + yq sin
  //   zq = yq cos - yi sin

  logic signed [11:0]   cosine;
  logic signed [11:0]   sine;
  logic signed [11:0]   cosine_reg;
  logic signed [11:0]   sine_reg;
  logic signed [27:0]   by_cosine;
  logic signed [27:0]   by_sine;
  logic signed [27:0]   held_cosine;
  logic signed [27:0]   held_sine;
  logic signed [28:0]   z_i_full;
  logic signed [28:0]   z_q_full;
  logic signed [17:0]   z_i_scaled;
  logic signed [17:0]   z_q_scaled;

  sincos_table u_table (
    .phase  (phase),
    .cosine (cosine),
    .sine   (sine)
  );

  // Load the coefficients for the slot that arrives next
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine_reg <= '0;
      sine_reg <= '0;
    end else if (lead) begin
      cosine_reg <= cosine;
      sine_reg <= sine;
    end
  end

  assign by_cosine = 28'(y) * 28'(cosine_reg);
  assign by_sine = 28'(y) * 28'(sine_reg);

  // Keep the products of yi
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_cosine <= '0;
      held_sine <= '0;
    end else begin
      held_cosine <= by_cosine;
      held_sine <= by_sine;
    end
  end

  // Add the products of yq, scale by 2^-11 and saturate
  assign z_i_full = 29'(held_cosine) + 29'(by_sine);
  assign z_q_full = 29'(by_cosine) - 29'(held_sine);
  assign z_i_scaled = 18'(z_i_full >>> 11);
  assign z_q_scaled = 18'(z_q_full >>> 11);

  function automatic logic signed [15:0] clamp16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      clamp16 = 16'sh7fff;
    end else if (value < -18'sd32768) begin
      clamp16 = -16'sh8000;
    end else begin
      clamp16 = 16'(value);
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_flags <= '0;
      z_i <= '0;
      z_q <= '0;
    end else begin
      out_valid <= in_valid && in_quad;
      if (in_valid && in_quad) begin
        out_flags <= in_flags;
        z_i <= clamp16(z_i_scaled);
        z_q <= clamp16(z_q_scaled);
      end
    end
  end

  assign ahead_valid = in_valid && in_quad;

endmodule
