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
  logic        rst_n = 1'b0;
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

  function automatic int tag_cycle(int frame, int lane);
    return int'(params[32 + 4 * frame + lane]);
  endfunction

  function automatic int frame_symbol(int frame);
    return lead_symbols + frame * frame_samples / 2;
  endfunction

  // Load the case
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

  // Core clock
  initial begin
    #1;
    forever #(core_period / 2.0) core_clk = ~core_clk;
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
      lane_data[lane] = '0;
      #(lane_phase[lane] + 1.0);
      forever begin
        if (!lane_run[lane]) begin
          wait (lane_run[lane]);
          continue;
        end
        word = next_word(lane);
        lane_data[lane] = word[11:0];
        lane_frame[lane] = word[24];
        #(lane_period[lane] / 4.0) lane_clk[lane] = 1'b1;
        #(lane_period[lane] / 4.0);
        lane_data[lane] = word[23:12];
        lane_frame[lane] = word[25];
        #(lane_period[lane] / 4.0) lane_clk[lane] = 1'b0;
        #(lane_period[lane] / 4.0);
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
  real core_rise_time = -1.0;

  always @(posedge core_clk) core_rise_time = $realtime;

  function automatic void check_divider_edge();
    real since = $realtime - core_rise_time;
    if (rst_n && core_rise_time >= 0.0 && since > 1.0 && (since < core_period - 0.01 || since > core_period + 0.01))
      fail($sformatf("out_clk edge %.3f ns after a rising core_clk edge", since));
  endfunction

  always @(negedge out_clk) begin
    check_divider_edge();
    if (rst_n && out_rise_time >= 0.0 && ($realtime - out_rise_time - core_period > 0.02
        || $realtime - out_rise_time - core_period < -0.02))
      fail($sformatf("out_clk high for %.3f ns, not one core period", $realtime - out_rise_time));
    out_fall_time = $realtime;
  end

  always @(posedge out_clk) begin
    check_divider_edge();
    if (!rst_n && $realtime > 20.0) fail("out_clk rises during rst_n");
    if (out_rise_time >= 0.0 && ($realtime - out_rise_time - 2.0 * core_period > 0.02
        || $realtime - out_rise_time - 2.0 * core_period < -0.02))
      fail($sformatf("out_clk period %.3f ns, not two core periods", $realtime - out_rise_time));
    if (change_first >= 0.0 && (change_first < out_fall_time || change_last > out_fall_time + 2.5
        || out_fall_time < out_rise_time))
      fail($sformatf("out_data or out_valid changed at %.3f ns, out_clk fell at %.3f ns", change_first, out_fall_time));
    change_first = -1.0;
    out_rise_time = $realtime;
    out_rises++;
    take_byte();
  end

  // Reset stops out_clk low with out_valid low, and it runs otherwise
  int cycles_since_rise = 0;

  always @(posedge core_clk) begin
    if (!rst_n && (out_clk !== 1'b0 || out_valid !== 1'b0) && $realtime > 20.0)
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

  // Packets and waits
  task automatic send_packet(int index, int lane = 0);
    int offset = int'(params[128 + 2 * index]);
    int length = int'(params[129 + 2 * index]);
    for (int n = 0; n < length; n++) ctl_queue[lane].push_back(packet_mem[offset + n]);
  endtask

  task automatic drain(int lane = 0);
    while (ctl_queue[lane].size() > 0) @(posedge lane_clk[lane]);
  endtask

  task automatic wait_lane(int lane, int position);
    while (lane_pos[lane] < position) @(posedge lane_clk[lane]);
  endtask

  task automatic wait_symbols(int count);
    real limit = $realtime + 200.0 * count + 40000.0;
    while (pending_start >= 0 || !tracking || expect_index - run_start < count) begin
      @(posedge out_clk);
      if ($realtime > limit) begin
        $display("[%0t] ERROR %s: stalled at symbol %0d (%0d received), expected %0d after the start", $time,
                 test_name, expect_index, received, count);
        $display("BENCH FAIL");
        $finish;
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
    repeat (1200) begin
      @(posedge core_clk);
      if (out_valid !== 1'b0) fail("out_valid high in idle");
    end
    if (out_rises - rises < 590)
      fail($sformatf("out_clk rose %0d times in 1,200 core cycles of idle", out_rises - rises));
    $display("FIGURE idle_start_ns %.1f", idle_start);
    $display("FIGURE idle_end_ns %.1f", $realtime);

    // Leave idle: samples flow again and branches are enabled
    for (int lane = 0; lane < 4; lane++) lane_pos[lane] = 0;
    start_at(0);
    wait_symbols(800);
  endtask

  task automatic run_chip_reset();
    int low;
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
  endtask

  task automatic run_branch_reset();
    release_reset();
    start_at(0);
    wait_symbols(600);
    $display("[%0t] branch_reset: LANE_RESET of branch 2 at symbol %0d", $time, expect_index);
    tolerance = int'(params[6]);
    send_packet(P_LANE_RESET + 2);
    drain();
    soft_hold_until = $realtime + 400.0;
    wait_symbols(1500);
    $display("[%0t] branch_reset: CORE_RESET of branch 1 at symbol %0d", $time, expect_index);
    send_packet(P_CORE_RESET + 1);
    drain();
    soft_hold_until = $realtime + 400.0;
    wait_symbols(2700);
  endtask

  task automatic run_enable();
    release_reset();
    start_at(0);
    wait_symbols(500);
    $display("[%0t] enable: branch 3 disabled at symbol %0d", $time, expect_index);
    tolerance = int'(params[6]);
    send_packet(P_DISABLE + 3);
    drain();
    soft_hold_until = $realtime + 400.0;
    wait_symbols(800);
    $display("[%0t] enable: branch 3 enabled at symbol %0d", $time, expect_index);
    send_packet(P_ENABLE + 3);
    drain();
    wait_symbols(1500);

    // Disable every branch, then enable them in the window of frame 2
    $display("[%0t] enable: every branch disabled at symbol %0d", $time, expect_index);
    send_packet(P_DISABLE_ALL);
    drain();
    expect_stop();
    repeat (400) @(posedge core_clk);
    if (out_rises == 0) fail("out_clk stopped");
    start_at(2);
    wait_symbols(800);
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
    $display("[%0t] packets: FIFO overflow on lane 1 at symbol %0d", $time, expect_index);
    send_packet(P_OVERFLOW, 1);
    drain(1);
    wait_symbols(500);

    // Valid packets back to back, the last two restart every branch
    $display("[%0t] packets: packets back to back at symbol %0d", $time, expect_index);
    send_packet(P_TIMING_GAIN);
    send_packet(P_PHASE_GAIN);
    send_packet(P_TOP);
    send_packet(P_DISABLE_ALL);
    send_packet(P_ENABLE_ALL);
    drain();
    if (lane_pos[0] > int'(params[96 + 5])) fail("restart packets missed the window of frame 2");
    expect_stop();
    start_frame = 2;
    pending_start = frame_symbol(2);
    wait_symbols(600);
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
  endtask

  task automatic run_lane_stop();
    release_reset();
    start_at(0);
    send_packet(P_DROP_SHORT);
    drain();
    drop_time = DROP_TIME_SHORT;
    wait_symbols(700);
    $display("[%0t] lane_stop: lane 1 clock stopped at symbol %0d", $time, expect_index);
    tolerance = int'(params[6]);
    measure_gap = 1'b1;
    longest_gap = 0.0;
    lane_run[1] = 1'b0;
    soft_hold_until = $realtime + (drop_time + 200) * core_period;
    wait_symbols(1700);
    measure_gap = 1'b0;
    $display("[%0t] lane_stop: longest gap %.0f ns", $time, longest_gap);
    if (longest_gap > (drop_time + 64) * core_period) fail("stopped lane held the others beyond DROP_TIME");
    if (longest_gap < (drop_time - 16) * core_period) fail("stopped lane was dropped before DROP_TIME");
    $display("[%0t] lane_stop: lane 1 clock restarted at symbol %0d", $time, expect_index);
    lane_run[1] = 1'b1;
    wait_symbols(3000);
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
  endtask

  task automatic run_overrun();
    lane_period[3] = 16.0;
    tolerance = int'(params[6]);
    release_reset();
    start_at(0);
    wait_symbols(2900);
  endtask

endmodule
