// Soft symbol FIFO

module symbol_fifo #(
  parameter int DEPTH_LOG2 = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic [15:0] write_data,
  input  logic        read_pop,
  output logic        read_valid,
  output logic [15:0] read_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [DEPTH-1:0][15:0] entry;
  logic [DEPTH_LOG2:0] write_ptr;
  logic [DEPTH_LOG2:0] read_ptr;
  logic full;

  assign read_valid = write_ptr != read_ptr;
  assign full = (write_ptr[DEPTH_LOG2-1:0] == read_ptr[DEPTH_LOG2-1:0]) && (write_ptr[DEPTH_LOG2] != read_ptr[DEPTH_LOG2]);
  assign read_data = entry[read_ptr[DEPTH_LOG2-1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (write_valid) begin
        entry[write_ptr[DEPTH_LOG2-1:0]] <= write_data;
        write_ptr <= write_ptr + 1'b1;
      end
      if (read_pop && read_valid) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  // Flag a write into a full FIFO, which the link's rate rules out
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_valid && full));
    end
  end

endmodule
