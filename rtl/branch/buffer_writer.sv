// Elastic buffer write side

module buffer_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic        sample_tag,
  output logic        even_write_enable,
  output logic        odd_write_enable,
  output logic [8:0]  write_addr,
  output logic [31:0] write_data,
  output logic [10:0] write_count_gray
);

  logic [10:0] sample_index;

  // Store sample n in SRAM n mod 2 at address (n / 2) mod 512
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= '0;
      even_write_enable <= 1'b0;
      odd_write_enable <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
      write_count_gray <= '0;
    end else begin
      sample_index <= sample_index + 11'd1;
      even_write_enable <= !sample_index[0];
      odd_write_enable <= sample_index[0];
      write_addr <= sample_index[9:1];
      write_data <= {sample_index[10:4], sample_tag, sample_q, sample_i};
      // Count the sample that the SRAM takes on this edge
      write_count_gray <= sample_index ^ (sample_index >> 1);
    end
  end

endmodule
