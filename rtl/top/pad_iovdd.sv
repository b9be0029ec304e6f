// I/O supply pad

module pad_iovdd;

  (* keep, dont_touch = "true" *)
  sg13g2_IOPadIOVdd u_cell ();

endmodule
