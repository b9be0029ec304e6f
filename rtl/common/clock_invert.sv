// Clock inverter

module clock_invert (
  input  logic clk,
  output logic clk_n
);

  (* keep, dont_touch = "true" *)
  sg13g2_inv_2 u_cell (
    .A (clk),
    .Y (clk_n)
  );

endmodule
