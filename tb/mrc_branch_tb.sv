// Branch partition testbench

`timescale 1ns / 1ps

module mrc_branch_tb;

  localparam int LANE_WORDS = 20000;
  localparam int SYMBOLS = 10000;
  localparam int FIFO_DEPTH = 16;
  localparam int RESTART_LIMIT = 4;

  // Register addresses and control bits
  localparam logic [7:0] BR_CTRL = 8'h00;
  localparam logic [7:0] TIMING_GAIN = 8'h01;
  localparam logic [7:0] PHASE_GAIN = 8'h02;
  localparam logic [7:0] WEIGHT_GAIN = 8'h03;
  localparam logic [7:0] WEIGHT_INIT = 8'h04;
  localparam logic [7:0] FREQ_INIT = 8'h05;
  localparam logic [7:0] CORR_CTRL = 8'h06;
  localparam logic [15:0] ENABLE = 16'h0001;
  localparam logic [15:0] LANE_RESET = 16'h0002;
  localparam logic [15:0] CORE_RESET = 16'h0004;

  // Ports
  logic        core_clk = 1'b0;
  logic        lane_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [11:0] lane_data = '0;
  logic        lane_frame = 1'b0;
  logic        cfg_wr = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  logic        ctl_ready = 1'b0;
  logic        slot_go = 1'b0;
  logic        slot_drop = 1'b0;
  logic        dec_valid = 1'b0;
  logic [2:0]  dec_i = '0;
  logic [2:0]  dec_q = '0;
  logic        test_mode = 1'b0;
  wire         ctl_valid;
  wire  [23:0] ctl_word;
  wire         ctl_start;
  wire         ctl_overflow;
  wire         slot_ready;
  wire  [1:0]  slot_tag;
  wire         br_valid;
  wire  [15:0] br_i;
  wire  [15:0] br_q;
  wire  [15:0] br_gain;
  wire         sts_live;
  wire         sts_locked;
  wire         scan_out_lane;
  wire         scan_out_core;

  mrc_branch dut (
    .lane_clk(lane_clk), .lane_data(lane_data), .lane_frame(lane_frame),
    .core_clk(core_clk), .rst_n(rst_n),
    .cfg_wr(cfg_wr), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .ctl_valid(ctl_valid), .ctl_ready(ctl_ready), .ctl_word(ctl_word), .ctl_start(ctl_start),
    .ctl_overflow(ctl_overflow),
    .slot_ready(slot_ready), .slot_go(slot_go), .slot_drop(slot_drop), .slot_tag(slot_tag),
    .br_valid(br_valid), .br_i(br_i), .br_q(br_q), .br_gain(br_gain),
    .dec_valid(dec_valid), .dec_i(dec_i), .dec_q(dec_q),
    .sts_live(sts_live), .sts_locked(sts_locked),
    .test_mode(test_mode), .scan_en(1'b0),
    .scan_in_lane(1'b0), .scan_out_lane(scan_out_lane), .scan_in_core(1'b0), .scan_out_core(scan_out_core)
  );

  // Case data
  string       test_name;
  string       case_dir;
  real         core_period = 8.51;
  real         lane_period = 20.0;
  logic [31:0] lane_mem [LANE_WORDS];
  logic [7:0]  expect_mem [SYMBOLS];
  logic [15:0] gain_mem [SYMBOLS];
  logic [31:0] params [64];
  logic [31:0] exact_lane_mem [4096];
  logic [7:0]  exact_code_mem [2048];
  logic [47:0] exact_out_mem [2048];
  logic [31:0] exact_params [64];

  int mode;
  int level_limit;
  int settle;
  int soft_settle;
  int tolerance;
  int frame_samples;
  int frames;
  int lane_cycles;
  int lead_symbols;
  int weight_init;
  int cwin;
  int hold;
  int step_count;

  // Bench state
  int      errors = 0;
  longint  cycle = 0;
  bit      lane_run = 1'b1;
  int      lane_pos = 0;
  logic [31:0] ctl_queue [$];
  int      ctl_lane_pos [$];
  int      standin_pos [$];
  bit      standin_hit [$];
  int      reserved_pos [$];
  int      prng = 32'h1234_5678;

  function automatic void fail(string message);
    errors++;
    if (errors <= 12) $display("[%0t] ERROR %s: %s", $time, test_name, message);
  endfunction

  function automatic int random_below(int limit);
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >>> 17);
    prng = prng ^ (prng << 5);
    return int'({1'b0, prng[30:0]} % limit);
  endfunction

  function automatic int tag_position(int frame);
    return int'(params[32 + frame]);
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
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    void'($value$plusargs("period_ns=%f", core_period));
    case (test_name)
      "late":    case_dir = "tests/cases/branch_late";
      "early":   case_dir = "tests/cases/branch_early";
      "steer":   case_dir = "tests/cases/branch_steer";
      "pullin":  case_dir = "tests/cases/branch_pullin";
      "doppler": case_dir = "tests/cases/branch_doppler";
      "fade":    case_dir = "tests/cases/branch_fade";
      "qam64":   case_dir = "tests/cases/branch_qam64";
      default:   case_dir = "tests/cases/branch_qpsk";
    endcase
    foreach (lane_mem[n]) lane_mem[n] = '0;
    $readmemh({case_dir, "/lane0.hex"}, lane_mem);
    $readmemh({case_dir, "/expect.hex"}, expect_mem);
    $readmemh({case_dir, "/gain.hex"}, gain_mem);
    $readmemh({case_dir, "/params.hex"}, params);
    $readmemh("tests/cases/branch_exact/lane0.hex", exact_lane_mem);
    $readmemh("tests/cases/branch_exact/expect.hex", exact_code_mem);
    $readmemh("tests/cases/branch_exact/outputs.hex", exact_out_mem);
    $readmemh("tests/cases/branch_exact/params.hex", exact_params);
    if (params[0] !== 32'd2 || exact_params[0] !== 32'd3) begin
      $display("BENCH FAIL: cannot read case %s or the bit-exact segments", case_dir);
      $finish;
    end
    mode = int'(params[2]);
    level_limit = (mode == 0) ? 1 : (mode == 1) ? 3 : 7;
    settle = int'(params[3]);
    tolerance = int'(params[4]);
    frame_samples = int'(params[5]);
    frames = int'(params[6]);
    lane_cycles = int'(params[7]);
    lead_symbols = int'(params[8]);
    weight_init = int'(params[12]);
    cwin = int'(params[14][3:0]);
    soft_settle = int'(params[16]);
    hold = int'(params[17]);
    step_count = int'(params[18]);
    $display("[%0t] %s: case %s, mode %0d, %0d lane cycles, settle %0d, tolerance %0d/256 level, core period %.3f ns",
             $time, test_name, case_dir, mode, lane_cycles, settle, tolerance, core_period);
  end

  // Clocks
  initial begin
    #1;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // Lane driver: each half changes midway between the clock edges
  function automatic bit near_tag(int position);
    for (int n = position - 8; n <= position + 8; n++)
      if (n >= 0 && n < LANE_WORDS && lane_mem[n][24]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] next_word();
    logic [31:0] word;
    word = (lane_pos < LANE_WORDS) ? lane_mem[lane_pos] : '0;
    if (ctl_queue.size() > 0 && !near_tag(lane_pos)) begin
      word = ctl_queue.pop_front();
      standin_pos.push_back(lane_pos);
      standin_hit.push_back(1'b0);
    end
    lane_pos++;
    return word;
  endfunction

  initial begin
    logic [31:0] word;
    #3.7;
    forever begin
      if (!lane_run) begin
        wait (lane_run);
        continue;
      end
      word = next_word();
      lane_data = word[11:0];
      lane_frame = word[24];
      #(lane_period / 4.0) lane_clk = 1'b1;
      #(lane_period / 4.0);
      lane_data = word[23:12];
      lane_frame = word[25];
      #(lane_period / 4.0) lane_clk = 1'b0;
      #(lane_period / 4.0);
    end
  end

  // Slow the lane from a position on, so that slots can be far apart
  always @(posedge lane_clk) begin
    if (slow_from >= 0 && lane_pos >= slow_from) lane_period = 360.0;
  end

  // Lane words of control words and of reserved samples
  function automatic logic [31:0] control_lane_word(logic [23:0] value, bit first);
    return {6'b0, 1'b1, !first, value};
  endfunction

  // Configuration writes
  // Drive the write port on falling edges, so that the rising edge which takes a write is never in
  // doubt, whatever order the simulator resumes the bench's processes in
  task automatic cfg_write(logic [7:0] address, logic [15:0] value);
    @(negedge core_clk);
    cfg_wr = 1'b1;
    cfg_addr = address;
    cfg_wdata = value;
    @(negedge core_clk);
    cfg_wr = 1'b0;
    cfg_addr = 8'(random_below(256));
    cfg_wdata = 16'(random_below(65536));
  endtask

  task automatic configure(int weight);
    cfg_write(TIMING_GAIN, 16'(params[9]));
    cfg_write(PHASE_GAIN, 16'(params[10]));
    cfg_write(WEIGHT_GAIN, 16'(params[11]));
    cfg_write(WEIGHT_INIT, 16'(weight));
    cfg_write(FREQ_INIT, 16'(params[13]));
    cfg_write(CORR_CTRL, 16'(params[14]));
  endtask

  // Slot control
  bit      slots_on = 1'b0;
  bit      running = 1'b0;
  bit      ontime_next = 1'b1;
  int      ready_delay = 3;
  bit      force_slot = 1'b0;
  bit      force_dec = 1'b0;
  int      slot_gap = 0;
  bit      random_gaps = 1'b0;
  int      gap_limit = 3;
  bit [7:0] ready_history = '0;
  bit [7:0] live_history = '0;
  longint  ontime_cycles [$];
  int      latency = -1;
  int      slots_fired = 0;
  int      last_slot_lane = 0;
  int      gap_left = 0;

  always @(posedge core_clk) begin
    bit ready_seen;
    ready_history <= {ready_history[6:0], slot_ready};
    live_history <= {live_history[6:0], sts_live};
    ready_seen = (ready_delay == 0) ? slot_ready : ready_history[ready_delay - 1];
    slot_go <= force_slot;
    if (gap_left > 0) gap_left <= gap_left - 1;
    if (slots_on && !slot_go && gap_left == 0 && ready_seen && (running || (slot_ready && sts_live))) begin
      slot_go <= 1'b1;
      running <= 1'b1;
      slots_fired++;
      last_slot_lane = lane_pos;
      if (ontime_next) ontime_cycles.push_back(cycle);
      ontime_next <= !ontime_next;
      gap_left <= random_gaps ? random_below(gap_limit + 1) : slot_gap;
    end
  end

  // Decisions, three cycles after br_valid at the ports
  bit       dec_stage [2] = '{1'b0, 1'b0};
  logic [6:0] dec_code_stage [2];
  int       out_index = 0;
  int       start_symbol = 0;
  bit       steer_off = 1'b0;
  bit       tie_on = 1'b0;
  bit       first_zero = 1'b0;

  always @(posedge core_clk) begin
    logic [7:0] code;
    code = bitexact_on ? exact_code_mem[bitexact_base + out_index] : expect_mem[start_symbol + out_index];
    if (tie_on) code = 8'h44;
    dec_stage[0] <= br_valid && running;
    dec_code_stage[0] <= {code[6:4], 1'b0, code[2:0]};
    dec_stage[1] <= dec_stage[0];
    dec_code_stage[1] <= dec_code_stage[0];
    dec_valid <= dec_stage[1] || force_dec;
    dec_i <= dec_stage[1] ? dec_code_stage[1][2:0] : 3'(random_below(8));
    dec_q <= dec_stage[1] ? dec_code_stage[1][6:4] : 3'(random_below(8));
  end

  // Output checks
  int  zeros = 0;
  int  zero_limit = 0;
  int  worst = 0;
  int  checked = 0;
  int  standin_seen = 0;
  int  locked_from = 1 << 30;
  bit  expect_restart = 1'b0;
  bit  outputs_cleared = 1'b0;
  bit  frozen = 1'b0;
  int  first_gain_checks = 0;
  int  gain_tolerance_percent = 10;
  bit  gain_fixed = 1'b0;
  int  gain_hold_until = 0;
  int  late_matches = 0;

  // Exact phase
  bit  exact_on = 1'b0;
  int  exact_scale = 1;
  int  exact_checked = 0;
  int  exact_worst = 0;
  bit  weight_exact = 1'b0;
  int  weight_checked = 0;
  int  weight_worst = 0;
  int  weight_misses = 0;

  // Bit-exact segments and exact phases with a late tag
  bit  bitexact_on = 1'b0;
  int  bitexact_base = 0;
  int  bitexact_count = 0;
  int  bitexact_checked = 0;
  bit  outputs_ignored = 1'b0;
  int  slow_from = -1;
  bit  steer_exact = 1'b0;
  int  steer_late = 0;
  int  zero_run = 0;
  int  zero_runs = 0;
  int  zero_run_end = -1;

  function automatic int level_of_code(logic [2:0] code);
    return 2 * int'(code) - 7;
  endfunction

  function automatic int slice(longint value, longint gain);
    int level;
    if (gain <= 0) return 1;
    level = 2 * int'($floor(real'(value) / (2.0 * real'(gain)))) + 1;
    if (level > level_limit) level = level_limit;
    if (level < -level_limit) level = -level_limit;
    return level;
  endfunction

  function automatic bit held(int symbol);
    for (int n = 0; n < step_count; n++)
      if (symbol >= int'(params[48 + n]) - 4 && symbol < int'(params[48 + n]) + hold) return 1'b1;
    return 1'b0;
  endfunction

  // Symbol of the on-time sample nearest a lane position in the current run
  int run_tag = 0;

  function automatic int symbol_at(int position);
    return (position - run_tag) / 2;
  endfunction

  function automatic bit near_standin(int offset, int span);
    bit found = 1'b0;
    foreach (standin_pos[n]) begin
      int k = symbol_at(standin_pos[n]);
      if (offset >= k - span && offset <= k + span) begin
        standin_hit[n] = 1'b1;
        found = 1'b1;
      end
    end
    return found;
  endfunction

  // Every stand-in that reached the window gave a zero output
  function automatic void check_standins();
    foreach (standin_pos[n])
      if (!standin_hit[n] && symbol_at(standin_pos[n]) + 4 < out_index)
        fail($sformatf("no zero output for the stand-in at lane cycle %0d", standin_pos[n]));
    standin_pos.delete();
    standin_hit.delete();
  endfunction

  function automatic bit near_reserved(int offset);
    foreach (reserved_pos[n]) begin
      int k = symbol_at(reserved_pos[n]);
      if (offset >= k - 3 && offset <= k + 3) return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(posedge core_clk) begin
    longint delay;
    if (rst_n && !frozen) begin
      // Zero outside br_valid, and nothing while cleared
      if (!br_valid && (br_i !== 16'd0 || br_q !== 16'd0 || br_gain !== 16'd0))
        fail($sformatf("br (%0d, %0d) gain %0d without br_valid", $signed(br_i), $signed(br_q), br_gain));
      if (outputs_cleared && (br_valid || slot_ready || sts_live || sts_locked))
        fail("branch outputs not cleared in restart");
      if (ctl_valid && ctl_valid_last) fail("ctl_valid high in two cycles running");

      // Unexpected restart
      if (running && !sts_live && !expect_restart) begin
        fail("sts_live fell without a cause");
        running <= 1'b0;
      end

      // br_valid exactly one latency after each on-time slot
      if (br_valid) begin
        if (ontime_cycles.size() == 0) fail("br_valid without an on-time slot");
        else begin
          delay = cycle - 1 - ontime_cycles.pop_front();
          if (latency < 0) begin
            latency = int'(delay);
            $display("[%0t] %s: BR_LATENCY measured as %0d cycles", $time, test_name, latency);
          end else if (delay != latency) fail($sformatf("br_valid %0d cycles after slot_go, not %0d", delay, latency));
        end
        check_symbol();
        out_index <= out_index + 1;
      end else if (ontime_cycles.size() > 0 && latency >= 0 && cycle - 1 - ontime_cycles[0] > latency) begin
        if (!expect_restart) fail("on-time slot without br_valid");
        void'(ontime_cycles.pop_front());
      end

      // Locked only after a window of decisions
      if (sts_locked && out_index < (1 << cwin)) fail($sformatf("sts_locked after %0d decisions", out_index));
      if (running && out_index >= locked_from && !sts_locked && !steer_off && !expect_restart)
        fail($sformatf("sts_locked low %0d decisions after the start", out_index));
    end
  end

  logic ctl_valid_last = 1'b0;
  always @(posedge core_clk) ctl_valid_last <= ctl_valid;

  function automatic void check_symbol();
    int symbol = start_symbol + out_index;
    logic [7:0] code = expect_mem[symbol];
    int want_i = level_of_code(code[2:0]);
    int want_q = level_of_code(code[6:4]);
    longint gain = longint'(br_gain);
    longint value_i = longint'($signed(br_i));
    longint value_q = longint'($signed(br_q));
    longint error_i = 256 * value_i - 256 * gain * want_i;
    longint error_q = 256 * value_q - 256 * gain * want_q;
    int distance;
    longint path_gain;

    if (out_index == 0) first_zero = (br_i == 16'd0 && br_q == 16'd0 && br_gain == 16'd0);
    if (bitexact_on) begin
      check_bitexact(value_i, value_q, gain);
      return;
    end
    if (tie_on) begin
      check_tie(value_i, value_q, gain);
      return;
    end
    if (steer_exact) begin
      check_steer_exact(symbol, value_i, value_q, gain, want_i, want_q);
      return;
    end

    // First output after a start carries the initial weight
    if (out_index == 0 && gain != 0) begin
      first_gain_checks++;
      if (gain != (longint'(current_weight) * current_weight) >>> 13)
        fail($sformatf("first br_gain %0d, not %0d from WEIGHT_INIT %0d", gain,
                       (longint'(current_weight) * current_weight) >>> 13, current_weight));
    end

    // Stand-ins give zero outputs, nothing else does after settling
    if (br_i == 16'd0 && br_q == 16'd0 && br_gain == 16'd0) begin
      zeros++;
      if (near_standin(out_index, 3)) standin_seen++;
      else if ((out_index >= settle || exact_on) && !steer_off)
        fail($sformatf("symbol %0d: zero output with no stand-in", symbol));
      return;
    end
    if (exact_on) begin
      check_exact(symbol, value_i, value_q, gain, want_i, want_q);
      return;
    end
    if (weight_exact) begin
      check_weight(symbol, value_i, value_q, gain, want_i, want_q);
      return;
    end
    if (steer_off) begin
      logic [7:0] late_code = expect_mem[symbol + 1];
      if (out_index >= 60 && out_index < 120 && slice(value_i, gain) == level_of_code(late_code[2:0])
          && slice(value_q, gain) == level_of_code(late_code[6:4]))
        late_matches++;
      return;
    end
    if (out_index < settle || held(symbol)) return;

    // Reserved code clamps to a sample, never a stand-in
    if (near_reserved(out_index)) return;

    // Level and tolerance
    checked++;
    if (slice(value_i, gain) != want_i || slice(value_q, gain) != want_q)
      fail($sformatf("symbol %0d: br (%0d, %0d) gain %0d, expected level (%0d, %0d)", symbol, value_i, value_q,
                     gain, want_i, want_q));
    if (out_index >= soft_settle) begin
      distance = int'((error_i < 0 ? -error_i : error_i) / (gain > 0 ? gain : 1));
      if (int'((error_q < 0 ? -error_q : error_q) / (gain > 0 ? gain : 1)) > distance)
        distance = int'((error_q < 0 ? -error_q : error_q) / (gain > 0 ? gain : 1));
      if (distance > worst) worst = distance;
      if (distance > tolerance)
        fail($sformatf("symbol %0d: br (%0d, %0d) gain %0d is %0d/256 level from (%0d, %0d)", symbol, value_i,
                       value_q, gain, distance, want_i, want_q));

      // Gain against the path, except while the weight recovers from a reserved sample
      if (out_index < gain_hold_until || (!gain_fixed && out_index < 2 * soft_settle)) return;
      path_gain = gain_fixed ? (longint'(current_weight) * current_weight) >>> 13 : longint'(gain_mem[symbol]);
      if (100 * (gain - path_gain) > gain_tolerance_percent * path_gain + 200
          || 100 * (path_gain - gain) > gain_tolerance_percent * path_gain + 200)
        fail($sformatf("symbol %0d: br_gain %0d against %0d", symbol, gain, path_gain));
    end
  endfunction

  // Exact outputs
  // With z = 2047 k d at every on-time sample and h = WEIGHT_INIT = 2047 k, br is W 2047 k d >>> 13
  // and br_gain is W^2 >>> 13. The sine table's rounding turns z by up to a fifth of a degree,
  // which moves br by at most 0.4% and leaves br_gain exact.
  function automatic void check_exact(int symbol, longint value_i, longint value_q, longint gain, int want_i, int want_q);
    longint weight = longint'(current_weight);
    longint exact_i = (weight * 2047 * exact_scale * want_i) >>> 13;
    longint exact_q = (weight * 2047 * exact_scale * want_q) >>> 13;
    longint exact_gain = (weight * weight) >>> 13;
    longint error_i = (value_i > exact_i) ? value_i - exact_i : exact_i - value_i;
    longint error_q = (value_q > exact_q) ? value_q - exact_q : exact_q - value_q;
    longint limit_i = 2 + (exact_i < 0 ? -exact_i : exact_i) / 200;
    longint limit_q = 2 + (exact_q < 0 ? -exact_q : exact_q) / 200;
    exact_checked++;
    if (int'(error_i) > exact_worst) exact_worst = int'(error_i);
    if (int'(error_q) > exact_worst) exact_worst = int'(error_q);
    if (gain != exact_gain || error_i > limit_i || error_q > limit_q)
      fail($sformatf("symbol %0d: br (%0d, %0d) gain %0d, exactly (%0d, %0d) gain %0d", symbol, value_i, value_q, gain,
                     exact_i, exact_q, exact_gain));
  endfunction

  // Exact QPSK lane with every on-time sample turned by its own angle, and WMU 1. Each update then sets
  // h to z conj(d) / 2, whose size stays 2047 k, so br_gain holds whichever update a sample meets. A
  // weight published between the updates of its two parts has another size.
  function automatic void check_weight(int symbol, longint value_i, longint value_q, longint gain, int want_i,
                                       int want_q);
    longint exact_gain = (longint'(current_weight) * current_weight) >>> 13;
    longint error = (gain > exact_gain) ? gain - exact_gain : exact_gain - gain;
    weight_checked++;
    if (int'(error) > weight_worst) weight_worst = int'(error);
    if (100 * error > exact_gain || slice(value_i, gain) != want_i || slice(value_q, gain) != want_q) begin
      weight_misses++;
      fail($sformatf("symbol %0d: br (%0d, %0d) gain %0d, expected level (%0d, %0d) and gain %0d within 1%%", symbol,
                     value_i, value_q, gain, want_i, want_q, exact_gain));
    end
  endfunction

  // Outputs of a bit-exact segment, from the datapath model with every update done before the next slot
  function automatic void check_bitexact(longint value_i, longint value_q, longint gain);
    logic [47:0] want;
    if (outputs_ignored || out_index >= bitexact_count) return;
    want = exact_out_mem[bitexact_base + out_index];
    bitexact_checked++;
    if (value_i != longint'($signed(want[47:32])) || value_q != longint'($signed(want[31:16]))
        || gain != longint'(want[15:0])) begin
      fail($sformatf("bit-exact output %0d: br (%0d, %0d) gain %0d, model (%0d, %0d) gain %0d", out_index,
                     value_i, value_q, gain, $signed(want[47:32]), $signed(want[31:16]), want[15:0]));
    end
  endfunction

  // Exact lane with the tag late. Two samples late, every on-time window before the steer reads data
  // and every one after it too, so br is never 0 with a gain, and the steer shows as one short run of
  // zero outputs. One sample late is within one lag, so no steer and no zero output may follow.
  function automatic void check_steer_exact(int symbol, longint value_i, longint value_q, longint gain, int want_i,
                                            int want_q);
    if (outputs_ignored) return;
    if (value_i == 0 && value_q == 0 && gain == 0) begin
      if (steer_late < 2) fail($sformatf("symbol %0d: zero output, a steer for a peak within one lag", symbol));
      else if (zero_run_end >= 0) fail($sformatf("symbol %0d: zero output after the steer", symbol));
      zero_run++;
      return;
    end
    if (zero_run > 0 && zero_run_end < 0) begin
      zero_runs++;
      zero_run_end = out_index;
      if (zero_run > 3) fail($sformatf("steer left %0d zero outputs", zero_run));
    end
    if (steer_late < 2) return;
    if (value_i == 0 && value_q == 0)
      fail($sformatf("symbol %0d: br 0 with gain %0d, a window read off the symbol grid", symbol, gain));
    if (zero_run_end >= 0 && out_index >= zero_run_end + 8
        && (slice(value_i, gain) != want_i || slice(value_q, gain) != want_q))
      fail($sformatf("symbol %0d: br (%0d, %0d) gain %0d after the steer, expected level (%0d, %0d)", symbol,
                     value_i, value_q, gain, want_i, want_q));
  endfunction

  // Rewrite the lane from position on: on-time samples 256 k d turned by the NCO's angle in
  // their slot, counted from the tag after position, and mid samples 0
  function automatic int exact_stimulus(int position, int freq_init, int spread = 0);
    int frame = 0;
    int quarter_step = freq_init / 16384;
    real angle;
    real turned_i;
    real turned_q;
    while (frame < frames && tag_position(frame) <= position + 8) frame++;
    for (int n = position; n < LANE_WORDS; n++) begin
      int offset = n - tag_position(0);
      int symbol = lead_symbols + offset / 2;
      int quarter = (((n - tag_position(frame) + 1) * quarter_step) % 4 + 4) % 4;
      int wi, wq, ui, uq;
      logic [7:0] code;
      if (symbol >= SYMBOLS) break;
      code = expect_mem[symbol];
      wi = (offset % 2 == 0) ? exact_scale * level_of_code(code[2:0]) : 0;
      wq = (offset % 2 == 0) ? exact_scale * level_of_code(code[6:4]) : 0;
      case (quarter)
        0: begin ui = wi; uq = wq; end
        1: begin ui = -wq; uq = wi; end
        2: begin ui = -wi; uq = -wq; end
        default: begin ui = wq; uq = -wi; end
      endcase

      // Turn each on-time sample by its own angle within +-spread degrees
      if (spread > 0 && offset % 2 == 0) begin
        angle = real'(random_below(2 * spread + 1) - spread) * 3.14159265358979 / 180.0;
        turned_i = 256.0 * (real'(ui) * $cos(angle) - real'(uq) * $sin(angle));
        turned_q = 256.0 * (real'(ui) * $sin(angle) + real'(uq) * $cos(angle));
        lane_mem[n] = {7'b0, lane_mem[n][24], 12'($rtoi(turned_q + (turned_q < 0.0 ? -0.5 : 0.5))),
                       12'($rtoi(turned_i + (turned_i < 0.0 ? -0.5 : 0.5)))};
        continue;
      end
      lane_mem[n] = {7'b0, lane_mem[n][24], 12'(256 * uq), 12'(256 * ui)};
    end
    return frame;
  endfunction

  // Control-word FIFO
  logic [24:0] ctl_expect [$];
  int  ctl_popped = 0;
  int  ctl_ready_percent = 50;
  bit  overflow_expected = 1'b0;

  always @(posedge core_clk) begin
    ctl_ready <= (random_below(100) < ctl_ready_percent);
    if (rst_n && ctl_valid) begin
      if (ctl_expect.size() == 0) fail($sformatf("control word %06x shown with none sent", ctl_word));
      else if ({ctl_start, ctl_word} !== ctl_expect[0])
        fail($sformatf("control word %0d: %0d %06x, expected %0d %06x", ctl_popped, ctl_start, ctl_word,
                       ctl_expect[0][24], ctl_expect[0][23:0]));
      if (ctl_ready && ctl_expect.size() > 0) begin
        void'(ctl_expect.pop_front());
        ctl_popped++;
      end
    end
    if (rst_n && ctl_overflow && !overflow_expected) fail("ctl_overflow without an overflow");
  end

  task automatic send_control(int count, bit first_start = 1'b1, int tag = 0, bit kept = 1'b1);
    for (int n = 0; n < count; n++) begin
      logic [23:0] value = {8'(tag), 4'(n), 12'(random_below(4096))};
      bit first = first_start && (n == 0);
      ctl_queue.push_back(control_lane_word(value, first));
      if (kept) ctl_expect.push_back({first, value});
    end
  endtask

  task automatic wait_lane(int position);
    while (lane_pos < position) @(posedge lane_clk);
  endtask

  task automatic drain_lane();
    while (ctl_queue.size() > 0) @(posedge lane_clk);
    repeat (2) @(posedge lane_clk);
  endtask

  task automatic wait_fifo_empty();
    int limit = 2000;
    while (ctl_expect.size() > 0 && limit > 0) begin
      @(posedge core_clk);
      limit--;
    end
    if (ctl_expect.size() > 0) fail($sformatf("%0d control words never shown", ctl_expect.size()));
  endtask

  // Start and restart
  int current_weight = 0;
  int starts = 0;

  task automatic release_reset();
    repeat (6) @(posedge core_clk);
    rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
  endtask

  // Wait for acquisition, then run from the on-time slot of the first tag after position
  task automatic start_run(int after);
    int frame = 0;
    int limit;
    check_standins();
    while (frame < frames && tag_position(frame) <= after + 4) frame++;
    if (frame >= frames) begin
      fail("no frame tag left in the case");
      return;
    end
    run_tag = tag_position(frame);
    limit = (run_tag - lane_pos + 200) * (slow_from >= 0 ? 60 : 3);
    while (!(sts_live && slot_ready) && limit > 0) begin
      @(posedge core_clk);
      limit--;
    end
    if (limit == 0) begin
      fail($sformatf("branch not live and ready for the tag at lane cycle %0d", run_tag));
      return;
    end
    @(posedge core_clk);
    start_symbol = frame_symbol(frame);
    out_index <= 0;
    ontime_next <= 1'b1;
    ontime_cycles.delete();
    reserved_pos.delete();
    expect_restart = 1'b0;
    outputs_cleared = 1'b0;
    slots_on = 1'b1;
    starts++;
    locked_from = (2 << cwin) + 64;
    $display("[%0t] %s: start %0d on the tag at lane cycle %0d, symbol %0d", $time, test_name, starts, run_tag,
             start_symbol);
  endtask

  task automatic wait_outputs(int count);
    int limit = count * (slow_from >= 0 ? 600 : 30) + 2000;
    int target = out_index + count;
    while (out_index < target && limit > 0) begin
      @(posedge core_clk);
      limit--;
    end
    if (limit == 0) begin
      fail($sformatf("stalled at output %0d, waiting for %0d", out_index, target));
      finish_run();
    end
  endtask

  // A BR_CTRL write that restarts a live branch clears its outputs exactly from the third edge after the
  // edge that takes it
  task automatic restart_write(logic [15:0] value, string cause);
    bit live = sts_live;
    cfg_write(BR_CTRL, value);
    @(negedge core_clk);
    if (live && !sts_live) fail($sformatf("%s: sts_live low after the second edge", cause));
    @(negedge core_clk);
    if (sts_live || slot_ready) fail($sformatf("%s: branch outputs not cleared after the third edge", cause));
  endtask

  // Restart through a trigger task, check the cleared outputs and rejoin
  task automatic restart_check(string cause);
    int position = lane_pos;
    expect_restart = 1'b1;
    repeat (RESTART_LIMIT) @(posedge core_clk);
    slots_on = 1'b0;
    running <= 1'b0;
    @(posedge core_clk);
    outputs_cleared = 1'b1;
    if (sts_live || slot_ready) fail($sformatf("%s: branch still live %0d cycles after the trigger", cause,
                                               RESTART_LIMIT));

    // Slots and decisions sent into the restart are ignored
    force_slot = 1'b1;
    @(posedge core_clk);
    force_slot = 1'b0;
    force_dec = 1'b1;
    @(posedge core_clk);
    force_dec = 1'b0;
    repeat (3) @(posedge core_clk);
    $display("[%0t] %s: %s restarted the branch at lane cycle %0d", $time, test_name, cause, position);
  endtask

  task automatic rejoin(int weight);
    current_weight = weight;
    gain_hold_until = (weight == weight_init) ? 0 : 700;
    outputs_cleared = 1'b0;
    ontime_cycles.delete();
    start_run(lane_pos);
  endtask

  task automatic finish_run();
    $display("[%0t] %s: %0d starts, %0d outputs checked, %0d zero outputs, %0d near stand-ins, worst %0d/256 level against %0d",
             $time, test_name, starts, checked, zeros, standin_seen, worst, tolerance);
    if (latency >= 0) $display("FIGURE br_latency %0d", latency);
    if (checked == 0) fail("no output was checked");
    check_standins();
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("[%0t] %s: %0d errors", $time, test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    #1500000.0;
    $display("[%0t] ERROR %s: watchdog", $time, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // Runs
  initial begin
    #2.0;
    case (test_name)
      "basic": run_basic();
      "restart": run_restart();
      "overrun": run_overrun();
      "control": run_control();
      "test_mode": run_test_mode();
      "weight_gaps": run_weight_gaps();
      "steer": run_steer();
      "fade": run_fade();
      "late", "early", "pullin", "doppler", "qam64": run_track();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
    finish_run();
  end

  // Common first start
  task automatic first_start(int weight);
    release_reset();
    configure(weight);
    current_weight = weight;
    cfg_write(BR_CTRL, ENABLE);
    start_run(0);
  endtask

  // Tracking of one path over the whole case
  task automatic run_track();
    gain_fixed = (int'(params[11]) >= 15);
    gain_tolerance_percent = gain_fixed ? 5 : 10;
    slot_gap = 0;
    first_start(weight_init);
    wait_outputs(frames * frame_samples / 2 - 300);
  endtask

  // Full-rate slots, stand-ins, reserved samples and register writes in flight
  task automatic run_basic();
    ready_delay = 3;
    first_start(weight_init);
    wait_outputs(400);
    $display("[%0t] basic: control words and reserved codes at output %0d", $time, out_index);
    for (int n = 0; n < 6; n++) begin
      send_control(1 + n % 3, 1'b1, n);
      drain_lane();
      wait_outputs(40);
    end
    wait_fifo_empty();
    if (standin_seen == 0) fail("no zero output for a stand-in");

    // A sample of the reserved code is clamped, so it never acts as a stand-in
    lane_mem[lane_pos + 20][11:0] = 12'h800;
    lane_mem[lane_pos + 20][23:12] = 12'h800;
    reserved_pos.push_back(lane_pos + 20);
    gain_hold_until = out_index + 500;
    wait_outputs(60);

    // Random slot gaps and the shortest ready margin
    $display("[%0t] basic: random slot gaps at output %0d", $time, out_index);
    random_gaps = 1'b1;
    ready_delay = 0;
    wait_outputs(500);
    random_gaps = 1'b0;
    ready_delay = 3;

    // Writes of registers not in use do not disturb the stream
    cfg_write(8'h07, 16'hffff);
    cfg_write(8'h80, 16'h0000);
    cfg_write(8'hff, 16'h0000);
    wait_outputs(500);

    // Mark the end of full-rate traffic, since the power figure is taken before the slowed segments
    $display("FIGURE full_rate_end_ns %.1f", $realtime);

    // Bit-exact segments, each enabled one lane cycle later than the one before
    for (int segment = 0; segment < int'(exact_params[1]); segment++) bitexact_segment(segment, segment);
    $display("[%0t] basic: %0d outputs compared bit for bit", $time, bitexact_checked);
    if (bitexact_checked != int'(exact_params[1]) * int'(exact_params[2])) fail("bit-exact outputs missing");
  endtask

  // Every restart source in mid-traffic, each rejoining on the next tag
  task automatic run_restart();
    first_start(weight_init);
    wait_outputs(300);

    restart_write(ENABLE | LANE_RESET, "LANE_RESET");
    restart_check("LANE_RESET");
    rejoin(weight_init);
    wait_outputs(300);

    restart_write(ENABLE | CORE_RESET, "CORE_RESET");
    restart_check("CORE_RESET");
    rejoin(weight_init);
    wait_outputs(300);

    // Disable, write registers while disabled, control words still pass
    restart_write(16'h0000, "ENABLE low");
    restart_check("ENABLE low");
    repeat (400) @(posedge core_clk);
    if (sts_live || slot_ready || br_valid) fail("disabled branch came back");
    send_control(3, 1'b1, 8'h11);
    cfg_write(WEIGHT_INIT, 16'(weight_init * 3 / 4));
    drain_lane();
    wait_fifo_empty();
    cfg_write(BR_CTRL, ENABLE);
    rejoin(weight_init * 3 / 4);
    wait_outputs(300);

    // Slot drop from the top
    @(posedge core_clk);
    slot_drop <= 1'b1;
    @(posedge core_clk);
    slot_drop <= 1'b0;
    restart_check("slot_drop");
    rejoin(weight_init * 3 / 4);
    wait_outputs(300);
    cfg_write(WEIGHT_INIT, 16'(weight_init));

    // Both soft resets at once, with a decision-free first cycle after it
    restart_write(ENABLE | LANE_RESET | CORE_RESET, "both soft resets");
    restart_check("both soft resets");
    rejoin(weight_init);
    wait_outputs(400);

    // Weight that follows every sample, with slots at random gaps
    weight_phase(4, 4);
  endtask

  // Stop the slots until the writer laps the reader
  task automatic run_overrun();
    int stopped_at;
    int fell_at;
    int limit_at;
    int tag;
    int limit;
    bit valid_seen;
    first_start(weight_init);
    wait_outputs(400);
    for (int round = 0; round < 2; round++) begin
      slots_on = 1'b0;
      repeat (4) @(posedge core_clk);
      stopped_at = lane_pos;
      expect_restart = 1'b1;

      // Watch slot_tag report the hold limit from 960 samples of backlog until the overrun
      limit_at = -1;
      while (sts_live && lane_pos < stopped_at + 1300) begin
        @(posedge core_clk);
        if (slot_tag == 2'b11 && limit_at < 0) limit_at = lane_pos;
        if (slot_tag != 2'b11 && limit_at >= 0 && sts_live) fail("slot_tag left the hold limit before the overrun");
      end
      fell_at = lane_pos;
      running <= 1'b0;
      if (limit_at < 0) begin
        fail("no hold limit on slot_tag before the overrun");
      end else begin
        $display("[%0t] overrun: hold limit on slot_tag %0d lane cycles after the last slot", $time,
                 limit_at - stopped_at);
        if (limit_at - stopped_at < 940 || limit_at - stopped_at > 965)
          fail($sformatf("hold limit on slot_tag %0d lane cycles after the last slot, not 940 to 965",
                         limit_at - stopped_at));
      end
      $display("[%0t] overrun: sts_live fell %0d lane cycles after the last slot", $time, fell_at - stopped_at);
      if (fell_at - stopped_at < 1000 || fell_at - stopped_at > 1060)
        fail($sformatf("overrun %0d lane cycles after the last slot, not 1,000 to 1,060", fell_at - stopped_at));
      repeat (4) @(posedge core_clk);
      if (slot_ready || br_valid) fail("outputs not cleared after an overrun");
      rejoin(weight_init);
      wait_outputs(300);
    end

    // Slower slots than samples also overrun
    slot_gap = 3;
    expect_restart = 1'b1;
    stopped_at = lane_pos;
    while (sts_live && lane_pos < stopped_at + 12000) @(posedge core_clk);
    if (sts_live) fail("slots at half the lane rate never overran");
    running <= 1'b0;
    slot_gap = 0;
    rejoin(weight_init);
    wait_outputs(300);

    // Hold slot_go high from the enable on. The slot_go taken by the edge at which sts_live rises is
    // the first that the branch takes, and with the window still short it underflows, which must
    // restart the branch two edges later with no br_valid.
    cfg_write(BR_CTRL, 16'h0000);
    restart_check("ENABLE low");
    tag = lane_pos + 60;
    lane_mem[tag][24] = 1'b1;
    outputs_cleared = 1'b0;
    expect_restart = 1'b1;
    force_slot = 1'b1;
    cfg_write(BR_CTRL, ENABLE);
    limit = 4000;
    while (!sts_live && limit > 0) begin
      @(negedge core_clk);
      limit--;
    end
    force_slot = 1'b0;
    if (limit == 0 || slot_ready) fail("no cycle with sts_live high and slot_ready low");
    $display("[%0t] overrun: slot_go held high until sts_live rose on the tag written at lane cycle %0d", $time,
             tag);
    valid_seen = 1'b0;
    for (int n = 1; n < 20; n++) begin
      @(negedge core_clk);
      if (br_valid) valid_seen = 1'b1;
      if (n < 2 && !sts_live) fail($sformatf("sts_live low %0d edges after the slot_go that underflows", n));
      if (n >= 2 && (sts_live || slot_ready))
        fail($sformatf("branch still live %0d edges after the slot_go that underflows", n));
    end
    if (valid_seen) fail("br_valid from a slot that underflows");
    rejoin(weight_init);
    wait_outputs(100);
  endtask

  // Start on a frame tag that the bench writes into the lane, and check the first outputs only
  task automatic start_planted(int tag, int weight);
    int limit = 4000;
    while (!(sts_live && slot_ready) && limit > 0) begin
      @(negedge core_clk);
      limit--;
    end
    if (limit == 0) begin
      fail($sformatf("branch not live and ready for the tag written at lane cycle %0d", tag));
      return;
    end
    @(posedge core_clk);
    current_weight = weight;
    run_tag = tag;
    start_symbol = 0;
    out_index <= 0;
    ontime_next <= 1'b1;
    ontime_cycles.delete();
    expect_restart = 1'b0;
    outputs_cleared = 1'b0;
    slots_on = 1'b1;
    starts++;
    locked_from = 1 << 30;
  endtask

  // Core phase of a time, as a fraction of the period from a rising edge
  function automatic real core_phase(real moment);
    real position = (moment - 1.0 - core_period / 2.0) / core_period;
    return position - $floor(position);
  endfunction

  // rst_n released at a chosen phase of each clock. A write of WEIGHT_INIT is held on the port
  // through the first two core edges after the release and must be ignored, and a write of ENABLE at
  // the third must be taken. Of four control words whose rising halves meet lane edges 1 to 4 after
  // the release, the first two must be dropped and the last two shown.
  int release_lane_bins [3] = '{0, 0, 0};
  int release_core_bins [3] = '{0, 0, 0};

  task automatic release_phase(int lane_third, int core_third, int index);
    real edge_time;
    real release_time;
    real phase;
    int  first;
    int  checks;
    logic [23:0] value;

    // Assert rst_n in mid-traffic and hold a WEIGHT_INIT write on the port
    expect_restart = 1'b1;
    slots_on = 1'b0;
    running <= 1'b0;
    @(negedge core_clk);
    rst_n = 1'b0;
    ctl_expect.delete();
    overflow_expected = 1'b0;
    repeat (6) @(posedge core_clk);
    @(negedge core_clk);
    cfg_wr = 1'b1;
    cfg_addr = WEIGHT_INIT;
    cfg_wdata = 16'(weight_init * 2);

    // Pick a lane edge from which the release lands in the chosen thirds of both periods
    forever begin
      @(posedge lane_clk);
      edge_time = $realtime;
      release_time = edge_time + (real'(lane_third) + 0.5) / 3.0 * lane_period;
      phase = core_phase(release_time);
      if (phase > real'(core_third) / 3.0 + 0.05 && phase < real'(core_third + 1) / 3.0 - 0.05
          && !near_tag(lane_pos + 2))
        break;
    end
    first = lane_pos;
    for (int n = 0; n < 4; n++) begin
      value = {8'(8'h90 + index), 4'(n), 12'(random_below(4096))};
      lane_mem[first + n] = control_lane_word(value, n == 0 || n == 2);
      if (n >= 2) ctl_expect.push_back({n == 2, value});
    end
    #(release_time - $realtime);
    rst_n = 1'b1;
    release_lane_bins[lane_third]++;
    release_core_bins[core_third]++;
    $display("[%0t] %s: rst_n released %.2f of a lane period and %.2f of a core period after their rising edges",
             $time, test_name, (real'(lane_third) + 0.5) / 3.0, core_phase(release_time));

    // Change the write to ENABLE for the third core edge
    @(posedge core_clk);
    @(posedge core_clk);
    @(negedge core_clk);
    cfg_addr = BR_CTRL;
    cfg_wdata = ENABLE;
    @(negedge core_clk);
    cfg_wr = 1'b0;

    // Only the two later control words are shown
    wait_fifo_empty();

    // The branch starts on a tag written behind the release, with the reset WEIGHT_INIT
    lane_mem[first + 40][24] = 1'b1;
    checks = first_gain_checks;
    start_planted(first + 40, 16'h0400);
    wait_outputs(6);
    if (first_gain_checks != checks + 1) fail("no first br_gain checked after the release");
  endtask

  // Lane edges, and the core edges before each, counted for the restart steps
  longint lane_edge_count = 0;
  longint core_edge_count = 0;
  longint core_at_lane [longint];

  always @(posedge core_clk) core_edge_count++;

  always @(posedge lane_clk) begin
    lane_edge_count++;
    core_at_lane[lane_edge_count] = core_edge_count;
  end

  // Enable a disabled branch at a chosen phase of the two clocks, with a frame tag written on the lane
  // word that the restart steps make sample 0. The first output must be a stand-in, and sts_live must
  // rise exactly at the core edge that the steps and the reader's pipeline give.
  int enable_offsets [6] = '{0, 1, 2, 3, 4, 5};

  task automatic enable_phase(int offset, int index);
    int  tag;
    int  rise;
    real settle_time;

    cfg_write(BR_CTRL, 16'h0000);
    restart_check("ENABLE low");
    repeat (100) @(posedge core_clk);
    while (near_tag(lane_pos + 40)) @(posedge lane_clk);

    // Present the write after a lane edge and a chosen share of a core period
    @(posedge lane_clk);
    settle_time = real'(offset) * core_period / 6.0 + 0.3;
    #(settle_time);
    @(negedge core_clk);
    cfg_wr = 1'b1;
    cfg_addr = BR_CTRL;
    cfg_wdata = ENABLE;
    @(posedge core_clk);
    @(negedge core_clk);
    cfg_wr = 1'b0;
    outputs_cleared = 1'b0;

    // The restart register clears at C3, the write side leaves reset at lane edge 4 after it, and the
    // word sampled at lane edge 3 becomes sample 0
    @(posedge core_clk);
    @(posedge core_clk);
    @(posedge lane_clk);
    @(posedge lane_clk);
    tag = lane_pos;
    lane_mem[tag][24] = 1'b1;
    @(posedge lane_clk);
    @(posedge lane_clk);

    // The reader leaves reset at core edge 5 after the next lane edge, and acquires a tag in its first
    // pair at the seventh edge after that. A reader released early waits for the same write count, but
    // in some phases it sees the count one edge sooner.
    @(posedge lane_clk);
    repeat (5) @(posedge core_clk);
    rise = 0;
    while (!sts_live && rise < 40) begin
      @(negedge core_clk);
      rise++;
    end
    $display("[%0t] %s: enable %0d, %.2f ns after a lane edge, tag on sample 0 at lane cycle %0d, sts_live high after core edge %0d of the reader",
             $time, test_name, index, settle_time, tag, rise - 1);
    if (rise != 8) fail($sformatf("sts_live high %0d core edges after the reader's release, not after the seventh", rise - 1));

    // The tag's symbol has no sample before it
    first_zero = 1'b0;
    start_planted(tag, 16'(weight_init));
    wait_outputs(4);
    if (!first_zero) fail("first output after a tag on sample 0 is not a stand-in");
  endtask

  // Overrun at its exact edge. The branch starts on a tag written on sample 0 with the timing loop's
  // gains at 15, so that a single step takes the base one sample back, fires a given number of slots
  // and stops. The reader then fills its line until its next pair starts at the first even index F at
  // or above b + 8, with b = slots - 1, and the branch must restart at the fifth core edge after the
  // write side's lane edge F + 1,026, where its count exceeds F + 1,024.
  // With stop_lane the lane clock stops low after lane edge F + 1,025, where the count is F + 1,024,
  // and two more slots make the reader fetch the pair at F. Sample F + 1,024 is not stored yet, so the
  // word at F must still carry its own stamp and the branch must stay live until the lane runs again.
  task automatic overrun_exact(int offset, int slots, bit stop_lane = 1'b0);
    int  tag;
    longint release_edge;
    longint fired;
    longint more;
    longint first_even;
    longint predicted;
    longint fell;
    cfg_write(BR_CTRL, 16'h0000);
    restart_check("ENABLE low");
    cfg_write(TIMING_GAIN, 16'h00ff);
    repeat (100) @(posedge core_clk);
    while (near_tag(lane_pos + 40)) @(posedge lane_clk);
    @(posedge lane_clk);
    #(real'(offset) * core_period / 6.0 + 0.3);
    @(negedge core_clk);
    cfg_wr = 1'b1;
    cfg_addr = BR_CTRL;
    cfg_wdata = ENABLE;
    @(posedge core_clk);
    @(negedge core_clk);
    cfg_wr = 1'b0;
    outputs_cleared = 1'b0;
    @(posedge core_clk);
    @(posedge core_clk);
    @(posedge lane_clk);
    @(posedge lane_clk);
    tag = lane_pos;
    lane_mem[tag][24] = 1'b1;
    @(posedge lane_clk);
    @(posedge lane_clk);
    @(negedge lane_clk);
    release_edge = lane_edge_count;
    start_planted(tag, 16'(weight_init));
    fired = slots_fired;
    while (slots_fired - fired < slots) @(posedge core_clk);
    slots_on = 1'b0;

    // Stop the lane with the pair at F one lap behind the write side, then fetch it
    if (stop_lane) begin
      first_even = ((slots + 8) / 2) * 2;
      wait (lane_edge_count >= release_edge + first_even + 1025);
      lane_run = 1'b0;
      repeat (30) @(posedge core_clk);
      more = slots_fired;
      slots_on = 1'b1;
      while (slots_fired - more < 2) @(posedge core_clk);
      slots_on = 1'b0;
      repeat (40) @(posedge core_clk);
      $display("[%0t] %s: lane stopped after lane edge F + 1,025 (F = %0d), pair at F fetched by two slots, sts_live %0b",
               $time, test_name, first_even, sts_live);
      if (!sts_live) fail("branch restarted on the pair at F with the lane stopped one lap ahead");
      lane_run = 1'b1;
    end

    expect_restart = 1'b1;
    fired = slots_fired - fired;
    while (sts_live) @(negedge core_clk);
    fell = core_edge_count;
    running <= 1'b0;
    predicted = core_at_lane[release_edge + ((fired + 8) / 2) * 2 + 1026] + 5;
    $display("[%0t] %s: overrun after %0d slots at core edge %0d, due at %0d", $time, test_name, fired, fell,
             predicted);
    if (fell != predicted)
      fail($sformatf("overrun after %0d slots at core edge %0d, not %0d", fired, fell, predicted));
  endtask

  // Control-word FIFO order, overflow and reset
  task automatic run_control();
    ctl_ready_percent = 30;
    first_start(weight_init);
    wait_outputs(200);

    // Packets while ready is random, including ready high with nothing shown
    for (int n = 0; n < 10; n++) begin
      send_control(1 + n % 9, n % 4 != 3, n);
      drain_lane();
      wait_outputs(20);
    end
    wait_fifo_empty();

    // Overflow that cuts a packet after its header and nine continuing words, the first to set
    // ctl_overflow
    overflow_cut(10, 2, 8'h60);

    // Fill with ready low: sixteen words stay, the rest are dropped
    $display("[%0t] control: overflow at output %0d", $time, out_index);
    ctl_ready_percent = 0;
    send_control(FIFO_DEPTH, 1'b1, 8'h40);
    drain_lane();
    send_control(5, 1'b0, 8'h41, 1'b0);
    drain_lane();
    repeat (10) @(posedge core_clk);
    ctl_ready_percent = 100;
    wait_fifo_empty();
    repeat (200) @(posedge core_clk);
    if (!ctl_overflow) fail("ctl_overflow not sticky");
    ctl_ready_percent = 40;
    send_control(4, 1'b1, 8'h42);
    drain_lane();
    wait_fifo_empty();
    wait_outputs(40);

    // Overflows with the flag already set, one losing the first continuing word and one the header
    overflow_cut(1, 1, 8'h70);
    overflow_cut(0, 1, 8'h80);
    wait_outputs(60);

    // Chip reset in mid-traffic clears the flag and restarts the branch disabled
    $display("[%0t] control: rst_n at output %0d", $time, out_index);
    expect_restart = 1'b1;
    @(negedge lane_clk);
    #3.0;
    rst_n = 1'b0;
    slots_on = 1'b0;
    running <= 1'b0;
    ctl_expect.delete();
    repeat (3) @(posedge core_clk);
    if (ctl_overflow || sts_live || slot_ready || br_valid || ctl_valid) fail("outputs not cleared by rst_n");
    overflow_expected = 1'b0;
    repeat (20) @(posedge core_clk);
    rst_n = 1'b1;
    repeat (4) @(posedge lane_clk);
    send_control(6, 1'b1, 8'h50);
    drain_lane();
    wait_fifo_empty();
    repeat (400) @(posedge core_clk);
    if (sts_live || slot_ready) fail("branch live after rst_n without ENABLE");
    configure(weight_init);
    cfg_write(BR_CTRL, ENABLE);
    rejoin(weight_init);
    wait_outputs(400);

    // rst_n released at three phases of each clock, in six pairs
    for (int index = 0; index < 6; index++) release_phase(index % 3, (index + index / 3) % 3, index);
    for (int third = 0; third < 3; third++)
      if (release_lane_bins[third] == 0 || release_core_bins[third] == 0)
        fail($sformatf("no release in third %0d of a clock period", third));

    // Enables at six phases, each with a tag on sample 0
    for (int index = 0; index < 6; index++) enable_phase(enable_offsets[index], index);

    // Overruns at their exact edge, after 40 to 125 slots, the last three with the lane stopped one lap
    // ahead of the pair at F
    for (int index = 0; index < 6; index++) overrun_exact(index, 40 + 17 * index, index >= 3);
    cfg_write(TIMING_GAIN, 16'(params[9]));
  endtask

  // Overflow that cuts a packet
  // With ready low the FIFO fills up with a packet of 16 - head words and the first head words of the
  // cut packet. Its next lost words find the FIFO full, ready then rises, and the rest of the cut packet
  // arrives while the pops make room. None of it may be shown, and the complete packet after it must be.
  // A head of 0 loses the cut packet's header.
  task automatic overflow_cut(int head, int lost, int tag);
    int tail = 10;
    int popped;
    $display("[%0t] control: overflow cutting a packet after %0d words at output %0d", $time, head, out_index);
    ctl_ready_percent = 0;
    send_control(FIFO_DEPTH - head, 1'b1, tag);
    if (head > 0) send_control(head, 1'b1, tag + 1);
    drain_lane();
    repeat (20) @(posedge core_clk);
    if (ctl_overflow != overflow_expected)
      fail($sformatf("ctl_overflow %0d with the FIFO just full, before this overflow", ctl_overflow));

    // Lost words, the cut packet's tail and a complete packet, back to back on the lane
    overflow_expected = 1'b1;
    send_control(lost + tail, head == 0, tag + 2, 1'b0);
    send_control(4, 1'b1, tag + 3);

    // Raise ready two lane cycles after the last lost word, so that the write side cannot yet see room
    // for it through its synchronizer
    while (ctl_queue.size() > tail + 4) @(posedge lane_clk);
    repeat (2) @(posedge lane_clk);
    popped = ctl_popped;
    ctl_ready_percent = 100;
    while (ctl_queue.size() > 4) @(posedge lane_clk);
    $display("[%0t] control: %0d words popped before the cut packet's last word", $time, ctl_popped - popped);
    if (ctl_popped - popped < 4)
      fail($sformatf("only %0d words popped before the cut packet's last word", ctl_popped - popped));
    drain_lane();
    wait_fifo_empty();
    repeat (10) @(posedge core_clk);
    if (!ctl_overflow) fail("ctl_overflow not set by a word that found the FIFO full");
    ctl_ready_percent = 40;
    wait_outputs(20);
  endtask

  // Soft resets are ignored in test mode
  task automatic run_test_mode();
    first_start(weight_init);
    wait_outputs(300);
    @(posedge core_clk);
    test_mode <= 1'b1;
    repeat (4) @(posedge core_clk);
    $display("[%0t] test_mode: soft resets in test mode at output %0d", $time, out_index);
    cfg_write(BR_CTRL, ENABLE | LANE_RESET);
    wait_outputs(100);
    cfg_write(BR_CTRL, ENABLE | CORE_RESET);
    wait_outputs(100);
    cfg_write(BR_CTRL, ENABLE | LANE_RESET | CORE_RESET);
    wait_outputs(100);
    @(posedge core_clk);
    test_mode <= 1'b0;
    wait_outputs(300);

    // Out of test mode the same write restarts the branch
    cfg_write(BR_CTRL, ENABLE | LANE_RESET);
    restart_check("LANE_RESET after test mode");
    rejoin(weight_init);
    wait_outputs(300);

    // Noise-free lane without intersymbol interference, twice, with the NCO turning a quarter
    // and then a half cycle a slot
    exact_phase(4, 16'h4000);
    exact_phase(1, 16'h8000);
    $display("[%0t] test_mode: %0d outputs compared exactly, worst %0d LSB", $time, exact_checked, exact_worst);
    if (exact_checked < 1000) fail("too few exact outputs");

    // Tags late by two samples and by one
    exact_phase_late(4, 16'h8000, 2, 0);
    exact_phase_late(4, 16'h8000, 2, 2);
    exact_phase_late(4, 16'h0000, 1, 0);

    // Weight that follows every sample
    weight_phase(4, 0);

    // ENABLE low in test mode
    frozen_enable_low();
  endtask

  // In test mode an ENABLE low write resets nothing, and the core gate passes C4 and holds the datapath
  // from C5. An on-time slot whose br_valid is due at C4 therefore leaves br_valid high from C4 on. A
  // gate that closed at C3 would hold it low.
  task automatic frozen_enable_low();
    int high;
    int early;

    @(posedge core_clk);
    test_mode <= 1'b1;
    repeat (4) @(posedge core_clk);

    // Stop the slots after a mid slot, let the last br_valid pass, and fire one on-time slot by hand
    // at edge k
    do @(negedge core_clk); while (!ontime_next || slot_go);
    slots_on = 1'b0;
    repeat (latency + 4) @(negedge core_clk);
    frozen = 1'b1;
    expect_restart = 1'b1;
    running <= 1'b0;
    force_slot = 1'b1;
    @(negedge core_clk);
    force_slot = 1'b0;

    // Take the write at C1 = k + BR_LATENCY - 3, so that C4 is the edge at which br_valid rises
    early = 0;
    repeat (latency - 5) begin
      @(negedge core_clk);
      if (br_valid) early++;
    end
    cfg_write(BR_CTRL, 16'h0000);
    repeat (2) begin
      if (br_valid) early++;
      @(negedge core_clk);
    end
    if (br_valid) early++;
    high = 0;
    repeat (20) begin
      @(negedge core_clk);
      if (br_valid) high++;
    end
    $display("[%0t] %s: ENABLE low in test mode, br_valid high at %0d of 20 negedges from C4, %0d before",
             $time, test_name, high, early);
    if (early != 0) fail("br_valid high before C4");
    if (high != 20) fail("br_valid not held from C4 with ENABLE low in test mode");

    // Leaving test mode lets the restart reset the datapath
    test_mode <= 1'b0;
    repeat (10) @(posedge core_clk);
    if (br_valid || sts_live || slot_ready) fail("outputs not cleared after test mode fell with ENABLE low");
    frozen = 1'b0;
  endtask

  // Weight that follows every sample, with slots at random gaps
  task automatic run_weight_gaps();
    first_start(weight_init);
    wait_outputs(300);
    weight_phase(4, 4);
  endtask

  task automatic exact_phase(int scale, int freq_init);
    int frame;
    cfg_write(BR_CTRL, 16'h0000);
    restart_check("ENABLE low");
    exact_scale = scale;
    frame = exact_stimulus(lane_pos + 16, freq_init);
    $display("[%0t] %s: exact lane from lane cycle %0d, k %0d, FREQ_INIT %04x, start on the tag at %0d", $time,
             test_name, lane_pos + 16, scale, freq_init, tag_position(frame));
    cfg_write(WEIGHT_GAIN, 16'd15);
    cfg_write(FREQ_INIT, 16'(freq_init));
    cfg_write(WEIGHT_INIT, 16'(2047 * scale));
    cfg_write(BR_CTRL, ENABLE);
    exact_on = 1'b1;
    rejoin(2047 * scale);
    wait_outputs(600);
    exact_on = 1'b0;
  endtask

  // Exact lane with each on-time sample turned by up to 20 degrees of its own, and slots every third
  // cycle or, for a gap limit above 0, at random gaps of 0 to that many cycles
  task automatic weight_phase(int scale, int gaps);
    int frame;
    cfg_write(BR_CTRL, 16'h0000);
    restart_check("ENABLE low");
    exact_scale = scale;
    frame = exact_stimulus(lane_pos + 16, 0, 20);
    $display("[%0t] %s: exact lane turned by up to 20 degrees a symbol, WMU 1, start on the tag at %0d", $time,
             test_name, tag_position(frame));
    if (gaps > 0) $display("[%0t] %s: slots at random gaps of 0 to %0d cycles", $time, test_name, gaps);
    cfg_write(WEIGHT_GAIN, 16'd1);
    cfg_write(PHASE_GAIN, 16'h0000);
    cfg_write(FREQ_INIT, 16'h0000);
    cfg_write(WEIGHT_INIT, 16'(2047 * scale));
    cfg_write(BR_CTRL, ENABLE);
    weight_exact = 1'b1;

    // Fire a slot every third cycle, so that an on-time sample meets the weight soon after both parts
    // of the previous update. Random gaps instead let some samples arrive between the two parts.
    slot_gap = 2;
    random_gaps = (gaps > 0);
    gap_limit = gaps;
    rejoin(2047 * scale);
    wait_outputs(400);
    weight_exact = 1'b0;
    slot_gap = 0;
    random_gaps = 1'b0;
    gap_limit = 3;
    $display("[%0t] %s: %0d gains compared with the weight's size, %0d missed, worst %0d LSB", $time, test_name,
             weight_checked, weight_misses, weight_worst);
    if (weight_checked < 390) fail("too few outputs with the turned lane");
  endtask

  // Exact lane with the tag moved later by one or two samples, steering on a short window
  task automatic exact_phase_late(int scale, int freq_init, int late, int gap);
    int frame;
    cfg_write(BR_CTRL, 16'h0000);
    restart_check("ENABLE low");
    exact_scale = scale;
    frame = exact_stimulus(lane_pos + 16, freq_init);
    lane_mem[tag_position(frame)][24] = 1'b0;
    lane_mem[tag_position(frame) + late][24] = 1'b1;
    params[32 + frame] = 32'(tag_position(frame) + late);
    $display("[%0t] %s: exact lane, tag %0d samples late at %0d", $time, test_name, late, tag_position(frame));
    cfg_write(WEIGHT_GAIN, 16'd15);
    cfg_write(PHASE_GAIN, 16'h0039);
    cfg_write(FREQ_INIT, 16'(freq_init));
    cfg_write(WEIGHT_INIT, 16'(2047 * scale));
    cfg_write(CORR_CTRL, 16'h0015);
    cfg_write(TIMING_GAIN, 16'h00ff);
    cwin = 5;
    cfg_write(BR_CTRL, ENABLE);
    steer_late = late;
    zero_run = 0;
    zero_runs = 0;
    zero_run_end = -1;
    steer_exact = 1'b1;
    slot_gap = gap;
    rejoin(2047 * scale);
    wait_outputs(late == 2 ? 200 : 80);
    if (late == 2 && zero_runs != 1) fail($sformatf("%0d steers seen with the tag two samples late", zero_runs));
    outputs_ignored = 1'b1;
    cfg_write(BR_CTRL, 16'h0000);
    restart_check("ENABLE low");
    steer_exact = 1'b0;
    outputs_ignored = 1'b0;
    slot_gap = 0;
    params[32 + frame] = 32'(tag_position(frame) - late);
    cfg_write(TIMING_GAIN, 16'(params[9]));
    cfg_write(PHASE_GAIN, 16'(params[10]));
    cfg_write(CORR_CTRL, 16'(params[14]));
    cwin = int'(params[14][3:0]);
  endtask

  // Bit-exact segment on the next tag, with slots 40 cycles apart on a slowed lane
  task automatic bitexact_segment(int segment, int delay);
    int base = 16 + 8 * segment;
    int frame = 0;
    int tag;
    int lead = int'(exact_params[base + 2]);
    int first = int'(exact_params[base + 1]);
    int length = 2 * (int'(exact_params[2]) + int'(exact_params[4])) + 2 * lead;
    cfg_write(BR_CTRL, 16'h0000);
    restart_check("ENABLE low");
    while (frame < frames && tag_position(frame) <= lane_pos + 64) frame++;
    if (frame >= frames) begin
      fail("no frame tag left for a bit-exact segment");
      return;
    end
    tag = tag_position(frame);

    // Place the segment's words around the tag
    for (int n = 0; n < length; n++)
      lane_mem[tag - lead + n] = exact_lane_mem[first + n];
    $display("[%0t] %s: bit-exact segment %0d on the tag at lane cycle %0d", $time, test_name, segment, tag);

    cfg_write(TIMING_GAIN, 16'(exact_params[base + 4]));
    cfg_write(PHASE_GAIN, 16'(exact_params[base + 5]));
    cfg_write(WEIGHT_GAIN, 16'(exact_params[base + 6]));
    cfg_write(WEIGHT_INIT, 16'(exact_params[base + 7]));
    cfg_write(FREQ_INIT, 16'(exact_params[48 + 2 * segment]));
    cfg_write(CORR_CTRL, 16'(exact_params[49 + 2 * segment]));
    cwin = int'(exact_params[49 + 2 * segment][3:0]);
    repeat (delay) @(posedge lane_clk);
    cfg_write(BR_CTRL, ENABLE);
    bitexact_base = int'(exact_params[base + 3]);
    bitexact_count = int'(exact_params[2]);
    bitexact_on = 1'b1;
    slot_gap = 40;
    slow_from = tag - 24;
    rejoin(int'(exact_params[base + 7]));
    wait_outputs(bitexact_count);
    outputs_ignored = 1'b1;
    cfg_write(BR_CTRL, 16'h0000);
    restart_check("ENABLE low");
    bitexact_on = 1'b0;
    outputs_ignored = 1'b0;
    slow_from = -1;
    lane_period = 20.0;
    slot_gap = 0;
    cwin = int'(params[14][3:0]);
    configure(weight_init);
  endtask

  // Equal correlations at lags -2 and 0. The lane holds the same level at every on-time sample and 0 at
  // every mid sample, and every decision is that level, so C(-2) = C(0) and C(-1) = C(+1) = 0 in a
  // window that starts clear of a steer. The lowest lag is taken, so such a window must end in a steer
  // with sts_locked low, where the highest lag would lock without steering. The window after a steer
  // counts the skipped windows as zero at lag -2 and locks, and the next one ties again.
  int  tie_runs = 0;
  int  tie_first = -1;
  int  tie_locked_first = -1;
  int  tie_unlocked_after = -1;
  bit  tie_zero_last = 1'b0;
  bit  tie_locked_last = 1'b0;

  function automatic void check_tie(longint value_i, longint value_q, longint gain);
    bit zero = (value_i == 0 && value_q == 0 && gain == 0);
    if (zero && !tie_zero_last) begin
      tie_runs++;
      if (tie_first < 0) tie_first = out_index;
    end
    if (sts_locked && tie_locked_first < 0) tie_locked_first = out_index;
    if (!sts_locked && tie_locked_last && tie_unlocked_after < 0) tie_unlocked_after = out_index;
    tie_zero_last = zero;
    tie_locked_last = sts_locked;
  endfunction

  task automatic tie_phase();
    int frame = 0;
    cfg_write(BR_CTRL, 16'h0000);
    restart_check("ENABLE low");
    while (frame < frames && tag_position(frame) <= lane_pos + 24) frame++;
    if (frame >= frames) begin
      fail("no frame tag left for the tie");
      return;
    end
    for (int n = lane_pos + 16; n < LANE_WORDS; n++) begin
      int offset = n - tag_position(frame);
      logic [11:0] level = (((offset % 2) + 2) % 2 == 0) ? 12'd1024 : 12'd0;
      lane_mem[n] = {7'b0, lane_mem[n][24], level, level};
    end
    $display("[%0t] %s: lane of one level from lane cycle %0d, CWIN 4, start on the tag at %0d", $time, test_name,
             lane_pos + 16, tag_position(frame));
    cfg_write(WEIGHT_GAIN, 16'd15);
    cfg_write(PHASE_GAIN, 16'h0000);
    cfg_write(FREQ_INIT, 16'h0000);
    cfg_write(WEIGHT_INIT, 16'(2047 * 4));
    cfg_write(CORR_CTRL, 16'h0014);
    cwin = 4;
    cfg_write(BR_CTRL, ENABLE);
    tie_on = 1'b1;
    steer_off = 1'b1;
    rejoin(2047 * 4);
    wait_outputs(80);
    tie_on = 1'b0;
    $display("[%0t] %s: tie: %0d steers, the first at output %0d, sts_locked from output %0d to %0d", $time,
             test_name, tie_runs, tie_first, tie_locked_first, tie_unlocked_after);
    if (tie_first < (1 << cwin) || tie_first > (1 << cwin) + 10)
      fail($sformatf("no steer after the first window of a tie (first zero output %0d)", tie_first));
    if (tie_locked_first >= 0 && tie_locked_first <= tie_first)
      fail($sformatf("sts_locked at output %0d, before the steer that a tie must give", tie_locked_first));
    if (tie_runs < 2 || tie_locked_first < 0 || tie_unlocked_after < 0)
      fail("a tie again in the third window did not unlock and steer");
  endtask

  // The tag sits one symbol late, so the correlator steers once a start
  task automatic run_steer();
    first_start(weight_init);
    wait_outputs(900);
    cfg_write(BR_CTRL, ENABLE | LANE_RESET);
    restart_check("LANE_RESET");
    rejoin(weight_init);
    wait_outputs(900);

    // Without CSTEER the branch stays a symbol off and never locks
    cfg_write(CORR_CTRL, 16'(params[14]) & 16'h000f);
    cfg_write(BR_CTRL, ENABLE | CORE_RESET);
    restart_check("CORE_RESET");
    steer_off = 1'b1;
    rejoin(weight_init);
    wait_outputs(300);
    if (late_matches < 48)
      fail($sformatf("only %0d of 60 outputs a symbol ahead with steering disabled", late_matches));

    // Correlations tied between two lags
    tie_phase();
  endtask

  // Gain steps that the weight must follow
  task automatic run_fade();
    gain_tolerance_percent = 10;
    first_start(weight_init);
    wait_outputs(frames * frame_samples / 2 - 300);
  endtask

endmodule
