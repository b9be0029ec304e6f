// Background reciprocal of the gain sum

module reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [17:0] gain_sum,
  output logic [12:0] gain_reciprocal,
  output logic [4:0]  gain_shift
);

  localparam int QUOTIENT_BITS = 13;

  logic [3:0]  step;
  logic [17:0] divisor;
  logic [17:0] remainder;
  logic [11:0] quotient;
  logic [4:0]  shift;
  logic [4:0]  lead_zeros;
  logic [18:0] trial;
  logic        trial_fits;

  // Normalize the gain sum so that its top bit is set
  always_comb begin
    lead_zeros = '0;
    for (int k = 0; k < 18; k++) begin
      if (gain_sum[k]) begin
        lead_zeros = 5'(17 - k);
      end
    end
  end

  // Divide 2^30 - 1 by the normalized divisor, one quotient bit a cycle
  // The first partial remainder is the dividend's top 17 ones, below any normalized divisor.
  // Thirteen steps therefore give the whole quotient.
  assign trial = {remainder, 1'b1};
  assign trial_fits = trial >= {1'b0, divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      divisor <= '0;
      remainder <= '0;
      quotient <= '0;
      shift <= '0;
      gain_reciprocal <= '0;
      gain_shift <= '0;
    end else if (step == 4'd0) begin
      // Wait here while the gain sum is zero. A symbol without gain then neither clears the
      // reciprocal nor delays the next one.
      step <= (gain_sum == 18'd0) ? 4'd0 : 4'd1;
      divisor <= gain_sum << lead_zeros;
      remainder <= 18'h1FFFF;
      quotient <= '0;
      shift <= lead_zeros;
    end else begin
      remainder <= trial_fits ? 18'(trial - {1'b0, divisor}) : trial[17:0];
      quotient <= {quotient[10:0], trial_fits};
      if (step == 4'(QUOTIENT_BITS)) begin
        step <= 4'd0;
        gain_reciprocal <= {quotient, trial_fits};
        gain_shift <= shift;
      end else begin
        step <= step + 4'd1;
      end
    end
  end

endmodule
