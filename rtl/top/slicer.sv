// Square-QAM slicer for one part

module slicer (
  input  logic signed [17:0] part,
  input  logic        [17:0] gain,
  input  logic        [1:0]  mode,
  output logic        [2:0]  code
);

  localparam logic [1:0] MODE_QPSK = 2'd0;
  localparam logic [1:0] MODE_QAM16 = 2'd1;

  logic signed [21:0] value;
  logic signed [21:0] two_gain;
  logic signed [21:0] four_gain;
  logic [6:0] above;
  logic [2:0] count;

  assign value = 22'(part);
  assign two_gain = signed'({3'b000, gain, 1'b0});
  assign four_gain = signed'({2'b00, gain, 2'b00});

  // Compare against the thresholds 2kG, k = -3 to 3
  // Write each six-gain threshold as one three-operand sum. It then maps to a carry-save
  // stage and one carry chain.
  assign above[0] = (value + four_gain + two_gain) >= 22'sd0;
  assign above[1] = (value + four_gain) >= 22'sd0;
  assign above[2] = (value + two_gain) >= 22'sd0;
  assign above[3] = !part[17];
  assign above[4] = (value - two_gain) >= 22'sd0;
  assign above[5] = (value - four_gain) >= 22'sd0;
  assign above[6] = (value - four_gain - two_gain) >= 22'sd0;

  // Count the thresholds passed
  always_comb begin
    count = '0;
    for (int k = 0; k < 7; k++) begin
      count = count + 3'(above[k]);
    end
  end

  // Limit to the constellation
  always_comb begin
    code = count;
    if (gain == 18'd0) begin
      code = 3'd4;
    end else if (mode == MODE_QPSK) begin
      code = above[3] ? 3'd4 : 3'd3;
    end else if (mode == MODE_QAM16) begin
      if (count < 3'd2) begin
        code = 3'd2;
      end else if (count > 3'd5) begin
        code = 3'd5;
      end
    end
  end

endmodule
