// Configuration packet parser

module packet_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctl_valid,
  input  logic [23:0] ctl_word,
  input  logic        ctl_start,
  input  logic        ctl_overflow,
  output logic        ctl_ready,
  output logic        write_valid,
  output logic [3:0]  write_target,
  output logic [8:0]  write_addr,
  output logic [15:0] write_data
);

  localparam logic [3:0] COMMAND_WRITE = 4'hA;
  localparam int TIMEOUT = 64;

  typedef enum logic [1:0] {
    IDLE,
    OPEN,
    DISCARD
  } parser_state_t;

  parser_state_t state;
  parser_state_t state_next;
  logic [3:0] remaining;
  logic [3:0] remaining_next;
  logic [3:0] target;
  logic [3:0] target_next;
  logic [8:0] addr;
  logic [8:0] addr_next;
  logic [5:0] idle_count;
  logic       accepting;
  logic       overflow_q;
  logic       take;
  logic       header_ok;
  logic       timeout;
  logic       overflow_rise;

  // Accept words once out of reset
  // The partition shows a word for one cycle and pops it if ctl_ready is high in that cycle.
  // Ready therefore follows valid, and every word is taken as it is shown.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepting <= 1'b0;
    end else begin
      accepting <= 1'b1;
    end
  end

  assign take = ctl_valid && accepting;
  assign ctl_ready = take;

  // Check the header
  always_comb begin
    header_ok = (ctl_word[23:20] == COMMAND_WRITE);
    if (ctl_word[19:16] == 4'd0 || ctl_word[19:16] > 4'd8) begin
      header_ok = 1'b0;
    end
    if (ctl_word[15:12] > 4'd4 && ctl_word[15:12] != 4'hF) begin
      header_ok = 1'b0;
    end
    if (ctl_word[11:8] != 4'd0) begin
      header_ok = 1'b0;
    end
  end

  assign overflow_rise = ctl_overflow && !overflow_q;
  assign timeout = (state == OPEN) && (idle_count == 6'(TIMEOUT - 1));

  // Parse the word
  always_comb begin
    state_next = state;
    remaining_next = remaining;
    target_next = target;
    addr_next = addr;
    write_valid = 1'b0;

    if (overflow_rise) begin
      state_next = DISCARD;
    end else if (timeout && !take) begin
      state_next = IDLE;
    end

    if (take) begin
      if (ctl_start) begin
        state_next = header_ok ? OPEN : DISCARD;
        remaining_next = ctl_word[19:16];
        target_next = ctl_word[15:12];
        addr_next = {1'b0, ctl_word[7:0]};
      end else if (state_next == OPEN) begin
        write_valid = 1'b1;
        remaining_next = remaining - 4'd1;
        addr_next = addr + 9'd1;
        if (remaining == 4'd1) begin
          state_next = IDLE;
        end
      end
    end
  end

  assign write_target = target;
  assign write_addr = addr;
  assign write_data = ctl_word[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      remaining <= '0;
      target <= '0;
      addr <= '0;
      overflow_q <= 1'b0;
    end else begin
      state <= state_next;
      remaining <= remaining_next;
      target <= target_next;
      addr <= addr_next;
      overflow_q <= ctl_overflow;
    end
  end

  // Time out an open packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (state != OPEN || take) begin
      idle_count <= '0;
    end else if (idle_count != 6'(TIMEOUT - 1)) begin
      idle_count <= idle_count + 6'd1;
    end
  end

endmodule
