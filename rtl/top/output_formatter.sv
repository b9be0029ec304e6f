// Output link formatter

module output_formatter (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        rst_n,
  input  logic        symbol_valid,
  input  logic [15:0] symbol,
  output logic        symbol_pop,
  output logic        out_clk,
  output logic [7:0]  out_data,
  output logic        out_valid,
  output logic        busy
);

  logic       q_pending;
  logic [7:0] q_byte;
  logic       byte_slot;

  // Divide the core clock by two
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_clk <= 1'b0;
    end else begin
      out_clk <= !out_clk;
    end
  end

  // Update data on the core edge where out_clk falls
  assign byte_slot = out_clk;
  assign symbol_pop = byte_slot && !q_pending && symbol_valid;

  // Hold the Q byte for the second half of the symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_pending <= 1'b0;
      q_byte <= '0;
    end else if (byte_slot) begin
      if (q_pending) begin
        q_pending <= 1'b0;
      end else if (symbol_valid) begin
        q_pending <= 1'b1;
        q_byte <= symbol[7:0];
      end
    end
  end

  // Drive the pads from the ungated clock
  // The output registers share the divider's subtree, which keeps data and out_clk launched
  // within the output window's skew.
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_valid <= 1'b0;
    end else if (byte_slot) begin
      if (q_pending) begin
        out_data <= q_byte;
        out_valid <= 1'b1;
      end else if (symbol_valid) begin
        out_data <= symbol[15:8];
        out_valid <= 1'b1;
      end else begin
        out_valid <= 1'b0;
      end
    end
  end

  assign busy = q_pending;

endmodule
