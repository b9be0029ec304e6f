// Elastic buffer read side

module buffer_reader (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [10:0]      write_count_gray,
  output logic             read_enable,
  output logic [8:0]       read_addr,
  input  logic [31:0]      even_read_data,
  input  logic [31:0]      odd_read_data,
  input  logic             slot_go,
  input  logic             step_more,
  input  logic             step_less,
  output logic             slot_ready,
  output logic [1:0]       slot_tag,
  output logic             live,
  output logic             overrun,
  output logic             win_valid,
  output logic             win_ontime,
  output logic             win_standin,
  output logic [3:0][11:0] win_i,
  output logic [3:0][11:0] win_q
);

  // The line holds x[b-1] onward: the window, the samples for the next slots,
  // and room for the reads in flight.
  localparam int LINE = 10;

  // Samples fetched before slot_ready rises: four for the window and two for
  // each of two further slots at the largest advance. This covers a slot
  // already on its way and the one that the top fires from this slot_ready,
  // with one slot to spare for the top's registers.
  localparam int NEED = 8;

  // Report the hold limit once the write side is this far ahead, so that a
  // hold at a tag ends before the buffer overruns
  localparam logic [10:0] HOLD_LIMIT = 11'd960;

  localparam logic [11:0] STANDIN_CODE = 12'h800;
  localparam logic signed [4:0] PENDING_LIMIT = 5'sd7;

  // Write count crossing
  logic [10:0] write_gray_synced;
  logic [10:0] write_count_decoded;
  logic [10:0] write_count;

  sync_bits #(
    .WIDTH (11)
  ) u_write_count_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_count_gray),
    .q     (write_gray_synced)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      write_count_decoded[bit_index] = ^(write_gray_synced >> bit_index);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
    end else begin
      write_count <= write_count_decoded;
    end
  end

  // Read pipeline state
  logic [10:0] fetch_index;
  logic [10:0] lag;
  logic        lag_overrun;
  logic        available;
  logic [6:0]  read_stamp;
  logic        reading;
  logic [6:0]  reading_stamp;
  logic        pair_valid;
  logic [6:0]  pair_stamp;
  logic [31:0] even_word;
  logic [31:0] odd_word;
  logic [3:0]  in_flight;
  logic [3:0]  in_flight_next;
  logic        issue;

  // Line state
  logic [LINE-1:0][11:0] line_i;
  logic [LINE-1:0][11:0] line_q;
  logic [LINE-1:0]       line_standin;
  logic [LINE-1:0]       line_tag;
  logic [LINE-1:0]       tag_kept;
  logic [LINE-1:0]       tag_next;
  logic                  ontime_next;
  logic [LINE-1:0]       tag_ahead;
  logic                  tag_first;
  logic                  tag_second;
  logic [LINE+1:0]       filled;
  logic [LINE+1:0]       filled_next;
  logic [LINE+1:0]       filled_after;
  logic [LINE-1:0]       take_next;
  logic [LINE-1:0]       take_second;
  logic [LINE-1:0]       take_even;
  logic [LINE-1:0]       take_odd;
  logic [3:0]            level;
  logic [3:0]            level_next;
  logic [1:0]            shift;
  logic                  shift_one;
  logic                  shift_two;
  logic                  acquired;
  logic                  acquired_next;
  logic                  ontime;
  logic signed [4:0]     pending;
  logic signed [4:0]     pending_next;
  logic                  pending_more;
  logic                  pending_less;
  logic                  slot;
  logic                  tag_even;
  logic                  tag_odd;
  logic                  stamp_fault;
  logic                  underflow;

  // Restart once the write side is more than 1,024 samples ahead of the next
  // fetch. That word is then overwritten, and its stamp is the newer one, so
  // a stamp check alone would not see it while no slots are fired.
  assign lag = write_count - fetch_index;
  assign lag_overrun = lag[10] && (lag[9:0] != '0);

  // Issue a pair read when both words are written and the line has room
  assign available = !lag_overrun && (lag[10:1] != '0);
  assign in_flight = {1'b0, 2'(read_enable) + 2'(reading) + 2'(pair_valid), 1'b0};
  assign in_flight_next = {1'b0, 2'(issue) + 2'(read_enable) + 2'(reading), 1'b0};
  assign issue = available && ({1'b0, level} + {1'b0, in_flight} + 5'd2 <= 5'(LINE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_index <= '0;
      read_enable <= 1'b0;
      read_addr <= '0;
      read_stamp <= '0;
      reading <= 1'b0;
      reading_stamp <= '0;
      pair_valid <= 1'b0;
      pair_stamp <= '0;
    end else begin
      read_enable <= issue;
      if (issue) begin
        fetch_index <= fetch_index + 11'd2;
        read_addr <= fetch_index[9:1];
        read_stamp <= fetch_index[10:4];
      end
      reading <= read_enable;
      reading_stamp <= read_stamp;
      pair_valid <= reading;
      pair_stamp <= reading_stamp;
    end
  end

  // Register both SRAM outputs beside the macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_word <= '0;
      odd_word <= '0;
    end else begin
      even_word <= even_read_data;
      odd_word <= odd_read_data;
    end
  end

  // Check the stamps of every pair against the index that was read
  assign stamp_fault = pair_valid && ((even_word[31:25] != pair_stamp) || (odd_word[31:25] != pair_stamp));

  // Find the frame tag while scanning
  assign tag_even = pair_valid && !acquired && even_word[24];
  assign tag_odd = pair_valid && !acquired && odd_word[24];
  assign acquired_next = acquired || tag_even || tag_odd;

  // Apply at most one pending step in each slot
  assign slot = slot_go && acquired;
  assign underflow = slot && !filled[3];

  always_comb begin
    pending_next = pending;
    if (slot && pending_more) begin
      pending_next = pending_next - 5'sd1;
    end
    if (slot && pending_less) begin
      pending_next = pending_next + 5'sd1;
    end
    if (step_more && !step_less && (pending_next < PENDING_LIMIT)) begin
      pending_next = pending_next + 5'sd1;
    end
    if (step_less && !step_more && (pending_next > -PENDING_LIMIT)) begin
      pending_next = pending_next - 5'sd1;
    end
  end

  // Drop consumed samples: one a slot, two or none with a pending step. While
  // scanning, keep one sample ahead of a tag in an even word, so that x[b-1]
  // always leads the line.
  assign shift_one = slot ? !pending_more && !pending_less : tag_even;
  assign shift_two = slot ? pending_more : pair_valid && !acquired && !tag_even;
  assign shift = {shift_two, shift_one};

  assign level_next = level - {2'd0, shift} + (pair_valid ? 4'd2 : 4'd0);

  // Mark the positions that hold a sample before and after the shift. Bit k
  // of filled_after stands for position k - 2, so positions -2 and -1 count
  // as full and the pair lands right behind the last kept sample.
  always_comb begin
    filled_after[1:0] = 2'b11;
    for (int position = 0; position < LINE; position++) begin
      if (shift_two) begin
        filled_after[position+2] = filled[position+2];
      end else if (shift_one) begin
        filled_after[position+2] = filled[position+1];
      end else begin
        filled_after[position+2] = filled[position];
      end
    end
    for (int position = 0; position < LINE + 2; position++) begin
      filled_next[position] = 4'(position) < level_next;
    end
  end

  // Select the source of each position
  always_comb begin
    for (int position = 0; position < LINE; position++) begin
      take_next[position] = shift_one && filled[position+1];
      take_second[position] = shift_two && filled[position+2];
      take_even[position] = pair_valid && !filled_after[position+2] && filled_after[position+1];
      take_odd[position] = pair_valid && !filled_after[position+1] && filled_after[position];
    end
  end

  // Follow the frame tag through the line. An on-time slot takes the tag
  // from the first three positions, so each tag is reported for one slot.
  assign tag_kept = (slot && ontime) ? (line_tag & ~LINE'(3'b111)) : line_tag;

  always_comb begin
    for (int position = 0; position < LINE; position++) begin
      if (position + 1 < LINE && take_next[position]) begin
        tag_next[position] = tag_kept[position+1];
      end else if (position + 2 < LINE && take_second[position]) begin
        tag_next[position] = tag_kept[position+2];
      end else if (take_even[position]) begin
        tag_next[position] = even_word[24];
      end else if (take_odd[position]) begin
        tag_next[position] = odd_word[24];
      end else begin
        tag_next[position] = tag_kept[position];
      end
    end
  end

  // Report whether the next slot, or the slot after it, is the on-time slot
  // of a tag held in the first three positions. The slot after next is seen
  // through the step that the next one applies. The two cases exclude each
  // other, so both bits set reports the hold limit instead.
  assign ontime_next = slot ? !ontime : ontime;
  assign tag_ahead = tag_next & filled_next[LINE-1:0];
  assign tag_first = ontime_next && (tag_ahead[2:0] != '0);

  always_comb begin
    if (pending_next > 5'sd0) begin
      tag_second = !ontime_next && (tag_ahead[4:2] != '0);
    end else if (pending_next < 5'sd0) begin
      tag_second = !ontime_next && (tag_ahead[2:0] != '0);
    end else begin
      tag_second = !ontime_next && (tag_ahead[3:1] != '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_tag <= '0;
      slot_tag <= '0;
    end else begin
      line_tag <= tag_next;
      if (!acquired_next) begin
        slot_tag <= 2'b00;
      end else if (lag >= HOLD_LIMIT) begin
        slot_tag <= 2'b11;
      end else begin
        slot_tag <= {tag_second, tag_first};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_i <= {LINE{STANDIN_CODE}};
      line_q <= '0;
      line_standin <= '1;
      level <= 4'd2;
      filled <= (LINE+2)'(2'b11);
    end else begin
      for (int position = 0; position < LINE; position++) begin
        if (position + 1 < LINE && take_next[position]) begin
          line_i[position] <= line_i[position+1];
          line_q[position] <= line_q[position+1];
          line_standin[position] <= line_standin[position+1];
        end else if (position + 2 < LINE && take_second[position]) begin
          line_i[position] <= line_i[position+2];
          line_q[position] <= line_q[position+2];
          line_standin[position] <= line_standin[position+2];
        end else if (take_even[position]) begin
          line_i[position] <= even_word[11:0];
          line_q[position] <= even_word[23:12];
          line_standin[position] <= even_word[11:0] == STANDIN_CODE;
        end else if (take_odd[position]) begin
          line_i[position] <= odd_word[11:0];
          line_q[position] <= odd_word[23:12];
          line_standin[position] <= odd_word[11:0] == STANDIN_CODE;
        end
      end
      level <= level_next;
      filled <= filled_next;
    end
  end

  // Slot state and status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acquired <= 1'b0;
      ontime <= 1'b1;
      pending <= '0;
      pending_more <= 1'b0;
      pending_less <= 1'b0;
      slot_ready <= 1'b0;
      overrun <= 1'b0;
    end else begin
      acquired <= acquired_next;
      if (slot) begin
        ontime <= !ontime;
      end
      pending <= pending_next;
      pending_more <= pending_next > 5'sd0;
      pending_less <= pending_next < 5'sd0;
      slot_ready <= acquired_next && ({1'b0, level_next} + {1'b0, in_flight_next} >= 5'(NEED));
      overrun <= lag_overrun || stamp_fault || underflow;
    end
  end

  assign live = acquired;

  // Present the window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_ontime <= 1'b0;
      win_standin <= 1'b0;
      win_i <= '0;
      win_q <= '0;
    end else begin
      win_valid <= slot;
      if (slot) begin
        win_ontime <= ontime;
        win_standin <= |line_standin[3:0];
        win_i <= line_i[3:0];
        win_q <= line_q[3:0];
      end
    end
  end

endmodule
