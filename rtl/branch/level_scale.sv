// Product with a decision level

module level_scale #(
  parameter int WIDTH = 16
) (
  input  logic signed [WIDTH-1:0] value,
  input  logic [2:0]              code,
  output logic signed [WIDTH+2:0] product
);

  logic [1:0]              size;
  logic signed [WIDTH+2:0] wide;
  logic signed [WIDTH+2:0] base;
  logic signed [WIDTH+2:0] magnitude;

  // Fold the code into |level| = 2 size + 1
  assign size = code[2] ? code[1:0] : ~code[1:0];
  assign wide = (WIDTH+3)'(value);

  // Form 1, 3, 5 or 7 times the value with one adder
  always_comb begin
    case (size)
      2'd0: base = '0;
      2'd1: base = wide <<< 1;
      2'd2: base = wide <<< 2;
      default: base = wide <<< 3;
    endcase
  end

  assign magnitude = (size == 2'd3) ? base - wide : base + wide;
  assign product = code[2] ? magnitude : -magnitude;

endmodule
