// Control-word FIFO

module ctl_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_valid,
  input  logic [24:0] write_data,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_ready,
  output logic        read_valid,
  output logic [23:0] read_word,
  output logic        read_start,
  output logic        overflow
);

  localparam int DEPTH = 16;

  logic [DEPTH-1:0][24:0] entry;
  logic [4:0]             write_pointer;
  logic [4:0]             write_pointer_next;
  logic [4:0]             write_gray;
  logic [4:0]             read_gray_synced;
  logic                   full;
  logic                   overflow_seen;
  logic                   skipping;
  logic                   keep;
  logic [4:0]             read_pointer;
  logic [4:0]             read_pointer_next;
  logic [4:0]             read_gray;
  logic [4:0]             read_gray_next;
  logic [4:0]             write_gray_synced;
  logic                   shown;
  logic                   pop;
  logic                   not_empty;
  logic                   overflow_synced;

  // Write side
  // After a word is dropped, every continuing word is dropped too until the
  // next first word, so that no word after the gap joins the packet that lost one.
  assign full = write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]};
  assign keep = !full && (write_data[24] || !skipping);
  assign write_pointer_next = write_pointer + 5'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      overflow_seen <= 1'b0;
      skipping <= 1'b0;
    end else if (write_valid) begin
      if (full) begin
        overflow_seen <= 1'b1;
        skipping <= 1'b1;
      end else if (keep) begin
        write_pointer <= write_pointer_next;
        write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
        skipping <= 1'b0;
      end
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      entry <= '0;
    end else if (write_valid && keep) begin
      entry[write_pointer[3:0]] <= write_data;
    end
  end

  sync_bits #(
    .WIDTH (5)
  ) u_read_gray_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  // Read side
  sync_bits #(
    .WIDTH (5)
  ) u_write_gray_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  // The ready port is registered, so a pop is known one cycle late. Drop
  // read_valid for a cycle after each shown word so that ready and valid
  // high in the same cycle always pop exactly the word shown.
  assign pop = read_ready && shown;
  assign read_pointer_next = read_pointer + {4'd0, pop};
  assign read_gray_next = read_pointer_next ^ (read_pointer_next >> 1);
  assign not_empty = read_gray_next != write_gray_synced;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      shown <= 1'b0;
      read_valid <= 1'b0;
      read_word <= '0;
      read_start <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_gray_next;
      shown <= read_valid;
      read_valid <= !read_valid && not_empty;
      if (!read_valid && not_empty) begin
        read_word <= entry[read_pointer_next[3:0]][23:0];
        read_start <= entry[read_pointer_next[3:0]][24];
      end
    end
  end

  // Sticky overflow
  sync_bits #(
    .WIDTH (1)
  ) u_overflow_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (overflow_seen),
    .q     (overflow_synced)
  );

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= overflow_synced;
    end
  end

endmodule
