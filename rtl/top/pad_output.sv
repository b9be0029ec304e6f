// Output pad

module pad_output (
  input  logic c2p,
  output wire  pad
);

  // Connect no supply pin, because the pad ring's global connections join them
  (* keep, dont_touch = "true" *)
  sg13g2_IOPadOut30mA u_cell (
    .pad   (pad),
    .c2p   (c2p)
  );

endmodule
