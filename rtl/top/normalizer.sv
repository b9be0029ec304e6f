// Soft output normalization

module normalizer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sum_valid,
  input  logic signed [17:0] sum_i,
  input  logic signed [17:0] sum_q,
  input  logic [17:0]        gain_sum,
  input  logic [12:0]        gain_reciprocal,
  input  logic [4:0]         gain_shift,
  input  logic [2:0]         dec_i,
  input  logic [2:0]         dec_q,
  output logic               soft_valid,
  output logic [7:0]         soft_i,
  output logic [7:0]         soft_q,
  output logic               busy
);

  // 16 S / G = S x gain_reciprocal / 2^(26 - gain_shift)
  localparam int SCALE_SHIFT = 26;

  logic               product_valid;
  logic               product_zero;
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;
  logic [4:0]         product_shift;
  logic               scaled_valid;
  logic               scaled_zero;
  logic signed [23:0] scaled_i;
  logic signed [23:0] scaled_q;
  logic [2:0]         scaled_code_i;
  logic [2:0]         scaled_code_q;

  // Multiply by the reciprocal
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_zero <= 1'b0;
      product_i <= '0;
      product_q <= '0;
      product_shift <= '0;
    end else begin
      product_valid <= sum_valid;
      if (sum_valid) begin
        product_zero <= gain_sum == 18'd0;
        product_i <= 32'(sum_i) * signed'({19'd0, gain_reciprocal});
        product_q <= 32'(sum_q) * signed'({19'd0, gain_reciprocal});
        product_shift <= 5'(SCALE_SHIFT - 1) - gain_shift;
      end
    end
  end

  // Shift to one bit below the output scale
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
      scaled_zero <= 1'b0;
      scaled_i <= '0;
      scaled_q <= '0;
      scaled_code_i <= '0;
      scaled_code_q <= '0;
    end else begin
      scaled_valid <= product_valid;
      if (product_valid) begin
        scaled_zero <= product_zero;
        scaled_i <= 24'(product_i >>> product_shift);
        scaled_q <= 24'(product_q >>> product_shift);
        scaled_code_i <= dec_i;
        scaled_code_q <= dec_q;
      end
    end
  end

  // Round half up and limit to the decision's interval
  // Hold the soft value inside the interval of its decision, because a reciprocal that lags a
  // step of G can move it past a threshold that the decision, made with G itself, did not
  // cross. Code c is level 2c - 7, so its interval is 32c - 127 to 32c - 97, which also keeps
  // the value within +-127.
  function automatic logic [7:0] round_limit(input logic signed [23:0] scaled, input logic [2:0] code);
    logic signed [23:0] rounded;
    logic signed [9:0]  low;
    logic signed [9:0]  high;
    rounded = (scaled + 24'sd1) >>> 1;
    low = signed'({2'b00, code, 5'd0}) - 10'sd127;
    high = signed'({2'b00, code, 5'd0}) - 10'sd97;
    if (rounded > 24'(high)) begin
      return high[7:0];
    end else if (rounded < 24'(low)) begin
      return low[7:0];
    end
    return rounded[7:0];
  endfunction

  assign soft_valid = scaled_valid;
  assign soft_i = scaled_zero ? 8'd0 : round_limit(scaled_i, scaled_code_i);
  assign soft_q = scaled_zero ? 8'd0 : round_limit(scaled_q, scaled_code_q);
  assign busy = product_valid || scaled_valid;

endmodule
