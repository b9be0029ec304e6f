// Phase loop filter

module phase_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic [15:0]        freq_init,
  input  logic [3:0]         pkp,
  input  logic [3:0]         pki,
  input  logic               err_valid,
  input  logic signed [19:0] err,
  output logic               step_valid,
  output logic [23:0]        step,
  output logic [23:0]        freq
);

  logic signed [26:0] wide_err;
  logic [23:0]        proportional;
  logic signed [26:0] integral;
  logic signed [27:0] freq_sum;

  // Scale the error by 2^(gain - 8)
  function automatic logic signed [26:0] scale(input logic signed [26:0] value, input logic [3:0] gain);
    if (gain >= 4'd8) begin
      scale = value <<< (gain - 4'd8);
    end else begin
      scale = value >>> (4'd8 - gain);
    end
  endfunction

  assign wide_err = 27'(err);
  assign proportional = 24'(scale(wide_err, pkp));
  assign integral = scale(wide_err, pki);
  assign freq_sum = 28'(signed'(freq)) + 28'(integral);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step <= '0;
      freq <= '0;
    end else begin
      step_valid <= err_valid;
      if (err_valid) begin
        step <= proportional;
      end
      if (load) begin
        freq <= {freq_init, 8'd0};
      end else if (err_valid) begin
        if (freq_sum > 28'sh07fffff) begin
          freq <= 24'h7fffff;
        end else if (freq_sum < -28'sh0800000) begin
          freq <= 24'h800000;
        end else begin
          freq <= 24'(freq_sum);
        end
      end
    end
  end

endmodule
