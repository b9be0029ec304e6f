// Four-branch combiner and decision register

module combiner (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [1:0]              mode,
  input  logic [3:0]              symbol_mask,
  input  logic [3:0]              br_valid,
  input  logic [3:0][15:0]        br_i,
  input  logic [3:0][15:0]        br_q,
  input  logic [3:0][15:0]        br_gain,
  output logic                    dec_valid,
  output logic [2:0]              dec_i,
  output logic [2:0]              dec_q,
  output logic                    sum_valid,
  output logic signed [17:0]      sum_i,
  output logic signed [17:0]      sum_q,
  output logic [17:0]             gain_sum,
  output logic                    busy
);

  logic [3:0]       in_valid;
  logic [3:0][15:0] in_i;
  logic [3:0][15:0] in_q;
  logic [3:0][15:0] in_gain;
  logic signed [17:0] add_i;
  logic signed [17:0] add_q;
  logic [17:0] add_gain;
  logic [2:0] code_i;
  logic [2:0] code_q;

  // Register the branch outputs of this symbol's running branches
  for (genvar b = 0; b < 4; b++) begin : g_input
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        in_valid[b] <= 1'b0;
        in_i[b] <= '0;
        in_q[b] <= '0;
        in_gain[b] <= '0;
      end else begin
        in_valid[b] <= br_valid[b] && symbol_mask[b];
        if (br_valid[b] && symbol_mask[b]) begin
          in_i[b] <= br_i[b];
          in_q[b] <= br_q[b];
          in_gain[b] <= br_gain[b];
        end
      end
    end
  end

  // Check that branch outputs arrive only for slots that this symbol's mask expects
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((br_valid & ~symbol_mask) == 4'd0);
    end
  end

  // Add the branches
  always_comb begin
    add_i = '0;
    add_q = '0;
    add_gain = '0;
    for (int b = 0; b < 4; b++) begin
      if (in_valid[b]) begin
        add_i = add_i + 18'(signed'(in_i[b]));
        add_q = add_q + 18'(signed'(in_q[b]));
        add_gain = add_gain + 18'(in_gain[b]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_i <= '0;
      sum_q <= '0;
      gain_sum <= '0;
    end else begin
      sum_valid <= in_valid != 4'd0;
      if (in_valid != 4'd0) begin
        sum_i <= add_i;
        sum_q <= add_q;
        gain_sum <= add_gain;
      end
    end
  end

  // Slice both parts
  slicer u_slicer_i (
    .part (sum_i),
    .gain (gain_sum),
    .mode (mode),
    .code (code_i)
  );

  slicer u_slicer_q (
    .part (sum_q),
    .gain (gain_sum),
    .mode (mode),
    .code (code_q)
  );

  // Register the decision for all four partitions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_i <= '0;
      dec_q <= '0;
    end else begin
      dec_valid <= sum_valid;
      if (sum_valid) begin
        dec_i <= code_i;
        dec_q <= code_q;
      end
    end
  end

  assign busy = (in_valid != 4'd0) || sum_valid || dec_valid;

endmodule
