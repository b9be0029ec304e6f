// Delay line of kit delay cells

module delay_line #(
  parameter int STAGES = 1
) (
  input  logic a,
  output logic x
);

  logic [STAGES:0] tap;

  assign tap[0] = a;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    (* keep, dont_touch = "true" *)
    sg13g2_dlygate4sd3_1 u_cell (
      .A (tap[stage]),
      .X (tap[stage+1])
    );
  end

  assign x = tap[STAGES];

endmodule
