// Numerically controlled oscillator

module nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic [23:0] freq,
  input  logic        step_valid,
  input  logic [23:0] step,
  output logic        stepped,
  output logic [9:0]  phase
);

  logic [23:0] theta;
  logic [23:0] advance_term;
  logic [23:0] step_term;

  // Advance by freq once a slot and add each loop correction once
  assign advance_term = advance ? freq : '0;
  assign step_term = step_valid ? step : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta <= '0;
      stepped <= 1'b0;
    end else begin
      theta <= theta + advance_term + step_term;
      stepped <= step_valid;
    end
  end

  assign phase = theta[23:14];

endmodule
