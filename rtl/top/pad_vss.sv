// Core ground pad

module pad_vss;

  (* keep, dont_touch = "true" *)
  sg13g2_IOPadVss u_cell ();

endmodule
