// Phase detector

module phase_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic signed [15:0] z_i,
  input  logic signed [15:0] z_q,
  input  logic [2:0]         dec_i,
  input  logic [2:0]         dec_q,
  output logic               out_valid,
  output logic signed [19:0] err,
  output logic signed [19:0] real_part
);

  logic signed [3:0] level_i;
  logic signed [3:0] level_q;

  // Form z conj(d) with the levels 2c - 7
  assign level_i = 4'(signed'({1'b0, dec_i, 1'b1}) - 5'sd8);
  assign level_q = 4'(signed'({1'b0, dec_q, 1'b1}) - 5'sd8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      err <= '0;
      real_part <= '0;
    end else begin
      out_valid <= in_valid;
      if (in_valid) begin
        err <= 20'(z_q) * 20'(level_i) - 20'(z_i) * 20'(level_q);
        real_part <= 20'(z_i) * 20'(level_i) + 20'(z_q) * 20'(level_q);
      end
    end
  end

endmodule
