// Core supply pad

module pad_vdd;

  (* keep, dont_touch = "true" *)
  sg13g2_IOPadVdd u_cell ();

endmodule
