// Vestry-MRC chip testbench

`timescale 1ns / 1ps

module mrc_tb;

  localparam int LANE_WORDS = 16384;
  localparam int SYMBOLS = 8192;
  localparam int QUIET_CYCLES = 48;

  // Packet table entries written by the case generator
  localparam int P_TOP = 0;
  localparam int P_COMMON = 1;
  localparam int P_WEIGHT = 2;
  localparam int P_ENABLE_ALL = 6;
  localparam int P_DISABLE_ALL = 7;
  localparam int P_DISABLE = 8;
  localparam int P_ENABLE = 12;
  localparam int P_LANE_RESET = 16;
  localparam int P_CORE_RESET = 20;
  localparam int P_BAD_COMMAND = 24;
  localparam int P_LONE_CONTINUE = 29;
  localparam int P_TIMEOUT_HEAD = 30;
  localparam int P_TIMEOUT_TAIL = 31;
  localparam int P_INCOMPLETE = 32;
  localparam int P_TIMING_GAIN = 33;
  localparam int P_PHASE_GAIN = 34;
  localparam int P_BEYOND_BRANCH = 35;
  localparam int P_BEYOND_TOP = 36;
  localparam int P_OVERFLOW = 37;
  localparam int P_DROP_SHORT = 38;
  localparam int P_BAD_TARGETS = 39;
  localparam int P_BAD_COUNTS = 41;
  localparam int P_CUT_AT_RESET = 42;
  localparam int DROP_TIME_SHORT = 100;

  // Pins
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [3:0]  lane_clk = '0;
  logic [11:0] lane_data [4];
  logic [3:0]  lane_frame = '0;
  wire         out_clk;
  wire  [7:0]  out_data;
  wire         out_valid;
  wire  [7:0]  scan_out;

  mrc_top dut (
    .lane_clk0(lane_clk[0]), .lane_data0(lane_data[0]), .lane_frame0(lane_frame[0]),
    .lane_clk1(lane_clk[1]), .lane_data1(lane_data[1]), .lane_frame1(lane_frame[1]),
    .lane_clk2(lane_clk[2]), .lane_data2(lane_data[2]), .lane_frame2(lane_frame[2]),
    .lane_clk3(lane_clk[3]), .lane_data3(lane_data[3]), .lane_frame3(lane_frame[3]),
    .out_clk(out_clk), .out_data(out_data), .out_valid(out_valid),
    .core_clk(core_clk), .rst_n(rst_n),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'h00), .scan_out(scan_out)
  );

  // Case data
  string       test_name;
  string       case_dir;
  real         core_period = 8.51;
  logic [31:0] lane_mem [4 * LANE_WORDS];
  logic [7:0]  expect_mem [SYMBOLS];
  logic [31:0] params [256];
  logic [31:0] packet_mem [1024];

  int mode;
  int level_limit;
  int settle;
  int soft_settle;
  int tolerance;
  int frame_samples;
  int lead_symbols;
  int lane_cycles;

  // Bench state
  int   errors = 0;
  int   soft_errors_shown = 0;
  real  lane_period [4] = '{20.0, 20.0, 20.0, 20.0};
  real  lane_phase [4] = '{0.0, 5.3, 11.1, 16.7};
  bit   lane_run [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  int   lane_pos [4] = '{0, 0, 0, 0};
  int   ctl_delay [4] = '{0, 0, 0, 0};
  logic [31:0] ctl_queue [4][$];
  int   start_frame = 0;
  bit   soft_hold [SYMBOLS];
  real  soft_hold_until = 0.0;
  int   drop_time = 256;

  // Windows in which the clock gates' state is known: 1 no branch enabled and the pipeline drained,
  // 2 all four branches running, 3 all but branch 3 running
  int   gate_window = 0;

  // Output tracking
  bit   tracking = 1'b0;
  int   pending_start = -1;
  int   expect_index = 0;
  int   run_start = 0;
  int   received = 0;
  int   quiet_cycles = 0;
  bit   byte_phase = 1'b0;
  logic signed [7:0] soft_i;
  bit   stopping = 1'b0;
  real  stop_deadline = 0.0;
  real  last_symbol_time = 0.0;
  real  longest_gap = 0.0;
  bit   measure_gap = 1'b0;
  int   worst_soft = 0;

  // Exact phase
  bit   exact_on = 1'b0;
  int   exact_from = 1 << 30;
  int   exact_weight [4] = '{0, 0, 0, 0};
  int   exact_scale [4] = '{1, 1, 1, 1};
  bit [3:0] exact_set = '0;
  int   exact_slack = 0;
  int   exact_checked = 0;
  int   exact_errors_shown = 0;
  int   exact_misses = 0;
  int   prng = 32'h5eed_1234;

  // Soft values held inside their decision's interval
  int   interval_errors_shown = 0;
  bit   count_outer = 1'b0;
  int   outer_parts = 0;

  // Correlator tie
  bit   tie_on = 1'b0;
  int   tie_steers = 0;
  int   tie_first = -1;
  int   tie_second = -1;
  bit   tie_zero_last = 1'b0;

  // Bit-exact segments
  localparam real SLOW_PERIOD = 360.0;
  logic [31:0] chip_lane [4096];
  logic [7:0]  chip_codes [2048];
  logic [39:0] chip_soft [2048];
  logic [31:0] chip_params [64];
  int   slow_from [4] = '{0, 0, 0, 0};
  int   slow_to [4] = '{0, 0, 0, 0};
  bit   bit_exact_on = 1'b0;
  int   bit_exact_first = 0;
  int   bit_exact_base = 0;
  int   bit_exact_count = 0;
  int   bit_exact_checked = 0;
  int   bit_exact_compared [2];
  int   bit_exact_misses [2];
  string bit_exact_first_miss [2];

  // Throughput window
  int   window_first = -1;
  int   window_last = -1;
  real  window_first_time = 0.0;
  real  window_last_time = 0.0;
  int   window_from = 1 << 30;
  int   window_to = 1 << 30;

  function automatic void fail(string message);
    errors++;
    if (errors <= 12) $display("[%0t] ERROR %s: %s", $time, test_name, message);
  endfunction

  // Tags past the case's frames follow the first tag's spacing, as the exact stimulus writes them
  function automatic int tag_cycle(int frame, int lane);
    if (frame >= int'(params[8])) return int'(params[32 + lane]) + frame * frame_samples;
    return int'(params[32 + 4 * frame + lane]);
  endfunction

  function automatic int frame_symbol(int frame);
    return lead_symbols + frame * frame_samples / 2;
  endfunction

  // Load the case
  // Assert rst_n with an edge just after time 0
  // Registers that start at random values then see their asynchronous reset before the first clock
  // edge, as a power-on reset gives them.
  initial begin
    #0.2 rst_n = 1'b0;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("period_ns=%f", core_period));
    case (test_name)
      "workload": case_dir = "tests/cases/workload";
      "packets":  case_dir = "tests/cases/packets";
      "delay":    case_dir = "tests/cases/delay";
      "single":   case_dir = "tests/cases/single";
      "rejoin":   case_dir = "tests/cases/rejoin";
      default:    case_dir = "tests/cases/qpsk";
    endcase
    foreach (lane_mem[n]) lane_mem[n] = '0;
    foreach (soft_hold[k]) soft_hold[k] = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      $readmemh($sformatf("%s/lane%0d.hex", case_dir, lane), lane_mem, lane * LANE_WORDS);
    $readmemh({case_dir, "/expect.hex"}, expect_mem);
    $readmemh({case_dir, "/params.hex"}, params);
    $readmemh({case_dir, "/packets.hex"}, packet_mem);
    if (params[0] !== 32'd1) begin
      $display("BENCH FAIL: cannot read case %s", case_dir);
      $finish;
    end
    mode = int'(params[2]);
    level_limit = (mode == 0) ? 1 : (mode == 1) ? 3 : 7;
    settle = int'(params[3]);
    soft_settle = int'(params[4]);
    tolerance = int'(params[5]);
    frame_samples = int'(params[7]);
    lead_symbols = int'(params[10]);
    lane_cycles = int'(params[9]);
    $display("[%0t] %s: case %s, mode %0d, %0d lane cycles, settle %0d, tolerance %0d, core period %.3f ns",
             $time, test_name, case_dir, mode, lane_cycles, settle, tolerance, core_period);
  end

  // Core clock, which a run can stop low
  bit core_hold = 1'b0;

  initial begin
    #1;
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
      if (core_hold && !core_clk) wait (!core_hold);
    end
  end

  // Lane drivers, data centered between edges
  function automatic bit near_tag(int lane, int position);
    for (int n = position - 4; n <= position + 4; n++)
      if (n >= 0 && n < LANE_WORDS && lane_mem[lane * LANE_WORDS + n][24]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] next_word(int lane);
    logic [31:0] word;
    int position = lane_pos[lane];
    if (position < 0) return '0;
    word = (position < LANE_WORDS) ? lane_mem[lane * LANE_WORDS + position] : '0;
    if (ctl_delay[lane] > 0) begin
      ctl_delay[lane]--;
    end else if (ctl_queue[lane].size() > 0 && !near_tag(lane, position)) begin
      word = ctl_queue[lane].pop_front();
      mark_stand_in(lane, position);
    end
    lane_pos[lane] = position + 1;
    return word;
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin
      logic [31:0] word;
      real period;
      lane_data[lane] = '0;
      #(lane_phase[lane] + 1.0);
      forever begin
        if (!lane_run[lane]) begin
          wait (lane_run[lane]);
          continue;
        end
        period = (lane_pos[lane] >= slow_from[lane] && lane_pos[lane] < slow_to[lane]) ? SLOW_PERIOD
                                                                                        : lane_period[lane];
        word = next_word(lane);
        lane_data[lane] = word[11:0];
        lane_frame[lane] = word[24];
        #(period / 4.0) lane_clk[lane] = 1'b1;
        #(period / 4.0);
        lane_data[lane] = word[23:12];
        lane_frame[lane] = word[25];
        #(period / 4.0) lane_clk[lane] = 1'b0;
        #(period / 4.0);
      end
    end
  end

  // Soft hold around stand-in samples
  function automatic void mark_stand_in(int lane, int position);
    int symbol = frame_symbol(start_frame) + (position - tag_cycle(start_frame, lane)) / 2;
    for (int k = symbol - 4; k <= symbol + 12; k++)
      if (k >= 0 && k < SYMBOLS) soft_hold[k] = 1'b1;
  endfunction

  // Output clock and pin timing
  real out_rise_time = -1.0;
  real out_fall_time = -1.0;
  real change_first = -1.0;
  real change_last = -1.0;
  int  out_rises = 0;

  always @(out_data or out_valid) begin
    if (rst_n) begin
      if (change_first < 0.0) change_first = $realtime;
      change_last = $realtime;
    end
  end

  // Divider edges follow rising core_clk edges, the same time step possibly seen first
  // +timed runs a netlist with back-annotated delays, in which the clock tree and the output pad delay
  // each out_clk edge. Each kind of edge must then keep the delay of its first occurrence after reset,
  // and the high time may differ from a core period by the pad's rise and fall.
  real core_rise_time = -1.0;
  bit  reset_seen = 1'b0;
  bit  timed = 1'b0;
  real timed_delay [2] = '{-1.0, -1.0};
  real rst_fall_time = -1.0;

  initial timed = $test$plusargs("timed");

  always @(posedge core_clk) core_rise_time = $realtime;

  function automatic void check_divider_edge(bit rising);
    real since = $realtime - core_rise_time;
    if (!reset_seen || !rst_n || core_rise_time < 0.0) return;
    if (timed) begin
      if (timed_delay[rising] < 0.0) timed_delay[rising] = since;
      else if (since < timed_delay[rising] - 0.05 || since > timed_delay[rising] + 0.05)
        fail($sformatf("out_clk %s %.3f ns after a rising core_clk edge, first %.3f ns", rising ? "rise" : "fall", since,
                       timed_delay[rising]));
      return;
    end
    if (since > 1.0 && (since < core_period - 0.01 || since > core_period + 0.01))
      fail($sformatf("out_clk edge %.3f ns after a rising core_clk edge", since));
  endfunction

  // With delays, the pins follow rst_n within two core periods
  function automatic bit settled_in_reset();
    return !timed || (rst_fall_time >= 0.0 && $realtime - rst_fall_time > 2.0 * core_period);
  endfunction

  // Forget out_clk edges from before a reset, so that a divider that starts high counts no pulse
  // Nothing is judged before the first reset, while a netlist from a random start settles.
  always @(negedge rst_n) begin
    reset_seen = 1'b1;
    rst_fall_time = $realtime;
    timed_delay = '{-1.0, -1.0};
    out_rise_time = -1.0;
    out_fall_time = -1.0;
    change_first = -1.0;
    byte_phase = 1'b0;
  end

  always @(negedge out_clk) begin
    real high_limit;
    high_limit = timed ? 1.0 : 0.02;
    check_divider_edge(1'b0);
    if (reset_seen && rst_n && out_rise_time >= 0.0 && ($realtime - out_rise_time - core_period > high_limit
        || $realtime - out_rise_time - core_period < -high_limit))
      fail($sformatf("out_clk high for %.3f ns, not one core period", $realtime - out_rise_time));
    out_fall_time = $realtime;
  end

  always @(posedge out_clk) begin
    check_divider_edge(1'b1);
    if (!rst_n && $realtime > 20.0 && settled_in_reset()) fail("out_clk rises during rst_n");
    if (out_rise_time >= 0.0 && ($realtime - out_rise_time - 2.0 * core_period > 0.02
        || $realtime - out_rise_time - 2.0 * core_period < -0.02))
      fail($sformatf("out_clk period %.3f ns, not two core periods", $realtime - out_rise_time));
    // Without delays the pins change after the falling edge; with delays, within 2.5 ns of it either way
    if (change_first >= 0.0 && (change_first < out_fall_time - (timed ? 2.5 : 0.0) || change_last > out_fall_time + 2.5
        || out_fall_time < out_rise_time))
      fail($sformatf("out_data or out_valid changed at %.3f ns, out_clk fell at %.3f ns", change_first, out_fall_time));
    change_first = -1.0;
    // A rise that reaches the pin after rst_n fell starts no period, since the divider is reset
    out_rise_time = rst_n ? $realtime : -1.0;
    out_rises++;
    if (rst_n) take_byte();
  end

  // Reset stops out_clk low with out_valid low, and it runs otherwise
  int cycles_since_rise = 0;

  always @(posedge core_clk) begin
    if (!rst_n && (out_clk !== 1'b0 || out_valid !== 1'b0) && $realtime > 20.0 && settled_in_reset())
      fail("out_clk or out_valid not low during rst_n");
    if (!rst_n || out_clk) cycles_since_rise = 0;
    else cycles_since_rise++;
    if (cycles_since_rise == 8) fail("out_clk stopped");
  end

  // Bytes to symbols
  function automatic void take_byte();
    if (!out_valid) begin
      if (byte_phase) fail("symbol split: out_valid fell after an I byte");
      byte_phase = 1'b0;
      quiet_cycles++;
      return;
    end
    if (!byte_phase) begin
      soft_i = out_data;
      byte_phase = 1'b1;
    end else begin
      byte_phase = 1'b0;
      take_symbol(soft_i, out_data);
      quiet_cycles = 0;
    end
  endfunction

  function automatic int level_of(logic signed [7:0] value);
    int level = 2 * int'(value >>> 5) + 1;
    if (level > level_limit) level = level_limit;
    if (level < -level_limit) level = -level_limit;
    return level;
  endfunction

  function automatic void take_symbol(logic signed [7:0] si, logic signed [7:0] sq);
    int want_i, want_q, offset;
    real now = $realtime;

    // Start or restart the expected sequence
    if (pending_start >= 0 && (!tracking || quiet_cycles >= QUIET_CYCLES)) begin
      expect_index = pending_start;
      run_start = pending_start;
      pending_start = -1;
      tracking = 1'b1;
      stopping = 1'b0;
      $display("[%0t] %s: symbols start at %0d", $time, test_name, expect_index);
    end else if (!tracking) begin
      fail($sformatf("symbol (%0d, %0d) while none is expected", si, sq));
      return;
    end else if (stopping && now > stop_deadline) begin
      fail($sformatf("symbol %0d after the branches were disabled", expect_index));
    end
    if (expect_index >= SYMBOLS) begin
      fail("more symbols than the case holds");
      return;
    end

    // Gap statistics
    if (measure_gap && now - last_symbol_time > longest_gap) longest_gap = now - last_symbol_time;
    last_symbol_time = now;

    // Decisions and soft values
    want_i = 2 * int'(expect_mem[expect_index][2:0]) - 7;
    want_q = 2 * int'(expect_mem[expect_index][6:4]) - 7;
    offset = expect_index - run_start;
    if (offset >= settle && (level_of(si) != want_i || level_of(sq) != want_q))
      fail($sformatf("symbol %0d: soft (%0d, %0d), expected level (%0d, %0d)", expect_index, si, sq, want_i, want_q));
    if (offset >= settle) check_interval(si, sq, want_i, want_q);
    if (exact_on && expect_index >= exact_from && !soft_hold[expect_index] && now > soft_hold_until)
      check_exact(si, sq, want_i, want_q);
    if (bit_exact_on && expect_index >= bit_exact_first && expect_index < bit_exact_first + bit_exact_count)
      check_bit_exact(si, sq, chip_soft[bit_exact_base + expect_index - bit_exact_first]);
    if (tie_on) check_tie(si, sq, offset);
    if (offset >= soft_settle && !soft_hold[expect_index] && now > soft_hold_until) begin
      if (soft_distance(si, want_i) > worst_soft) worst_soft = soft_distance(si, want_i);
      if (soft_distance(sq, want_q) > worst_soft) worst_soft = soft_distance(sq, want_q);
      if (!soft_close(si, want_i) || !soft_close(sq, want_q)) begin
        if (soft_errors_shown < 4)
          $display("[%0t] %s: symbol %0d soft (%0d, %0d) outside %0d of (%0d, %0d)", $time, test_name,
                   expect_index, si, sq, tolerance, 16 * want_i, 16 * want_q);
        soft_errors_shown++;
        fail("soft value outside the tolerance");
      end
    end

    // Throughput window
    if (offset == window_from) begin
      window_first = received;
      window_first_time = now;
    end
    if (offset == window_to) begin
      window_last = received;
      window_last_time = now;
    end

    expect_index++;
    received++;
    if (received % 500 == 0)
      $display("[%0t] %s: %0d symbols, at %0d, %0d errors", $time, test_name, received, expect_index, errors);
  endfunction

  // A soft value of 0 is the one that G = 0 gives, and every other value must decode to its level
  function automatic bit in_interval(logic signed [7:0] value, int level);
    return value == 8'sd0 || (int'(value) >= 16 * level - 15 && int'(value) <= 16 * level + 15);
  endfunction

  function automatic void check_interval(logic signed [7:0] si, logic signed [7:0] sq, int want_i, int want_q);
    if (count_outer) begin
      if (int'(si) >= 16 * level_limit + 15 || int'(si) <= -16 * level_limit - 15) outer_parts++;
      if (int'(sq) >= 16 * level_limit + 15 || int'(sq) <= -16 * level_limit - 15) outer_parts++;
    end
    if (in_interval(si, want_i) && in_interval(sq, want_q)) return;
    if (interval_errors_shown < 4)
      $display("[%0t] %s: symbol %0d soft (%0d, %0d) outside the intervals of levels (%0d, %0d)", $time, test_name,
               expect_index, si, sq, want_i, want_q);
    interval_errors_shown++;
    fail("soft value outside its decision's interval");
  endfunction

  function automatic int soft_distance(logic signed [7:0] value, int level);
    int target = (16 * level > 127) ? 127 : (16 * level < -127) ? -127 : 16 * level;
    return (int'(value) > target) ? int'(value) - target : target - int'(value);
  endfunction

  function automatic bit soft_close(logic signed [7:0] value, int level);
    int target = 16 * level;
    int low = target - tolerance;
    int high = target + tolerance;
    if (low < -127) low = -127;
    if (high > 127) high = 127;
    return int'(value) >= low && int'(value) <= high;
  endfunction

  // Exact soft values
  // In the exact phase every running branch sees z = 2047 k d at its on-time samples and keeps
  // h = WEIGHT_INIT = 2047 k, so br and br_gain, and with them S and G, follow from the weights.
  function automatic longint floor_div(longint numerator, longint denominator);
    if (numerator >= 0) return numerator / denominator;
    return -((-numerator + denominator - 1) / denominator);
  endfunction

  function automatic int exact_part(int level);
    longint sum = 0;
    longint gain = 0;
    longint part;
    longint rounded;
    int low, high;
    for (int b = 0; b < 4; b++) begin
      if (!exact_set[b]) continue;
      part = (longint'(exact_weight[b]) * 2047 * exact_scale[b] * level) >>> 13;
      if (part > 32767) part = 32767;
      if (part < -32768) part = -32768;
      sum += part;
      part = (longint'(exact_weight[b]) * exact_weight[b]) >>> 13;
      gain += (part > 65535) ? 65535 : part;
    end
    if (gain == 0) return 0;
    rounded = floor_div(32 * sum + gain, 2 * gain);
    low = 16 * level - 15;
    high = 16 * level + 15;
    if (rounded < low) rounded = low;
    if (rounded > high) rounded = high;
    return int'(rounded);
  endfunction

  function automatic void check_exact(logic signed [7:0] si, logic signed [7:0] sq, int want_i, int want_q);
    int exact_i = exact_part(want_i);
    int exact_q = exact_part(want_q);
    int slack_i = (want_i >= 3 || want_i <= -3) ? exact_slack : 0;
    int slack_q = (want_q >= 3 || want_q <= -3) ? exact_slack : 0;
    exact_checked++;
    if (int'(si) > exact_i + slack_i || int'(si) < exact_i - slack_i
        || int'(sq) > exact_q + slack_q || int'(sq) < exact_q - slack_q) begin
      if (exact_errors_shown < 4)
        $display("[%0t] %s: symbol %0d soft (%0d, %0d), exactly (%0d, %0d) for levels (%0d, %0d)", $time, test_name,
                 expect_index, si, sq, exact_i, exact_q, want_i, want_q);
      exact_errors_shown++;
      exact_misses++;
      fail("soft value differs from round(16 S / G)");
    end
  endfunction

  // Steers of a lone branch show as zero soft values, its outputs while the steer is in progress
  function automatic void check_tie(logic signed [7:0] si, logic signed [7:0] sq, int index);
    bit zero = (si == 8'sd0 && sq == 8'sd0);
    if (zero && !tie_zero_last) begin
      tie_steers++;
      if (tie_first < 0) tie_first = index;
      else if (tie_second < 0) tie_second = index;
    end
    tie_zero_last = zero;
  endfunction

  // Soft values of the bit-exact segments, from the datapath model's branch outputs for either order of
  // the slots in a pair, which the segment's end judges
  function automatic void check_bit_exact(logic signed [7:0] si, logic signed [7:0] sq, logic [39:0] expected);
    for (int order = 0; order < 2; order++) begin
      logic [19:0] entry = expected[20 * order +: 20];
      bit differs = (entry[16] && si !== entry[15:8]) || (entry[17] && sq !== entry[7:0]);
      bit_exact_compared[order] += int'(entry[16]) + int'(entry[17]);
      if (differs) bit_exact_misses[order]++;
      if (differs && bit_exact_misses[order] == 1)
        bit_exact_first_miss[order] = $sformatf("symbol %0d soft (%0d, %0d), the model gives (%0d, %0d), compared %b",
                                                expect_index, si, sq, $signed(entry[15:8]), $signed(entry[7:0]),
                                                entry[17:16]);
    end
  endfunction

  // Pass a segment whose every compared soft value matches one order
  function automatic void judge_bit_exact(int segment);
    int order = (bit_exact_misses[1] < bit_exact_misses[0]) ? 1 : 0;
    $display("[%0t] %s: segment %0d, %0d and %0d soft values compared, %0d and %0d differ from the model", $time,
             test_name, segment, bit_exact_compared[0], bit_exact_compared[1], bit_exact_misses[0], bit_exact_misses[1]);
    if (bit_exact_misses[order] != 0) begin
      $display("[%0t] %s: first difference %s", $time, test_name, bit_exact_first_miss[order]);
      fail($sformatf("segment %0d: soft values differ from the bit-exact model in either slot order", segment));
    end
    bit_exact_checked += bit_exact_compared[order];
  endfunction

  function automatic int random_below(int limit);
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >>> 17);
    prng = prng ^ (prng << 5);
    return int'({1'b0, prng[30:0]} % limit);
  endfunction

  // Packets and waits
  task automatic send_packet(int index, int lane = 0);
    int offset = int'(params[128 + 2 * index]);
    int length = int'(params[129 + 2 * index]);
    for (int n = 0; n < length; n++) ctl_queue[lane].push_back(packet_mem[offset + n]);
  endtask

  // Build a register write in the bench, in the format of the interface guide
  task automatic send_write(int target, int address, int values [$]);
    logic [23:0] header = {4'hA, 4'(values.size()), 4'(target), 4'h0, 8'(address)};
    ctl_queue[0].push_back({6'b0, 1'b1, 1'b0, header});
    foreach (values[n]) ctl_queue[0].push_back({6'b0, 1'b1, 1'b1, 8'h00, 16'(values[n])});
  endtask

  task automatic drain(int lane = 0);
    while (ctl_queue[lane].size() > 0) @(posedge lane_clk[lane]);
  endtask

  task automatic wait_lane(int lane, int position);
    while (lane_pos[lane] < position) @(posedge lane_clk[lane]);
  endtask

  task automatic wait_symbols(int count, real symbol_ns = 200.0);
    real limit = $realtime + (symbol_ns + 20.0) * count + 40000.0;
    while (pending_start >= 0 || !tracking || expect_index - run_start < count) begin
      @(posedge out_clk);
      if ($realtime > limit) begin
        fail($sformatf("stalled at symbol %0d (%0d received), expected %0d after the start", expect_index, received,
                       count));
        finish_run();
        wait (0);
      end
    end
  endtask

  task automatic configure();
    send_packet(P_TOP);
    send_packet(P_COMMON);
    for (int branch = 0; branch < 4; branch++) send_packet(P_WEIGHT + branch);
  endtask

  // Enable every branch inside the safe window before the tags of frame
  task automatic start_at(int frame, int enable = P_ENABLE_ALL);
    int low = int'(params[96 + 2 * frame]);
    int high = int'(params[97 + 2 * frame]);
    wait_lane(0, low);
    configure();
    send_packet(enable);
    drain();
    if (lane_pos[0] > high) fail($sformatf("enable at lane cycle %0d missed the window of frame %0d", lane_pos[0], frame));
    start_frame = frame;
    pending_start = frame_symbol(frame);
    $display("[%0t] %s: branches enabled at lane cycle %0d, expecting frame %0d", $time, test_name, lane_pos[0], frame);
  endtask

  // Stop every branch, check that symbols end, then start again at frame
  task automatic expect_stop();
    stopping = 1'b1;
    stop_deadline = $realtime + 120.0 * core_period;
  endtask

  // Assert rst_n in mid-traffic and release it between lane 0 edges
  task automatic pulse_reset();
    @(negedge lane_clk[0]);
    #3.0;
    rst_n = 1'b0;
    change_first = -1.0;
    tracking = 1'b0;
    byte_phase = 1'b0;
    out_rise_time = -1.0;
    repeat (30) @(posedge core_clk);
    @(negedge lane_clk[0]);
    #2.0;
    rst_n = 1'b1;
  endtask

  // Assert rst_n in mid-traffic and forget the symbol stream
  task automatic assert_reset();
    @(negedge lane_clk[0]);
    #3.0;
    rst_n = 1'b0;
    change_first = -1.0;
    tracking = 1'b0;
    pending_start = -1;
    byte_phase = 1'b0;
    out_rise_time = -1.0;
    repeat (20) @(posedge core_clk);
  endtask

  // Release rst_n at a fraction of the lane 0 word and inside a band of the core period
  // Returns the position of the first lane 0 word whose rising half is sampled after the release.
  // The core edges keep their period here, so the phase of the release is known in advance.
  task automatic release_at_phase(real lane_fraction, int core_band, output int first_word);
    real release_time;
    real core_phase;
    forever begin
      @(posedge lane_clk[0]);
      release_time = $realtime + (0.75 + lane_fraction) * lane_period[0];
      core_phase = (release_time - core_rise_time) / core_period;
      core_phase = core_phase - $floor(core_phase);
      if (core_phase > core_band / 3.0 + 0.04 && core_phase < (core_band + 1) / 3.0 - 0.04) break;
    end
    first_word = lane_pos[0] + ((lane_fraction < 0.25) ? 0 : 1);
    #(release_time - $realtime);
    rst_n = 1'b1;
    $display("[%0t] %s: rst_n released at %.2f of a lane 0 word and %.2f of a core period, first word %0d", $time,
             test_name, lane_fraction, core_phase, first_word);
  endtask

  // Check out_clk's first rise
  task automatic check_out_clk_start();
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(posedge core_clk);
      #0.5;
      if (edge_count < 3 && out_clk !== 1'b0)
        fail($sformatf("out_clk high after rising core_clk edge %0d after rst_n", edge_count));
      if (edge_count == 3 && !timed && out_clk !== 1'b1)
        fail("out_clk not high after the third rising core_clk edge after rst_n");
    end
    // With delays, the rise follows the third edge within one core period
    if (timed) begin
      real limit = $realtime - 0.5 + core_period;
      while (out_clk !== 1'b1 && $realtime < limit) #0.05;
      if (out_clk !== 1'b1) fail("out_clk not high within a core period of the third rising core_clk edge after rst_n");
    end
  endtask

  // First transfers after rst_n, one trial
  // Every lane is rewound to RESET_LEAD words before its tag of frame 1. In an early trial, lane 0's
  // second word after the release is the header of an enable to every branch and its third word the
  // data. Both must be dropped, so no symbol may follow. Otherwise the enable's header is the third
  // word, which must be taken, and the stream must start at frame 1.
  localparam int RESET_LEAD = 48;

  task automatic reset_trial(real lane_fraction, int core_band, bit early);
    int first_word;
    assert_reset();
    for (int lane = 0; lane < 4; lane++) lane_pos[lane] = tag_cycle(1, lane) - RESET_LEAD;
    release_at_phase(lane_fraction, core_band, first_word);
    ctl_delay[0] = first_word + (early ? 1 : 2) - lane_pos[0];
    send_packet(P_ENABLE_ALL);
    if (!early) configure();
    check_out_clk_start();
    drain();
    if (early) begin
      wait_lane(0, tag_cycle(1, 0) + 300);
      return;
    end
    start_frame = 1;
    pending_start = frame_symbol(1);
    wait_symbols(130);
  endtask

  // Put a lane's tag of frame on the first sample that its restarted write side stores (offset 0), or
  // on the sample before it (offset 1)
  // Lane 0's FIFO stores the write's data word on the second rising lane_clk0 edge after the word's
  // own, and the branch register takes it on the fifth rising core_clk edge after the first one that
  // follows. The restart register then clears on the next core edge from a disabled branch. A running
  // branch sets it there, sees its write side's reset through two lane edges and two core edges, and
  // clears it on the third core edge. The write side stores as its first sample the lane word whose
  // rising half is sampled on the third rising lane edge after that.
  task automatic align_first_sample(int lane, int data_word, bit running, int frame, int offset);
    while (lane_pos[0] != data_word + 3) @(posedge lane_clk[0]);
    repeat (7) @(posedge core_clk);
    if (running) begin
      repeat (2) @(posedge lane_clk[lane]);
      repeat (3) @(posedge core_clk);
    end
    @(posedge lane_clk[lane]);
    lane_pos[lane] = tag_cycle(frame, lane) + offset - 1;
  endtask

  // Soft reset of a running branch with its lane's tag on the first sample stored, or on the one before
  // On the first sample the branch holds the tag and rejoins there. On the one before it acquires only
  // the next tag, so the running branches wait at this one until their write sides are 960 samples ahead.
  task automatic soft_reset_trial(int index, int branch, int frame, int offset);
    int data_word;
    wait_lane(0, tag_cycle(frame, 0) - 200);
    $display("[%0t] %s: packet %0d at symbol %0d, lane %0d's tag of frame %0d %0d samples before its first sample",
             $time, test_name, index, expect_index, branch, frame, offset);
    data_word = lane_pos[0] + 1;
    send_packet(index);
    align_first_sample(branch, data_word, 1'b1, frame, offset);
    soft_hold_until = $realtime + 400.0;
    for (int k = frame_symbol(frame) - 4; k <= frame_symbol(frame) + 12; k++) soft_hold[k] = 1'b1;
    measure_gap = 1'b1;
    longest_gap = 0.0;
    wait_lane(0, tag_cycle(frame, 0) + 1100);
    measure_gap = 1'b0;
    $display("[%0t] %s: longest gap %.0f ns", $time, test_name, longest_gap);
    // With delays the restart's crossings may each resolve one edge later than the pins' edge order says,
    // so the first stored sample is known only without them
    if (timed) begin
      $display("[%0t] %s: restart trial not judged with delays", $time, test_name);
      return;
    end
    if (offset == 0 && longest_gap > 100 * lane_period[0]) fail("restarted branch missed the tag on its first sample");
    if (offset != 0 && (longest_gap < 850 * lane_period[0] || longest_gap > 1000 * lane_period[0]))
      fail("restarted branch acquired the tag before its first sample, or the hold did not end at 960 samples");
  endtask

  task automatic release_reset();
    repeat (4) @(posedge core_clk);
    rst_n = 1'b1;
  endtask

  task automatic finish_run();
    $display("[%0t] %s: %0d symbols, largest soft error %0d against a tolerance of %0d", $time, test_name,
             received, worst_soft, tolerance);
    if (pending_start >= 0) fail("expected restart of the symbol stream did not happen");
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("[%0t] %s: %0d errors", $time, test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Exact stimulus
  // On-time samples are 256 k d, turned by the NCO's angle in their slot, and mid samples are 0.
  // The timing error is then exactly zero, the phase and weight errors are zero up to the sine
  // table's own rounding, and the soft values follow from the weights. The angle steps by a
  // multiple of 90 degrees a slot, and a slot's sample sees the angle after that slot's step.
  function automatic int code_level(logic [2:0] code);
    return 2 * int'(code) - 7;
  endfunction

  function automatic void exact_stimulus(int frame, int exact_mode, int freq_init, int late, bit one_level);
    int limit = (exact_mode == 0) ? 1 : (exact_mode == 1) ? 3 : 7;
    int low_code = (7 - limit) / 2;
    int quarter_step = freq_init / 16384;
    int first_symbol;
    int ahead = 0;

    // Start a few symbols ahead of the furthest lane
    for (int lane = 0; lane < 4; lane++)
      if (lane_pos[lane] - tag_cycle(0, lane) > ahead) ahead = lane_pos[lane] - tag_cycle(0, lane);
    first_symbol = lead_symbols + ahead / 2 + 4;
    for (int k = first_symbol; k < SYMBOLS; k++)
      expect_mem[k] = one_level ? 8'h44
                                : {1'b0, 3'(low_code + random_below(limit + 1)), 1'b0, 3'(low_code + random_below(limit + 1))};

    for (int lane = 0; lane < 4; lane++) begin
      int tag_zero = tag_cycle(0, lane);
      int tag_start = tag_zero + frame * frame_samples;
      if (tag_cycle(1, lane) - tag_zero != frame_samples) fail("exact stimulus needs evenly spaced tags");
      for (int position = tag_zero + 2 * (first_symbol - lead_symbols) - 1; position < LANE_WORDS; position++) begin
        int offset = position - tag_zero;
        int symbol = lead_symbols + offset / 2;
        int quarter = (((position - tag_start + 1) * quarter_step) % 4 + 4) % 4;
        int wi, wq, ui, uq;
        logic [7:0] code;
        if (symbol >= SYMBOLS) break;
        code = expect_mem[symbol];
        wi = (offset % 2 == 0) ? code_level(code[2:0]) : 0;
        wq = (offset % 2 == 0) ? code_level(code[6:4]) : 0;
        wi *= exact_scale[lane];
        wq *= exact_scale[lane];
        case (quarter)
          0: begin ui = wi; uq = wq; end
          1: begin ui = -wq; uq = wi; end
          2: begin ui = -wi; uq = -wq; end
          default: begin ui = wq; uq = -wi; end
        endcase
        lane_mem[lane * LANE_WORDS + position] = {7'b0, offset % frame_samples == ((lane == late) ? 2 : 0),
                                                  12'(256 * uq), 12'(256 * ui)};
      end
    end
  endfunction

  // Stop the stream, then restart every branch in set on the exact stimulus at frame
  // The sine table's rounding turns z by up to a fifth of a degree, which the phase loop and the
  // weight then follow, so in 64-QAM soft values of levels 3 to 7 may stray by a step. Those alone
  // are allowed one step.
  task automatic exact_phase(int frame, int exact_mode, int freq_init, logic [3:0] set, int scale, int late = -1,
                             bit tie = 1'b0, int weight = 0);
    exact_on = 1'b0;
    $display("[%0t] %s: exact phase, branches %b in mode %0d from frame %0d, FREQ_INIT %04x, lane %0d tagged late",
             $time, test_name, set, exact_mode, frame, freq_init, late);
    send_packet(P_DISABLE_ALL);
    drain();
    expect_stop();
    exact_scale = '{scale, scale, scale, scale};
    exact_stimulus(frame, exact_mode, freq_init, late, tie);
    wait_lane(0, tag_cycle(0, 0) + (frame - 1) * frame_samples + 40);
    send_write(0, 0, '{exact_mode});
    send_write(15, 3, '{15});
    send_write(15, 5, '{freq_init, tie ? 16'h0014 : (late >= 0) ? 16'h0015 : 16'h0018});
    if (tie) send_write(15, 2, '{0});
    for (int b = 0; b < 4; b++) begin
      exact_weight[b] = (weight > 0) ? weight : 2047 * exact_scale[b];
      send_write(b + 1, 4, '{exact_weight[b]});
      send_write(b + 1, 0, '{int'(set[b])});
    end
    drain();
    if (lane_pos[0] > tag_cycle(0, 0) + frame * frame_samples - 80)
      fail($sformatf("exact phase missed the window of frame %0d", frame));
    mode = exact_mode;
    level_limit = (mode == 0) ? 1 : (mode == 1) ? 3 : 7;
    exact_slack = (mode == 0) ? 0 : 1;
    exact_set = set;
    exact_on = !tie;
    start_frame = frame;
    pending_start = frame_symbol(frame);
    exact_from = frame_symbol(frame) + ((late >= 0) ? 300 : 12);
    settle = 0;
  endtask

  // Every branch on the exact stimulus with WEIGHT_INIT below the lanes' gain
  // S / G is then about ratio_pct / 100 times the level, so each symbol of the top level passes the top
  // threshold. The weight grows toward the lanes' gain by a few percent in the phase, which the ratio
  // leaves room for. In QPSK every soft value is then at an end of its interval, so the exact
  // comparison stays on, and in 16-QAM the inner levels drift with the weight and are checked by their
  // intervals alone.
  task automatic overdrive_phase(int frame, int exact_mode, logic [3:0] set, int scale, int ratio_pct);
    $display("[%0t] %s: lane cycles %0d %0d %0d %0d", $time, test_name, lane_pos[0], lane_pos[1], lane_pos[2],
             lane_pos[3]);
    exact_phase(frame, exact_mode, 16'h4000, set, scale, -1, 1'b0, 2047 * scale * 100 / ratio_pct);
    exact_on = (exact_mode == 0);
    soft_settle = 1 << 30;
    outer_parts = 0;
    count_outer = 1'b1;
    wait_symbols(600);
    count_outer = 1'b0;
    $display("[%0t] %s: mode %0d at %0d%% of the level, %0d parts at the top level's interval end", $time,
             test_name, exact_mode, ratio_pct, outer_parts);
    if (outer_parts < 200) fail("too few soft values beyond the top level's threshold");
  endtask

  // Correlations tied between lags -2 and 0
  // One branch runs alone on a lane of level (1, 1) at 1,024 at every on-time sample and 0 at every mid
  // sample, with CWIN 4 and PHASE_GAIN 0, and every decision is (1, 1). C(-1) and C(+1) are then 0 and
  // C(-2) equals C(0) in a window that starts clear of a steer. The lowest of equal lags is taken, so
  // the first window must end in a steer by -2, whose outputs are zero. The window after a steer meets
  // the steer's stand-ins at lag -2 and keeps p at 0, and the third ties and steers again.
  localparam int TIE_WINDOW = 16;

  task automatic tie_phase(int frame, int branch);
    tie_steers = 0;
    tie_first = -1;
    tie_second = -1;
    tie_zero_last = 1'b0;
    exact_phase(frame, 0, 16'h0000, 4'(1 << branch), 4, -1, 1'b1);
    soft_settle = 1 << 30;
    tie_on = 1'b1;
    wait_symbols(90);
    tie_on = 1'b0;
    $display("[%0t] %s: tie on branch %0d: %0d steers in 90 outputs, the first two at outputs %0d and %0d", $time,
             test_name, branch, tie_steers, tie_first, tie_second);
    if (tie_first < TIE_WINDOW || tie_first > TIE_WINDOW + 10)
      fail($sformatf("branch %0d: no steer after the first window of a tie (first zero output %0d)", branch,
                     tie_first));
    if (tie_second < tie_first + 2 * TIE_WINDOW || tie_second > tie_first + 2 * TIE_WINDOW + 12)
      fail($sformatf("branch %0d: no steer after the third window of a tie (second zero output %0d)", branch,
                     tie_second));
  endtask

  // Bit-exact segment: one branch alone on slowed lanes from the tag of frame
  // Slots then come in pairs about 85 core cycles apart, one pair a word pair, so every loop update of a
  // symbol lands before the next pair. All four lanes are slowed alike so that their tags stay in step.
  task automatic bit_exact_segment(int frame, int segment);
    int base = 16 + 8 * segment;
    int branch = int'(chip_params[base]);
    int words = 2 * (int'(chip_params[2]) + int'(chip_params[3])) + 2 * int'(chip_params[4]);
    int lead = int'(chip_params[4]);
    int tag = tag_cycle(frame, branch);

    exact_on = 1'b0;
    bit_exact_on = 1'b0;
    $display("[%0t] %s: bit-exact segment %0d, branch %0d alone in mode %0d from frame %0d", $time, test_name,
             segment, branch, chip_params[base + 1], frame);
    send_packet(P_DISABLE_ALL);
    drain();
    expect_stop();

    // Write the segment's lane and symbols, and slow every lane around it
    for (int n = 0; n < words; n++)
      lane_mem[branch * LANE_WORDS + tag - lead + n] = chip_lane[int'(chip_params[base + 2]) + n];
    for (int k = 0; k < int'(chip_params[2]) + int'(chip_params[3]); k++)
      expect_mem[frame_symbol(frame) + k] = chip_codes[int'(chip_params[base + 3]) + k];
    for (int lane = 0; lane < 4; lane++) begin
      slow_from[lane] = tag_cycle(frame, lane) - 24;
      slow_to[lane] = tag_cycle(frame, lane) - lead + words;
    end

    // Configure and enable the branch in the window before the tag
    wait_lane(0, tag_cycle(0, 0) + (frame - 1) * frame_samples + 40);
    send_write(0, 0, '{int'(chip_params[base + 1])});
    send_write(branch + 1, 1, '{int'(chip_params[base + 4]), int'(chip_params[base + 5]), int'(chip_params[base + 6]),
                                int'(chip_params[base + 7]), int'(chip_params[48 + 2 * segment]),
                                int'(chip_params[49 + 2 * segment])});
    send_write(branch + 1, 0, '{1});
    drain();
    if (lane_pos[0] > tag_cycle(0, 0) + frame * frame_samples - 80)
      fail($sformatf("bit-exact segment missed the window of frame %0d", frame));
    mode = int'(chip_params[base + 1]);
    level_limit = (mode == 0) ? 1 : (mode == 1) ? 3 : 7;
    settle = 0;
    soft_settle = 1 << 30;
    bit_exact_first = frame_symbol(frame);
    bit_exact_base = int'(chip_params[base + 3]);
    bit_exact_count = int'(chip_params[2]);
    bit_exact_compared = '{0, 0};
    bit_exact_misses = '{0, 0};
    bit_exact_on = 1'b1;
    start_frame = frame;
    pending_start = frame_symbol(frame);
    wait_symbols(bit_exact_count + 8, 2.0 * SLOW_PERIOD);
    judge_bit_exact(segment);
  endtask

  // Watchdog
  initial begin
    #3000000.0;
    $display("[%0t] ERROR %s: watchdog", $time, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // Runs
  initial begin
    #2.0;
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "chip_reset": run_chip_reset();
      "branch_reset": run_branch_reset();
      "enable": run_enable();
      "packets": run_packets();
      "delay": run_delay();
      "pacing": run_pacing();
      "lane_stop": run_lane_stop();
      "overrun": run_overrun();
      "single": run_single();
      "rejoin": run_rejoin();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
    finish_run();
  end

  task automatic run_workload();
    real rate;
    window_from = 400;
    window_to = 2900;
    release_reset();
    start_at(0);
    wait_symbols(2950);
    rate = 1000.0 * (window_last - window_first) / ((window_last_time - window_first_time) / core_period);
    $display("FIGURE symbols_per_kcycle %.2f", rate);
    if (rate < 212.0) fail($sformatf("throughput %.2f symbols per 1,000 cycles, below 212.0", rate));
  endtask

  task automatic run_idle();
    real idle_start;
    int  rises;
    for (int lane = 0; lane < 4; lane++) lane_pos[lane] = -1;
    release_reset();
    repeat (64) @(posedge core_clk);
    idle_start = $realtime;
    rises = out_rises;
    $display("[%0t] idle: lanes running, every branch disabled", $time);
    gate_window = 1;
    repeat (1200) begin
      @(posedge core_clk);
      if (out_valid !== 1'b0) fail("out_valid high in idle");
    end
    gate_window = 0;
    if (out_rises - rises < 590)
      fail($sformatf("out_clk rose %0d times in 1,200 core cycles of idle", out_rises - rises));
    $display("FIGURE idle_start_ns %.1f", idle_start);
    $display("FIGURE idle_end_ns %.1f", $realtime);

    // Leave idle: samples flow again and branches are enabled
    for (int lane = 0; lane < 4; lane++) lane_pos[lane] = 0;
    start_at(0);
    wait_symbols(100);
    gate_window = 2;
    wait_symbols(800);
    gate_window = 0;

    // Exact soft values in QPSK with the NCO turning a quarter cycle a slot, then in 64-QAM
    // with a half cycle
    exact_phase(1, 0, 16'h4000, 4'b1111, 4);
    wait_symbols(900);
    exact_phase(2, 2, 16'h8000, 4'b1111, 1);
    wait_symbols(900);

    // Each branch alone, where a fault of its own is not diluted by the others. The next branch
    // joins at the running one's next tag, which that branch alone reports, before it leaves.
    // Branch 0 comes last, so that no packet voids a symbol of a branch that runs alone.
    exact_phase(3, 2, 16'h8000, 4'b0010, 1);
    for (int n = 1; n < 4; n++) begin
      int leaving = n;
      int joining = (n + 1) % 4;
      wait_symbols(1200 * n - 800);
      $display("[%0t] idle: branch %0d enabled to join branch %0d at symbol %0d", $time, joining, leaving,
               expect_index);
      send_write(joining + 1, 0, '{1});
      drain();
      for (int k = frame_symbol(3 + n) - 4; k <= frame_symbol(3 + n) + 12; k++) soft_hold[k] = 1'b1;
      wait_symbols(1200 * n + 100);
      $display("[%0t] idle: branch %0d leaves at symbol %0d", $time, leaving, expect_index);
      exact_set = 4'(1 << joining);
      soft_hold_until = $realtime + (drop_time + 100) * core_period;

      // Branch 3 leaves through a drop, with its lane clock stopped, so that no packet voids
      // the samples of branch 0 once it runs alone
      if (leaving == 3) lane_run[3] = 1'b0;
      else begin
        send_write(leaving + 1, 0, '{0});
        drain();
      end
    end
    wait_symbols(4000);
    $display("[%0t] idle: %0d soft values compared exactly", $time, exact_checked);
    if (exact_checked < 3000) fail("too few exact soft values");
  endtask

  task automatic run_chip_reset();
    int low;
    release_reset();

    // Release rst_n at nine phases
    for (int trial = 0; trial < 3; trial++) begin
      reset_trial(0.1 + 0.35 * trial, trial, 1'b1);
      reset_trial(0.1 + 0.35 * trial, (trial + 1) % 3, 1'b0);
      reset_trial(0.1 + 0.35 * trial, (trial + 2) % 3, 1'b0);
    end

    // Restart branch 3 at its first sample
    tolerance = int'(params[6]);
    soft_reset_trial(P_CORE_RESET + 3, 3, 2, 0);
    soft_reset_trial(P_LANE_RESET + 3, 3, 3, 1);

    // Start the case over
    tolerance = int'(params[5]);
    assert_reset();
    for (int lane = 0; lane < 4; lane++) lane_pos[lane] = 0;
    release_reset();
    start_at(0);
    wait_symbols(700);

    // Assert rst_n in mid-traffic, release it between lane 0 edges
    low = int'(params[96 + 2]);
    wait_lane(0, low + 20);
    @(negedge lane_clk[0]);
    #3.0;
    $display("[%0t] chip_reset: rst_n asserted at symbol %0d", $time, expect_index);
    rst_n = 1'b0;
    change_first = -1.0;
    tracking = 1'b0;
    byte_phase = 1'b0;
    out_rise_time = -1.0;
    repeat (30) @(posedge core_clk);
    @(negedge lane_clk[0]);
    #2.0;
    rst_n = 1'b1;

    // First word in the first lane cycle after the synchronizer releases
    ctl_delay[0] = 2;
    start_frame = 1;
    send_packet(P_ENABLE_ALL);
    configure();
    drain();
    if (lane_pos[0] > int'(params[96 + 3])) fail("configuration after rst_n missed the window of frame 1");
    pending_start = frame_symbol(1);
    soft_settle = 512;
    tolerance = int'(params[6]);
    wait_symbols(800);

    // Each lane in turn tagged a symbol late on the exact stimulus, so that its correlator must
    // steer it before the soft values are exact
    for (int lane = 0; lane < 4; lane++) begin
      exact_phase(2 + lane, 0, 16'h8000, 4'b1111, 4, lane);

      // Lone continuing words on the late lane before it steers, whose stand-ins its correlator
      // must skip. Each falls one lane cycle further on.
      wait_symbols(4);
      for (int word = 0; word < 8; word++) begin
        ctl_queue[lane].push_back({6'b0, 1'b1, 1'b1, 24'h0});
        drain(lane);
        repeat (6 + word % 2) @(posedge lane_clk[lane]);
      end
      wait_symbols(700);
    end
    $display("[%0t] chip_reset: %0d soft values compared exactly", $time, exact_checked);
    if (exact_checked < 1500) fail("too few exact soft values");

    // Branch 2 alone with the correlations of two lags tied
    tie_phase(6, 2);
  endtask

  task automatic run_branch_reset();
    release_reset();
    start_at(0);
    wait_symbols(300);

    // Restart branch 1 about 600 samples before the tag of frame 1, where it rejoins
    tolerance = int'(params[6]);
    wait_lane(1, tag_cycle(1, 1) - 600);
    $display("[%0t] branch_reset: CORE_RESET of branch 1 at symbol %0d", $time, expect_index);
    send_packet(P_CORE_RESET + 1);
    drain();
    soft_hold_until = $realtime + 400.0;
    measure_gap = 1'b1;
    longest_gap = 0.0;
    wait_lane(0, tag_cycle(1, 0) + 100);
    check_rejoin_gap();

    // Stop lane 1 with about 700 samples written since the restart. The drop then restarts branch 1
    // while its lane clock is stopped, which must hold its reader in restart until the write side
    // has been reset. A reader released early would read the same samples again, acquire their tag
    // and join at the next tag, then run dry and stall the stream for DROP_TIME.
    $display("[%0t] branch_reset: lane 1 clock stopped at lane cycle %0d, symbol %0d", $time, lane_pos[1],
             expect_index);
    lane_run[1] = 1'b0;
    soft_hold_until = $realtime + (drop_time + 200) * core_period;
    wait_lane(0, lane_pos[0] + 300);
    measure_gap = 1'b1;
    longest_gap = 0.0;
    wait_lane(0, tag_cycle(2, 0) + 300);
    measure_gap = 1'b0;
    $display("[%0t] branch_reset: longest gap %.0f ns after the drop of branch 1", $time, longest_gap);
    if (longest_gap > 40 * lane_period[0]) fail("dropped branch 1 held the others after its drop");

    // Restart branch 2 while lane 1 stays stopped
    $display("[%0t] branch_reset: LANE_RESET of branch 2 at symbol %0d", $time, expect_index);
    send_packet(P_LANE_RESET + 2);
    drain();
    soft_hold_until = $realtime + 400.0;
    measure_gap = 1'b1;
    longest_gap = 0.0;
    wait_lane(0, tag_cycle(3, 0) + 200);
    check_rejoin_gap();
    wait_symbols(expect_index - run_start + 20);

    // Start over with lanes of unequal delay, and restart branch 1 after its tag
    hold_phase(3);
    hold_phase(0);
  endtask

  // Lanes of equal delay rejoin with a short hold at the next tag
  task automatic check_rejoin_gap();
    measure_gap = 1'b0;
    $display("[%0t] %s: longest gap %.0f ns while the branch rejoined", $time, test_name, longest_gap);
    if (longest_gap > 100 * lane_period[0]) fail("restarted branch held the others longer than 100 lane cycles");
  endtask

  // Running branches of unequal backlog hold for a branch that missed their tag
  // rst_n restarts the chip, and lane 1 runs 600 samples ahead of lanes 2 and 3 and lane 0 300 samples
  // ahead, all on the exact stimulus in QPSK. The late lane is tagged a symbol late, so once its
  // correlator has steered it, its branch marks each tag one on-time slot after the others. Branch 1
  // restarts just after its lane's tag of frame 2 and acquires the tag of frame 3. The others hold at
  // frame 2 until branch 0, which holds 300 samples more than branches 2 and 3, is 960 samples ahead,
  // hold no more at the late branch's slot, and branch 1 joins at frame 3. With lane 0 late, branch 0
  // marks no slot of the hold itself and must still end it.
  // Branch 1's WEIGHT_INIT is 0.8 of its lane's gain, so the exact soft values show whether it takes part.
  // WEIGHT_INIT of the others is halved once they run, so a running branch that overran and rejoined
  // would change them too, and one that never rejoined would be waited for at frame 3 or 4.
  localparam int HOLD_LEAD [4] = '{300, 600, 0, 0};

  task automatic hold_phase(int late);
    real hold_gap;
    real hold_limit;
    int  checked_before;
    int  checked_from;
    int  misses_from;

    // Place the lanes and start every branch at frame 1
    $display("[%0t] %s: rst_n asserted at symbol %0d for the hold phase, lane %0d tagged late", $time, test_name,
             expect_index, late);
    assert_reset();
    for (int lane = 0; lane < 4; lane++) lane_pos[lane] = tag_cycle(0, lane) + 40 + HOLD_LEAD[lane];
    lane_run[1] = 1'b1;
    foreach (soft_hold[k]) soft_hold[k] = 1'b0;
    checked_before = exact_checked;
    release_reset();

    // Wait until lane 0's reset synchronizer takes words, or the first packet is lost
    repeat (3) @(posedge lane_clk[0]);
    exact_scale = '{4, 4, 4, 4};
    exact_stimulus(1, 0, 16'h8000, late, 1'b0);
    send_write(0, 0, '{0});
    send_write(15, 3, '{15});
    send_write(15, 5, '{16'h8000, 16'h0015});
    for (int b = 0; b < 4; b++) begin
      exact_weight[b] = (b == 1) ? 2047 * exact_scale[b] * 4 / 5 : 2047 * exact_scale[b];
      send_write(b + 1, 4, '{exact_weight[b]});
      send_write(b + 1, 0, '{1});
    end
    drain();
    if (lane_pos[1] > tag_cycle(1, 1) - 80) fail("enable missed the window of frame 1 on lane 1");
    mode = 0;
    level_limit = 1;
    exact_slack = 0;
    exact_set = 4'b1111;
    exact_on = 1'b1;
    start_frame = 1;
    pending_start = frame_symbol(1);
    exact_from = frame_symbol(1) + 300;
    settle = 0;
    $display("[%0t] %s: branches enabled with lanes at %0d %0d %0d %0d samples past their tags of frame 0",
             $time, test_name, lane_pos[0] - tag_cycle(0, 0), lane_pos[1] - tag_cycle(0, 1), lane_pos[2] - tag_cycle(0, 2),
             lane_pos[3] - tag_cycle(0, 3));
    wait_symbols(400);

    // Halve WEIGHT_INIT of the branches that keep running
    for (int b = 0; b < 4; b++)
      if (b != 1) send_write(b + 1, 4, '{exact_weight[b] / 2});
    drain();

    // Restart branch 1 after its lane's tag of frame 2
    wait_lane(1, tag_cycle(2, 1) + 100);
    $display("[%0t] %s: LANE_RESET of branch 1 at symbol %0d, lane 1 %0d samples past its tag of frame 2", $time,
             test_name, expect_index, lane_pos[1] - tag_cycle(2, 1));
    send_write(2, 0, '{3});
    drain();
    exact_set = 4'b1101;
    checked_from = exact_checked;
    misses_from = exact_misses;
    soft_hold_until = $realtime + 400.0;
    for (int k = frame_symbol(3) - 4; k <= frame_symbol(3) + 12; k++) soft_hold[k] = 1'b1;

    // The hold at frame 2 ends when branch 0 is 960 samples ahead
    measure_gap = 1'b1;
    longest_gap = 0.0;
    wait_lane(2, tag_cycle(2, 2) + 1100);
    measure_gap = 1'b0;
    hold_gap = longest_gap;
    hold_limit = (960 - HOLD_LEAD[0]) * lane_period[0];
    $display("[%0t] %s: longest gap %.0f ns (%.0f core cycles) at frame 2, %.0f ns (%.0f core cycles) for branch 0 to reach 960",
             $time, test_name, hold_gap, hold_gap / core_period, hold_limit, hold_limit / core_period);
    if (hold_gap > hold_limit + 40.0 * core_period)
      fail("the hold outlasted the branch with the most backlog reaching 960 samples");
    if (hold_gap < hold_limit - 80 * lane_period[0]) fail("the hold ended before any running branch reached 960 samples");

    // Branch 1 joins at frame 3 with a short hold, and nothing waits at frame 4
    measure_gap = 1'b1;
    longest_gap = 0.0;
    while (expect_index < frame_symbol(3)) @(posedge out_clk);
    judge_exact("from the restart to frame 3", checked_from, misses_from,
                "a running branch restarted at the hold of frame 2");
    exact_set = 4'b1111;
    checked_from = exact_checked;
    misses_from = exact_misses;
    wait_symbols(frame_symbol(4) - run_start + 200);
    check_rejoin_gap();
    judge_exact("from frame 3 on", checked_from, misses_from,
                "branch 1 did not join at frame 3, or a running branch restarted");
    $display("[%0t] %s: %0d soft values compared exactly in the hold phase", $time, test_name,
             exact_checked - checked_before);
    if (exact_checked - checked_before < 2000) fail("too few exact soft values in the hold phase");
  endtask

  // Report the longest gap of a span after a hold at the limit, and fail if the branches held again
  function automatic void judge_gap(string span);
    $display("[%0t] %s: longest gap %.0f ns (%.0f core cycles) %s, %.0f ns allowed", $time, test_name, longest_gap,
             longest_gap / core_period, span, 100 * lane_period[0]);
    if (longest_gap > 100 * lane_period[0]) fail($sformatf("the running branches held again %s", span));
    longest_gap = 0.0;
  endfunction

  // Report the exact soft values of a span, and fail if any differed
  function automatic void judge_exact(string span, int checked_from, int misses_from, string failure);
    $display("[%0t] %s: %0d soft values compared exactly %s, %0d differ", $time, test_name,
             exact_checked - checked_from, span, exact_misses - misses_from);
    if (exact_misses != misses_from) fail(failure);
  endfunction

  // A leading branch rejoins after a hold that ended at the 960-sample limit
  // rst_n restarts the chip, and lane 1 runs 600 samples ahead of lanes 0, 2 and 3 on the exact
  // stimulus, with every register at its reset value but WMU, FREQ_INIT and WEIGHT_INIT, MODE 64-QAM
  // among them.
  // Branch 1 restarts 160 symbols before the others reach frame 2, after its lane's tag, so it acquires
  // the tag of frame 3, and the others hold at frame 2 until they are 960 samples ahead. They drain
  // about 420 samples a frame, so at frame 3 branch 1 would have to hold 600 + 540 samples and
  // overruns. It acquires the tag of frame 4, which it reaches about 720 samples ahead, and joins
  // there without a hold.
  // Keep the symbols on the constellation's inner points. With WMU 15 a weight that starts away from
  // its lane's gain closes about 1/780 of the distance with each symbol of full 64-QAM, which would leave
  // no soft value exact, and 1/16,384 on the inner points.
  // With a drifting lane, that lane's delay grows while the running branches drain the backlog of the
  // hold at frame 2 (drifting_stimulus), and its branch's timing loop takes a forward step for each
  // sample. With backlog, a slot that takes such a step can let slot_ready fall once, which must not
  // pass for the drain: the hold at frame 3 would then run to the limit again, and so would every later
  // one, with branch 1 never joining. At LAGS 4 the correlator steers only backward, so the timing loop
  // is the one source of forward steps. The steps take only the drifting lane's extra samples, so the
  // holds and the join are those above.
  localparam int LEADING_LEAD [4] = '{0, 600, 0, 0};

  task automatic leading_rejoin_phase(int drifting_lane = -1);
    real hold_gap;
    int  checked_before;
    int  checked_from;
    int  misses_from;

    // Place the lanes and start every branch at frame 1
    $display("[%0t] %s: rst_n asserted at symbol %0d for the leading rejoin phase, lane %0d drifting", $time,
             test_name, expect_index, drifting_lane);
    assert_reset();
    for (int lane = 0; lane < 4; lane++) lane_pos[lane] = tag_cycle(0, lane) + 40 + LEADING_LEAD[lane];
    foreach (soft_hold[k]) soft_hold[k] = 1'b0;
    checked_before = exact_checked;
    release_reset();

    // Wait until lane 0's reset synchronizer takes words, or the first packet is lost
    repeat (3) @(posedge lane_clk[0]);
    exact_scale = '{4, 4, 4, 4};
    if (drifting_lane >= 0) exact_scale[drifting_lane] = 1;
    exact_stimulus(1, 0, 16'h8000, -1, 1'b0);
    send_write(15, 3, '{15});
    send_write(15, 5, '{16'h8000});

    // Drifting lane, unturned, with a timing loop fast enough for its drift
    // A forward step takes two samples in one slot while the NCO turns once a slot, so a turning lane
    // would leave its branch a step's turn off after each one.
    if (drifting_lane >= 0) begin
      drifting_stimulus(drifting_lane, tag_cycle(2, drifting_lane) + DRIFT_FROM);
      send_write(drifting_lane + 1, 1, '{DRIFT_TIMING_GAIN});
      send_write(drifting_lane + 1, 5, '{0});
    end
    for (int b = 0; b < 4; b++) begin
      exact_weight[b] = (b == 1) ? 2047 * exact_scale[b] * 4 / 5 : 2047 * exact_scale[b];
      send_write(b + 1, 4, '{exact_weight[b]});
      send_write(b + 1, 0, '{1});
    end
    drain();
    if (lane_pos[1] > tag_cycle(1, 1) - 80) fail("enable missed the window of frame 1 on lane 1");
    mode = 2;
    level_limit = 7;
    exact_slack = 1;
    exact_set = 4'b1111;
    exact_on = 1'b1;
    start_frame = 1;
    pending_start = frame_symbol(1);
    exact_from = frame_symbol(1) + 12;
    settle = 0;
    $display("[%0t] %s: branches enabled with lanes at %0d %0d %0d %0d samples past their tags of frame 0",
             $time, test_name, lane_pos[0] - tag_cycle(0, 0), lane_pos[1] - tag_cycle(0, 1),
             lane_pos[2] - tag_cycle(0, 2), lane_pos[3] - tag_cycle(0, 3));
    wait_symbols(400);

    // Halve WEIGHT_INIT of the branches that keep running
    for (int b = 0; b < 4; b++)
      if (b != 1) send_write(b + 1, 4, '{exact_weight[b] / 2});
    drain();

    // Restart branch 1 after its lane's tag of frame 2, before the others reach theirs
    while (expect_index < frame_symbol(2) - 160) @(posedge out_clk);
    $display("[%0t] %s: LANE_RESET of branch 1 at symbol %0d, lanes 0 and 1 %0d and %0d samples past their tags of frame 2",
             $time, test_name, expect_index, lane_pos[0] - tag_cycle(2, 0), lane_pos[1] - tag_cycle(2, 1));
    if (lane_pos[1] <= tag_cycle(2, 1)) fail("lane 1 had not passed its tag of frame 2 at the restart");
    send_write(2, 0, '{3});
    drain();
    exact_set = 4'b1101;
    checked_from = exact_checked;
    misses_from = exact_misses;
    soft_hold_until = $realtime + 400.0;
    for (int frame = 3; frame <= 4; frame++)
      for (int k = frame_symbol(frame) - 4; k <= frame_symbol(frame) + 12; k++) soft_hold[k] = 1'b1;

    // The hold at frame 2 ends when the running branches are 960 samples ahead
    measure_gap = 1'b1;
    longest_gap = 0.0;
    wait_lane(0, tag_cycle(2, 0) + 1100);
    measure_gap = 1'b0;
    hold_gap = longest_gap;
    $display("[%0t] %s: longest gap %.0f ns (%.0f core cycles) at frame 2, %.0f to %.0f ns allowed", $time, test_name,
             hold_gap, hold_gap / core_period, 850 * lane_period[0], 1000 * lane_period[0]);
    if (hold_gap < 850 * lane_period[0] || hold_gap > 1000 * lane_period[0])
      fail("the hold at frame 2 did not end when the running branches were 960 samples ahead");

    // No hold follows, and branch 1 joins at frame 4
    measure_gap = 1'b1;
    longest_gap = 0.0;
    while (expect_index < frame_symbol(3) + 16) @(posedge out_clk);
    judge_gap("from the hold at frame 2 through frame 3");
    while (expect_index < frame_symbol(4)) @(posedge out_clk);
    judge_exact("from the restart to frame 4", checked_from, misses_from,
                "branch 1 joined before frame 4, or a running branch restarted");
    exact_set = 4'b1111;
    checked_from = exact_checked;
    misses_from = exact_misses;
    wait_symbols(frame_symbol(5) - run_start + 200);
    measure_gap = 1'b0;
    judge_gap("from frame 3 through frame 5");
    judge_exact("from frame 4 on", checked_from, misses_from,
                "branch 1 did not join at frame 4, or a running branch restarted");
    $display("[%0t] %s: %0d soft values compared exactly in the leading rejoin phase", $time, test_name,
             exact_checked - checked_before);
    if (exact_checked - checked_before < 2000) fail("too few exact soft values in the leading rejoin phase");
  endtask

  // Lane whose delay grows
  // The lane carries the exact stimulus's symbols at its own scale, unturned and joined by straight lines,
  // so that a sampling point off the symbol gives a timing error of a steady sign. From lane cycle first
  // its delay grows by a sample every DRIFT_SPACING samples, for DRIFT_STEPS samples, and its tags move
  // with its symbols.
  // The hold ends with the running branches at their tag and 960 samples behind. They read 58.75 Msps
  // against 50 arriving, so they drain in about 5,480 lane cycles and read about 6,440 samples meanwhile:
  // 13 steps of 500 from just after the tag cover the drain, four or five before the tag of frame 3.
  // Between whole samples the branch interpolates the lines up to 0.4 of a level off. At scale 1 its
  // branch adds 511 to S and G against 16,368 of branches 0 and 2, so a soft value moves by at most 0.2
  // and stays exact, 16 without branch 1 and 16.95 with it. TKP 1 and TKI 7 follow the drift at that
  // scale within a tenth of a sample.
  localparam int DRIFT_FROM = 100;
  localparam int DRIFT_SPACING = 500;
  localparam int DRIFT_STEPS = 13;
  localparam logic [15:0] DRIFT_TIMING_GAIN = 16'h0071;

  function automatic real drift_delay(int position, int first);
    if (position < first) return 0.0;
    if (position > first + DRIFT_STEPS * DRIFT_SPACING) return DRIFT_STEPS;
    return real'(position - first) / DRIFT_SPACING;
  endfunction

  function automatic void drifting_stimulus(int lane, int first);
    int tag_zero = tag_cycle(0, lane);
    int scale = exact_scale[lane];

    $display("[%0t] %s: lane %0d delayed by a sample every %0d samples from lane cycle %0d to %0d", $time, test_name,
             lane, DRIFT_SPACING, first, first + DRIFT_STEPS * DRIFT_SPACING);
    for (int position = tag_cycle(1, lane) - 64; position < LANE_WORDS; position++) begin
      real point = (position - drift_delay(position, first) - tag_zero) / 2.0;
      int  symbol = lead_symbols + int'($floor(point));
      real fraction = point - $floor(point);
      int  frame = (position - tag_zero + frame_samples / 2) / frame_samples;
      int  tag = tag_zero + frame * frame_samples;
      real in_phase;
      real quadrature;
      if (symbol + 1 >= SYMBOLS) break;
      in_phase = (1.0 - fraction) * code_level(expect_mem[symbol][2:0])
                 + fraction * code_level(expect_mem[symbol + 1][2:0]);
      quadrature = (1.0 - fraction) * code_level(expect_mem[symbol][6:4])
                   + fraction * code_level(expect_mem[symbol + 1][6:4]);
      lane_mem[lane * LANE_WORDS + position] = {7'b0, position == int'(tag + drift_delay(tag, first)),
                                                12'(int'(256.0 * scale * quadrature)),
                                                12'(int'(256.0 * scale * in_phase))};
    end
  endfunction

  task automatic run_enable();
    release_reset();
    start_at(0);
    wait_symbols(500);
    $display("[%0t] enable: branch 3 disabled at symbol %0d", $time, expect_index);
    tolerance = int'(params[6]);
    send_packet(P_DISABLE + 3);
    drain();
    soft_hold_until = $realtime + 400.0;
    repeat (100) @(posedge core_clk);
    gate_window = 3;
    wait_symbols(800);
    gate_window = 0;
    $display("[%0t] enable: branch 3 enabled at symbol %0d", $time, expect_index);
    send_packet(P_ENABLE + 3);
    drain();
    wait_symbols(1500);

    // Disable every branch, then enable them in the window of frame 2
    $display("[%0t] enable: every branch disabled at symbol %0d", $time, expect_index);
    send_packet(P_DISABLE_ALL);
    drain();
    expect_stop();
    repeat (200) @(posedge core_clk);
    gate_window = 1;
    repeat (200) @(posedge core_clk);
    gate_window = 0;
    if (out_rises == 0) fail("out_clk stopped");
    start_at(2);
    wait_symbols(800);

    // Each branch alone on a bit-exact segment, then the stream stops
    $readmemh("tests/cases/chip_exact/lane.hex", chip_lane);
    $readmemh("tests/cases/chip_exact/expect.hex", chip_codes);
    $readmemh("tests/cases/chip_exact/soft.hex", chip_soft);
    $readmemh("tests/cases/chip_exact/params.hex", chip_params);
    if (chip_params[0] !== 32'd4) fail("cannot read case chip_exact");
    for (int segment = 0; segment < int'(chip_params[1]); segment++) bit_exact_segment(3 + segment, segment);
    send_packet(P_DISABLE_ALL);
    drain();
    expect_stop();
    repeat (200) @(posedge core_clk);
    $display("[%0t] enable: %0d soft values compared with the bit-exact model", $time, bit_exact_checked);
    if (bit_exact_checked < 2000) fail("too few soft values compared with the bit-exact model");
  endtask

  task automatic run_packets();
    release_reset();
    start_at(0);
    wait_symbols(300);

    // Irregular headers and a lone continuing word
    $display("[%0t] packets: malformed headers at symbol %0d", $time, expect_index);
    for (int index = P_BAD_COMMAND; index <= P_LONE_CONTINUE; index++) send_packet(index);
    drain();
    wait_symbols(400);

    // Packet cut short by the timeout
    $display("[%0t] packets: packet cut short at symbol %0d", $time, expect_index);
    send_packet(P_TIMEOUT_HEAD);
    drain();
    wait_lane(0, lane_pos[0] + 40);
    send_packet(P_TIMEOUT_TAIL);
    drain();
    wait_symbols(500);

    // Incomplete packet ended by a header, then back to back disable and enable
    $display("[%0t] packets: incomplete packet at symbol %0d", $time, expect_index);
    send_packet(P_INCOMPLETE);
    send_packet(P_DISABLE_ALL);
    send_packet(P_ENABLE_ALL);
    drain();
    if (lane_pos[0] > int'(params[96 + 3])) fail("restart packets missed the window of frame 1");
    expect_stop();
    start_frame = 1;
    pending_start = frame_symbol(1);
    wait_symbols(300);

    // Addresses beyond the registers, FIFO overflow on lane 1
    $display("[%0t] packets: addresses beyond the registers at symbol %0d", $time, expect_index);
    send_packet(P_BEYOND_BRANCH);
    send_packet(P_BEYOND_TOP);
    drain();
    wait_symbols(400);
    // Packets to every target that names no register, each with eight zero data words from address 0.
    // Any of them written to a branch would clear BR_CTRL and stop the stream, and written to the top
    // it would set MODE to QPSK and break the 16-QAM decisions.
    $display("[%0t] packets: packets to targets 5 to 14 at symbol %0d", $time, expect_index);
    for (int target = 5; target < 15; target++) send_write(target, 0, '{0, 0, 0, 0, 0, 0, 0, 0});
    drain();
    wait_symbols(300);
    $display("[%0t] packets: FIFO overflow on lane 1 at symbol %0d", $time, expect_index);
    send_packet(P_OVERFLOW, 1);
    drain(1);
    wait_symbols(500);

    // Stand-ins on lanes 2 and 3, whose FIFOs nobody reads either
    $display("[%0t] packets: control words on lanes 2 and 3 at symbol %0d", $time, expect_index);
    send_packet(P_OVERFLOW, 2);
    drain(2);
    wait_symbols(650);
    send_packet(P_OVERFLOW, 3);
    drain(3);
    wait_symbols(800);

    // Valid packets back to back, the last one disables every branch. Each follows a packet to a target
    // that names no register, with one or eight data words or with its one data word left out.
    $display("[%0t] packets: packets back to back at symbol %0d", $time, expect_index);
    send_write(9, 0, '{0});
    send_packet(P_TIMING_GAIN);
    send_write(5, 0, '{0, 0, 0, 0, 0, 0, 0, 0});
    send_packet(P_PHASE_GAIN);
    send_write(14, 0, '{0, 0, 0, 0, 0, 0, 0, 0});
    send_packet(P_TOP);
    send_write(7, 0, '{0});
    void'(ctl_queue[0].pop_back());
    send_packet(P_DISABLE_ALL);
    drain();
    expect_stop();
    repeat (150) @(posedge core_clk);

    // A packet cut by an overflow of lane 0's FIFO, then the enable
    overflow_cut();
    if (lane_pos[0] > int'(params[96 + 5])) fail("restart packets missed the window of frame 2");
    start_frame = 2;
    pending_start = frame_symbol(2);
    wait_symbols(600);

    // Overflow lane 0's FIFO again while core_clk is stopped. The FIFO keeps 14 continuing words and
    // the first two words of a packet whose later data words would clear TIMING_GAIN, PHASE_GAIN and
    // WEIGHT_GAIN. A packet that would disable every branch follows among the words that find the FIFO
    // full. Either throws the stream off if the FIFO shows a word that it should have dropped. The
    // last continuing words arrive as core_clk restarts and must be dropped as well, or they are
    // taken as the missing data words.
    $display("[%0t] packets: core_clk stopped, FIFO overflow on lane 0 at symbol %0d", $time, expect_index);
    core_hold = 1'b1;
    repeat (14) ctl_queue[0].push_back({6'b0, 1'b1, 1'b1, 24'h0});
    send_write(15, 0, '{1, 0, 0, 0});
    repeat (3) void'(ctl_queue[0].pop_back());
    repeat (10) ctl_queue[0].push_back({6'b0, 1'b1, 1'b1, 24'h0});
    send_write(15, 0, '{0});
    repeat (10) ctl_queue[0].push_back({6'b0, 1'b1, 1'b1, 24'h0});
    restart_core(8);
    drain();
    wait_symbols(900);

    // The first packet after the gap is written
    $display("[%0t] packets: every branch disabled at symbol %0d", $time, expect_index);
    send_packet(P_DISABLE_ALL);
    drain();
    expect_stop();
    repeat (200) @(posedge core_clk);
  endtask

  // Packet cut by an overflow of lane 0's FIFO, with every branch disabled
  // With core_clk stopped the FIFO keeps 14 continuing words and the header and first data word of a
  // packet to every branch from PHASE_GAIN on. Its next data word, WEIGHT_GAIN's own value, finds the
  // FIFO full. The packet's six later data words follow while core_clk restarts, and the FIFO must drop
  // them although the parser makes room. The enable follows at once. Each later word is 0x4000, which
  // sets WMU 0, 16 times the nominal WEIGHT_INIT or a quarter cycle a sample as FREQ_INIT, so any of
  // them written at WEIGHT_GAIN or beyond breaks the stream after the restart.
  task automatic overflow_cut();
    int phase_gain = int'(packet_mem[int'(params[128 + 2 * P_PHASE_GAIN]) + 1][15:0]);
    int weight_gain = int'(packet_mem[int'(params[128 + 2 * P_COMMON]) + 3][15:0]);
    $display("[%0t] packets: core_clk stopped, packet cut by an overflow on lane 0 at lane cycle %0d", $time,
             lane_pos[0]);
    core_hold = 1'b1;
    repeat (14) ctl_queue[0].push_back({6'b0, 1'b1, 1'b1, 24'h0});
    send_write(15, 2, '{phase_gain, weight_gain, 16'h4000, 16'h4000, 16'h4000, 16'h4000, 16'h4000, 16'h4000});
    send_packet(P_ENABLE_ALL);
    restart_core(8);
    drain();
    $display("[%0t] packets: enable sent after the cut packet at lane cycle %0d", $time, lane_pos[0]);
  endtask

  // Restart core_clk two lane cycles after the last word that must find the FIFO full, so that the
  // write side cannot yet see room for it through its synchronizer. Of the words queued behind it, the
  // first two still go out with core_clk stopped.
  task automatic restart_core(int behind);
    while (ctl_queue[0].size() > behind) @(posedge lane_clk[0]);
    repeat (2) @(posedge lane_clk[0]);
    out_rise_time = -1.0;
    core_hold = 1'b0;
  endtask

  task automatic run_delay();
    release_reset();
    start_at(0);
    wait_symbols(2400);
  endtask

  task automatic run_pacing();
    real rate;
    lane_period[3] = 20.06;
    window_from = 1200;
    window_to = 2400;
    release_reset();
    start_at(0);
    wait_symbols(700);
    $display("[%0t] pacing: lane 3 clock paused for 1 us at symbol %0d", $time, expect_index);
    lane_run[3] = 1'b0;
    #1000.0;
    lane_run[3] = 1'b1;
    wait_symbols(2450);
    rate = 1000.0 * (window_last - window_first) / ((window_last_time - window_first_time) / core_period);
    $display("[%0t] pacing: %.2f symbols per 1,000 cycles against %.2f from lane 3", $time, rate,
             500.0 * core_period / lane_period[3]);
    if (rate > 500.0 * core_period / lane_period[3] * 1.002)
      fail("symbols leave faster than the slowest lane delivers them");
    if (rate < 500.0 * core_period / lane_period[3] * 0.995)
      fail("symbols leave slower than the slowest lane delivers them");

    // Pause lane 3 briefly at many phases of its slots, so that branch 3 runs out of samples. Every
    // symbol must still come in order, with a gap no longer than the pause and the latency.
    $display("[%0t] pacing: lane 3 clock paused 16 times at symbol %0d", $time, expect_index);
    measure_gap = 1'b1;
    longest_gap = 0.0;
    for (int pause = 0; pause < 16; pause++) begin
      repeat (80 + 7 * pause) @(posedge lane_clk[3]);
      #(0.37 * pause * core_period);
      lane_run[3] = 1'b0;
      #(120.0 + 30.0 * pause);
      lane_run[3] = 1'b1;
    end
    wait_symbols(expect_index - run_start + 100);
    measure_gap = 1'b0;
    $display("[%0t] pacing: longest gap %.0f ns with pauses of up to %.0f ns", $time, longest_gap, 120.0 + 30.0 * 15);
    if (longest_gap > 120.0 + 30.0 * 15 + 40 * core_period) fail("a short lane pause held the stream beyond its length");
  endtask

  task automatic run_lane_stop();
    release_reset();
    start_at(0);
    send_packet(P_DROP_SHORT);
    drain();
    drop_time = DROP_TIME_SHORT;
    wait_symbols(200);

    // Stop lane 0 for 8 us from 600 samples before the tag of frame 1, so that branch 0 is dropped. Its
    // lane then lags the others by 400 samples. Branch 0 acquires the tag of frame 1 after the others
    // have passed it, overruns while it waits and acquires the tag of frame 2, where the others must
    // hold until it joins. A branch 0 that the drop had not restarted would join them at once, 400
    // samples out of step.
    wait_lane(0, tag_cycle(1, 0) - 600);
    $display("[%0t] lane_stop: lane 0 clock stopped at symbol %0d", $time, expect_index);
    tolerance = int'(params[6]);
    lane_run[0] = 1'b0;
    soft_hold_until = $realtime + (drop_time + 200) * core_period;
    measure_gap = 1'b1;
    longest_gap = 0.0;
    #8000.0;
    lane_run[0] = 1'b1;
    check_drop_gap(0);
    wait_lane(1, tag_cycle(1, 1) + 100);
    measure_gap = 1'b1;
    longest_gap = 0.0;
    for (int k = frame_symbol(2) - 4; k <= frame_symbol(2) + 12; k++) soft_hold[k] = 1'b1;
    wait_lane(1, tag_cycle(2, 1) + 700);
    measure_gap = 1'b0;
    $display("[%0t] lane_stop: longest gap %.0f ns while branch 0 rejoined", $time, longest_gap);
    if (longest_gap < 6000.0) fail("the others did not wait for branch 0 at the tag of frame 2");
    if (longest_gap > 10000.0) fail("the others held longer than lane 0 lags");

    // Stop lane 1 until after the tag of frame 3
    $display("[%0t] lane_stop: lane 1 clock stopped at symbol %0d", $time, expect_index);
    lane_run[1] = 1'b0;
    soft_hold_until = $realtime + (drop_time + 200) * core_period;
    measure_gap = 1'b1;
    longest_gap = 0.0;
    wait_lane(0, tag_cycle(3, 0) + 100);
    check_drop_gap(1);
    lane_run[1] = 1'b1;
    wait_lane(0, tag_cycle(3, 0) + 500);

    // Sums beyond the top threshold in QPSK and in 16-QAM
    overdrive_phase(4, 0, 4'b1101, 4, 300);
    overdrive_phase(5, 1, 4'b1101, 2, 160);
  endtask

  // A stopped lane holds the others for DROP_TIME, then its branch is dropped
  task automatic check_drop_gap(int lane);
    measure_gap = 1'b0;
    $display("[%0t] lane_stop: lane %0d clock restarted at symbol %0d, longest gap %.0f ns", $time, lane,
             expect_index, longest_gap);
    if (longest_gap > (drop_time + 64) * core_period) fail("stopped lane held the others beyond DROP_TIME");
    if (longest_gap < (drop_time - 16) * core_period) fail("stopped lane was dropped before DROP_TIME");
  endtask

  // Each branch alone carries the stream for one frame
  task automatic run_single();
    release_reset();
    start_at(0, P_ENABLE + 1);
    for (int segment = 1; segment < 4; segment++) begin
      wait_symbols(400);

      // Rewrite the registers and send every malformed header while lane 0 carries no running branch
      $display("[%0t] single: registers rewritten and malformed headers sent at symbol %0d", $time, expect_index);
      send_packet(P_COMMON);
      for (int index = P_BAD_TARGETS; index <= P_BAD_COUNTS; index++) send_packet(index);
      drain();
      wait_symbols(850);
      $display("[%0t] single: branch %0d takes over from branch %0d at symbol %0d", $time, (segment + 1) % 4,
               segment, expect_index);
      send_packet(P_DISABLE + segment);
      send_packet(P_ENABLE + (segment + 1) % 4);
      drain();
      if (lane_pos[0] > int'(params[97 + 2 * segment])) fail("branch change missed the window of its frame");
      expect_stop();
      start_frame = segment;
      pending_start = frame_symbol(segment);
    end
    wait_symbols(850);
  endtask

  // Start with a lost first tag, stand-ins on on-time samples, rejoin of a late branch, and a packet
  // cut by the end of rst_n. The case runs with the registers' reset values, so no packet but the
  // enable is needed after rst_n, and a wrongly parsed word would stay in force.
  task automatic run_rejoin();
    int low = int'(params[24]);
    int high = int'(params[25]);
    int position;
    int index;

    release_reset();
    wait_lane(0, low);
    send_packet(P_ENABLE_ALL);
    drain();
    if (lane_pos[0] > high) fail("enable missed the window between the lanes' first tags");
    start_frame = int'(params[26]);
    pending_start = frame_symbol(start_frame);
    $display("[%0t] rejoin: branches enabled at lane cycle %0d, after the tag of frame 0 on every lane but lane 2, expecting frame %0d",
             $time, lane_pos[0], start_frame);

    // Packets whose first word replaces an on-time sample of lane 0
    for (int number = 0; number < int'(params[27]); number++) begin
      position = int'(params[216 + 2 * number]);
      index = int'(params[217 + 2 * number]);
      wait_lane(0, position);
      if (lane_pos[0] != position) fail($sformatf("packet missed lane 0 sample %0d", position));
      send_packet(index);
      drain();
      $display("[%0t] rejoin: packet %0d replaced lane 0 samples from %0d, an on-time sample, at symbol %0d", $time,
               index, position, expect_index);
    end

    // Branch 2 restarts while the others drain their backlog, and must rejoin in step
    wait_symbols(300);
    $display("[%0t] rejoin: LANE_RESET of branch 2 at symbol %0d", $time, expect_index);
    tolerance = int'(params[6]);
    send_packet(P_LANE_RESET + 2);
    drain();
    soft_hold_until = $realtime + 400.0;
    measure_gap = 1'b1;
    longest_gap = 0.0;
    wait_symbols(1700);
    measure_gap = 1'b0;

    // The others wait at their tag for lane 2's, about 300 samples, and never as long as the buffer holds
    $display("[%0t] rejoin: longest gap %.0f ns while branch 2 rejoined", $time, longest_gap);
    if (longest_gap > 1024 * lane_period[0]) fail("running branches held longer than their buffers last");

    // rst_n ends with a packet in flight on lane 0, then only the enable follows
    $display("[%0t] rejoin: rst_n asserted at symbol %0d", $time, expect_index);
    pulse_reset();
    send_packet(P_CUT_AT_RESET);
    drain();
    wait_lane(0, int'(params[96 + 2 * 3]));
    send_packet(P_ENABLE_ALL);
    drain();
    if (lane_pos[0] > int'(params[97 + 2 * 3])) fail("enable after rst_n missed the window of frame 3");
    start_frame = 3;
    pending_start = frame_symbol(3);
    wait_symbols(400);

    // Start over with lane 1 leading, and restart branch 1 before the others reach its tag. Then again
    // with lane 3's delay growing while the others drain.
    leading_rejoin_phase();
    leading_rejoin_phase(3);
  endtask

  task automatic run_overrun();
    lane_period[3] = 16.0;
    tolerance = int'(params[6]);
    release_reset();
    start_at(0);
    wait_symbols(2900);
  endtask

endmodule
