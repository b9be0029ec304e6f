// Clock gates of the chip in idle and at load

`timescale 1ns / 1ps

module clock_gate_tb;

  localparam int GATES = 10;

  mrc_tb bench ();

  string gate_name [GATES] = '{"top combine", "top format", "branch 0 lane", "branch 0 core", "branch 1 lane",
                               "branch 1 core", "branch 2 lane", "branch 2 core", "branch 3 lane", "branch 3 core"};

  int clk_rises [GATES];
  int gated_rises [GATES];
  int out_clk_rises = 0;
  int core_rises = 0;
  int windows_checked [4] = '{0, 0, 0, 0};

  // Count rising edges on both sides of every gate
  initial begin
    foreach (clk_rises[gate]) clk_rises[gate] = 0;
    foreach (gated_rises[gate]) gated_rises[gate] = 0;
  end

  always @(posedge bench.dut.u_core.u_clock_gate_combine.clk) clk_rises[0]++;
  always @(posedge bench.dut.u_core.u_clock_gate_combine.gated_clk) gated_rises[0]++;
  always @(posedge bench.dut.u_core.u_clock_gate_format.clk) clk_rises[1]++;
  always @(posedge bench.dut.u_core.u_clock_gate_format.gated_clk) gated_rises[1]++;
  always @(posedge bench.dut.u_core.u_branch0.u_write_clock_gate.clk) clk_rises[2]++;
  always @(posedge bench.dut.u_core.u_branch0.u_write_clock_gate.gated_clk) gated_rises[2]++;
  always @(posedge bench.dut.u_core.u_branch0.u_datapath_clock_gate.clk) clk_rises[3]++;
  always @(posedge bench.dut.u_core.u_branch0.u_datapath_clock_gate.gated_clk) gated_rises[3]++;
  always @(posedge bench.dut.u_core.u_branch1.u_write_clock_gate.clk) clk_rises[4]++;
  always @(posedge bench.dut.u_core.u_branch1.u_write_clock_gate.gated_clk) gated_rises[4]++;
  always @(posedge bench.dut.u_core.u_branch1.u_datapath_clock_gate.clk) clk_rises[5]++;
  always @(posedge bench.dut.u_core.u_branch1.u_datapath_clock_gate.gated_clk) gated_rises[5]++;
  always @(posedge bench.dut.u_core.u_branch2.u_write_clock_gate.clk) clk_rises[6]++;
  always @(posedge bench.dut.u_core.u_branch2.u_write_clock_gate.gated_clk) gated_rises[6]++;
  always @(posedge bench.dut.u_core.u_branch2.u_datapath_clock_gate.clk) clk_rises[7]++;
  always @(posedge bench.dut.u_core.u_branch2.u_datapath_clock_gate.gated_clk) gated_rises[7]++;
  always @(posedge bench.dut.u_core.u_branch3.u_write_clock_gate.clk) clk_rises[8]++;
  always @(posedge bench.dut.u_core.u_branch3.u_write_clock_gate.gated_clk) gated_rises[8]++;
  always @(posedge bench.dut.u_core.u_branch3.u_datapath_clock_gate.clk) clk_rises[9]++;
  always @(posedge bench.dut.u_core.u_branch3.u_datapath_clock_gate.gated_clk) gated_rises[9]++;

  always @(posedge bench.out_clk) out_clk_rises++;
  always @(posedge bench.core_clk) core_rises++;

  // Gates that run in each window: none in idle, all at full load, all but branch 3's with it disabled
  function automatic bit gate_runs(int window, int gate);
    if (window == 1) return 1'b0;
    if (window == 3) return gate < 8;
    return 1'b1;
  endfunction

  // Judge every window from its start to its end
  initial begin
    int window;
    int clk_start [GATES];
    int gated_start [GATES];
    int out_start, core_start;
    int in_count, out_count;
    forever begin
      wait (bench.gate_window != 0);
      window = bench.gate_window;
      clk_start = clk_rises;
      gated_start = gated_rises;
      out_start = out_clk_rises;
      core_start = core_rises;
      wait (bench.gate_window == 0);
      windows_checked[window]++;
      $display("[%0t] clock gates: window %0d over %0d core cycles", $time, window, core_rises - core_start);
      for (int gate = 0; gate < GATES; gate++) begin
        in_count = clk_rises[gate] - clk_start[gate];
        out_count = gated_rises[gate] - gated_start[gate];
        if (in_count < 50) bench.fail($sformatf("%s gate saw %0d input edges in window %0d", gate_name[gate], in_count, window));
        if (gate_runs(window, gate) && out_count != in_count)
          bench.fail($sformatf("%s gate passed %0d of %0d edges while its unit ran", gate_name[gate], out_count, in_count));
        if (!gate_runs(window, gate) && out_count != 0)
          bench.fail($sformatf("%s gate passed %0d of %0d edges while its unit was idle", gate_name[gate], out_count,
                               in_count));
      end
      if (window == 1 && (out_clk_rises - out_start) * 2 < core_rises - core_start - 2)
        bench.fail($sformatf("out_clk rose %0d times in %0d core cycles of idle", out_clk_rises - out_start,
                             core_rises - core_start));
    end
  end

  // Fail a run that has no window of its own kind
  final begin
    $display("clock gates: %0d idle, %0d full-load and %0d three-branch windows judged", windows_checked[1],
             windows_checked[2], windows_checked[3]);
    if (windows_checked[1] + windows_checked[2] + windows_checked[3] == 0) $error("clock gates: no window judged");
  end

  // Hold the top datapath gate open, a gate that only wastes power
  initial begin
    if ($test$plusargs("gate_always_on")) force bench.dut.u_core.u_clock_gate_combine.enable = 1'b1;
  end

endmodule
