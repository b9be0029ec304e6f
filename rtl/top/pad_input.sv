// Input pad

module pad_input (
  input  wire  pad,
  output logic p2c
);

  // Pass the port through a net, because the cell's pad pin is bidirectional and a simulator
  // refuses an input port on it
  wire pad_net;

  assign pad_net = pad;

  // Connect no supply pin, because the pad ring's global connections join them
  (* keep, dont_touch = "true" *)
  sg13g2_IOPadIn u_cell (
    .pad   (pad_net),
    .p2c   (p2c)
  );

endmodule
