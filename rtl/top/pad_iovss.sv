// I/O ground pad

module pad_iovss;

  (* keep, dont_touch = "true" *)
  sg13g2_IOPadIOVss u_cell ();

endmodule
