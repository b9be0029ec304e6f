// Timing error detector

module timing_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               symbol_valid,
  input  logic               decision_ok,
  input  logic [2:0]         dec_i,
  input  logic [2:0]         dec_q,
  input  logic signed [15:0] mid_i,
  input  logic signed [15:0] mid_q,
  input  logic               mid_skip,
  output logic               err_valid,
  output logic signed [21:0] err
);

  // With levels 2c - 7, d(k-1) - d(k) is twice the difference of the codes.

  logic [2:0]         last_i;
  logic [2:0]         last_q;
  logic               last_ok;
  logic signed [3:0]  change_i;
  logic signed [3:0]  change_q;
  logic               product_valid;
  logic signed [19:0] product_i;
  logic signed [19:0] product_q;

  assign change_i = signed'({1'b0, last_i}) - signed'({1'b0, dec_i});
  assign change_q = signed'({1'b0, last_q}) - signed'({1'b0, dec_q});

  // Keep the previous decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_i <= '0;
      last_q <= '0;
      last_ok <= 1'b0;
    end else if (symbol_valid) begin
      last_i <= dec_i;
      last_q <= dec_q;
      last_ok <= decision_ok;
    end
  end

  // Multiply the mid sample by the change of the decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_i <= '0;
      product_q <= '0;
    end else begin
      product_valid <= decision_ok && last_ok && !mid_skip;
      if (decision_ok) begin
        product_i <= 20'(mid_i) * 20'(change_i);
        product_q <= 20'(mid_q) * 20'(change_q);
      end
    end
  end

  // Add and double
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err <= '0;
    end else begin
      err_valid <= product_valid;
      if (product_valid) begin
        err <= (22'(product_i) + 22'(product_q)) <<< 1;
      end
    end
  end

endmodule
