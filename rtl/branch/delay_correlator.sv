// Delay correlator

module delay_correlator #(
  parameter int LAGS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [3:0]         cwin,
  input  logic               csteer,
  input  logic               sample_valid,
  input  logic               sample_ontime,
  input  logic               sample_skip,
  input  logic signed [15:0] z_i,
  input  logic signed [15:0] z_q,
  input  logic [2:0]         entry_tag,
  input  logic               symbol_valid,
  input  logic               decision_ok,
  input  logic [2:0]         symbol_tag,
  input  logic [2:0]         dec_i,
  input  logic [2:0]         dec_q,
  output logic               steer_valid,
  output logic signed [4:0]  steer_amount,
  output logic               locked
);

  // The sums run in transposed form. Samples pass a delay line, and each
  // sample that leaves it is multiplied by the decision of every lag that
  // it meets: an on-time sample meets the even lags and a mid sample the
  // odd ones, so one multiply-add unit serves a pair of lags.
  //
  // Decision d(k) enters the window of decisions when the sample of its
  // first lag, n(k) - LAGS/2, leaves the line. The line is long enough that
  // d(k) is back by then: its decision arrives six cycles after the on-time
  // sample, at most three slots.
  localparam int HALF = LAGS / 2;
  localparam int AHEAD = (HALF + 1) / 2;
  localparam int DELAY = 2 * AHEAD + 4;
  localparam bit EVEN_HALF = (HALF % 2) == 0;

  // Samples are cut to 8 bits, and by one more bit for every doubling of the
  // window beyond 2^8 decisions, so that 20-bit totals never overflow.
  localparam int SAMPLE_BITS = 8;
  localparam int TERM_BITS = SAMPLE_BITS + 4;
  localparam int TOTAL_BITS = TERM_BITS + 8;

  typedef enum logic [1:0] {ACCUMULATE, DRAIN, SCAN} state_t;

  logic [2:0]                        coarse;
  logic signed [7:0]                 scaled_i;
  logic signed [7:0]                 scaled_q;
  logic [DELAY-1:0][SAMPLE_BITS-1:0] line_i;
  logic [DELAY-1:0][SAMPLE_BITS-1:0] line_q;
  logic [DELAY-1:0]                  line_ontime;
  logic                              out_ontime;
  logic                              shift_window;

  logic [7:0][2:0]                   stored_i;
  logic [7:0][2:0]                   stored_q;
  logic [7:0]                        stored_ok;
  logic [2:0]                        line_tag;
  logic [2:0]                        fetch_tag;
  logic                              fetch_ok;
  logic [HALF-1:0][2:0]              window_i;
  logic [HALF-1:0][2:0]              window_q;
  logic [HALF-1:0]                   window_ok;

  logic [HALF-1:0][2:0]              unit_i;
  logic [HALF-1:0][2:0]              unit_q;
  logic [HALF-1:0]                   unit_ok;
  logic [HALF-1:0][TOTAL_BITS-1:0]   unit_sum;
  logic                              upper;
  logic [LAGS-1:0][TOTAL_BITS-1:0]   total;

  state_t                            state;
  logic [15:0]                       count;
  logic [4:0]                        scan_index;
  logic                              scan_done;
  logic signed [TOTAL_BITS-1:0]      best;
  logic [4:0]                        best_index;
  logic signed [4:0]                 peak;
  logic signed [4:0]                 rounded;

  // Delay the samples, coarse, with stand-ins as zero
  assign coarse = (cwin > 4'd8) ? 3'(cwin - 4'd8) : 3'd0;
  assign scaled_i = 8'(z_i >>> 8) >>> coarse;
  assign scaled_q = 8'(z_q >>> 8) >>> coarse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_i <= '0;
      line_q <= '0;
      line_ontime <= '0;
    end else if (sample_valid) begin
      line_i <= {line_i[DELAY-2:0], sample_skip ? SAMPLE_BITS'(0) : scaled_i};
      line_q <= {line_q[DELAY-2:0], sample_skip ? SAMPLE_BITS'(0) : scaled_q};
      line_ontime <= {line_ontime[DELAY-2:0], sample_ontime};
    end
  end

  assign out_ontime = line_ontime[DELAY-1];
  assign shift_window = sample_valid && out_ontime;

  // Store decisions by symbol tag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_i <= '0;
      stored_q <= '0;
      stored_ok <= '0;
    end else begin
      if (sample_valid && sample_ontime) begin
        stored_ok[entry_tag] <= 1'b0;
      end
      if (symbol_valid) begin
        stored_i[symbol_tag] <= dec_i;
        stored_q[symbol_tag] <= dec_q;
        stored_ok[symbol_tag] <= decision_ok;
      end
    end
  end

  // Move decisions into the window as their first sample leaves the line
  assign fetch_tag = line_tag + 3'(AHEAD);
  assign fetch_ok = stored_ok[fetch_tag] && (state == ACCUMULATE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_tag <= '0;
      window_i <= '0;
      window_q <= '0;
      window_ok <= '0;
    end else if (shift_window) begin
      line_tag <= line_tag + 3'd1;
      window_i <= {window_i[HALF-2:0], stored_i[fetch_tag]};
      window_q <= {window_q[HALF-2:0], stored_q[fetch_tag]};
      window_ok <= {window_ok[HALF-2:0], fetch_ok};
    end
  end

  // Pick the decision of each unit; with an even LAGS/2, unit 0 takes the
  // decision being fetched when an on-time sample leaves
  for (genvar unit = 0; unit < HALF; unit++) begin : g_unit
    if (EVEN_HALF && unit == 0) begin : g_fetch
      assign unit_i[unit] = out_ontime ? stored_i[fetch_tag] : window_i[unit];
      assign unit_q[unit] = out_ontime ? stored_q[fetch_tag] : window_q[unit];
      assign unit_ok[unit] = out_ontime ? fetch_ok : window_ok[unit];
    end else if (EVEN_HALF) begin : g_even
      assign unit_i[unit] = out_ontime ? window_i[unit-1] : window_i[unit];
      assign unit_q[unit] = out_ontime ? window_q[unit-1] : window_q[unit];
      assign unit_ok[unit] = out_ontime ? window_ok[unit-1] : window_ok[unit];
    end else begin : g_odd
      assign unit_i[unit] = window_i[unit];
      assign unit_q[unit] = window_q[unit];
      assign unit_ok[unit] = window_ok[unit];
    end
  end

  // Each unit adds Re{z conj(d)} into lag 2 unit or 2 unit + 1
  assign upper = out_ontime ^ EVEN_HALF;

  for (genvar unit = 0; unit < HALF; unit++) begin : g_sum
    logic signed [4:0]            level_i;
    logic signed [4:0]            level_q;
    logic signed [TOTAL_BITS-1:0] previous;

    assign level_i = signed'({1'b0, unit_i[unit], 1'b1}) - 5'sd8;
    assign level_q = signed'({1'b0, unit_q[unit], 1'b1}) - 5'sd8;
    assign previous = signed'(upper ? total[2*unit+1] : total[2*unit]);
    assign unit_sum[unit] = previous
                          + TOTAL_BITS'(signed'(line_i[DELAY-1])) * TOTAL_BITS'(level_i)
                          + TOTAL_BITS'(signed'(line_q[DELAY-1])) * TOTAL_BITS'(level_q);
  end

  // Accumulate, drain the window, then scan the totals out through lag 0 while clearing them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
      state <= ACCUMULATE;
      count <= '0;
      scan_index <= '0;
      best <= '0;
      best_index <= '0;
    end else begin
      if (state == SCAN) begin
        for (int lag = 0; lag < LAGS - 1; lag++) begin
          total[lag] <= total[lag+1];
        end
        total[LAGS-1] <= '0;
        if ((scan_index == 5'd0) || (signed'(total[0]) > best)) begin
          best <= signed'(total[0]);
          best_index <= scan_index;
        end
        scan_index <= scan_index + 5'd1;
        if (scan_index == 5'(LAGS - 1)) begin
          state <= ACCUMULATE;
          count <= '0;
        end
      end else if (sample_valid) begin
        for (int unit = 0; unit < HALF; unit++) begin
          if (unit_ok[unit]) begin
            total[2*unit+int'(upper)] <= unit_sum[unit];
          end
        end
      end
      if ((state == ACCUMULATE) && shift_window && fetch_ok) begin
        count <= count + 16'd1;
        if (count + 16'd1 >= (16'd1 << cwin)) begin
          state <= DRAIN;
        end
      end
      if ((state == DRAIN) && (window_ok == '0)) begin
        state <= SCAN;
        scan_index <= '0;
      end
    end
  end

  // Report the peak and steer by whole symbols, rounding half a symbol away from zero
  assign peak = signed'(best_index) - signed'(5'(HALF));
  assign rounded = peak[0] ? (peak[4] ? peak - 5'sd1 : peak + 5'sd1) : peak;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_done <= 1'b0;
      steer_valid <= 1'b0;
      steer_amount <= '0;
      locked <= 1'b0;
    end else begin
      scan_done <= (state == SCAN) && (scan_index == 5'(LAGS - 1));
      steer_valid <= scan_done && csteer && ((peak >= 5'sd2) || (peak <= -5'sd2));
      if (scan_done) begin
        steer_amount <= rounded;
        locked <= (peak >= -5'sd1) && (peak <= 5'sd1);
      end
    end
  end

endmodule
