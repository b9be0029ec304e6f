// Clock-gate checks around the partition testbench

`timescale 1ns / 1ps

module mrc_branch_gate_tb;

  localparam logic [7:0] BR_CTRL = 8'h00;

  mrc_branch_tb u_bench ();

  // Ports of the partition as the bench drives and sees them
  wire        core_clk = u_bench.core_clk;
  wire        lane_clk = u_bench.lane_clk;
  wire        rst_n = u_bench.rst_n;
  wire        cfg_wr = u_bench.cfg_wr;
  wire [7:0]  cfg_addr = u_bench.cfg_addr;
  wire [15:0] cfg_wdata = u_bench.cfg_wdata;
  wire        sts_live = u_bench.sts_live;

  // Gated clocks at the clock-gate wrappers, as the probes below report them
  logic       core_gated_clk = 1'bx;
  logic       lane_gated_clk = 1'bx;

  // Each expectation is 1 (the edge passes), 0 (it is held) or -1 (not checked). A change
  // takes effect from a given edge of its own clock, and a later cause drops any change still
  // pending from an edge at or after its own.
  longint core_edges = 0;
  longint lane_edges = 0;
  int     core_since_release = 0;
  int     core_low_edges = 0;
  int     lane_low_edges = 0;
  bit     enable_shadow = 1'b0;
  int     core_gate_expect = -1;
  int     lane_gate_expect = -1;
  longint core_change_at [$];
  int     core_change_to [$];
  longint lane_change_at [$];
  int     lane_change_to [$];
  longint lane_event_core_edge = -1;
  int     lane_event_kind = 0;
  bit     live_before = 1'b0;
  int     core_gate_checked = 0;
  int     lane_gate_checked = 0;
  int     core_gate_held = 0;
  int     lane_gate_held = 0;

  function automatic void core_change(longint at, int to);
    while (core_change_at.size() > 0 && core_change_at[$] >= at) begin
      void'(core_change_at.pop_back());
      void'(core_change_to.pop_back());
    end
    core_change_at.push_back(at);
    core_change_to.push_back(to);
  endfunction

  function automatic void lane_change(longint at, int to);
    while (lane_change_at.size() > 0 && lane_change_at[$] >= at) begin
      void'(lane_change_at.pop_back());
      void'(lane_change_to.pop_back());
    end
    lane_change_at.push_back(at);
    lane_change_to.push_back(to);
  endfunction

  // Track ENABLE and the restarts from the ports, on each core edge
  always @(posedge core_clk) begin
    longint lane_at_edge;
    int want;
    lane_at_edge = lane_edges;
    core_edges++;
    if (!rst_n) begin
      core_low_edges++;
      core_since_release = 0;
      enable_shadow = 1'b0;
      if (core_low_edges == 1) begin
        core_change_at.delete();
        core_change_to.delete();
        core_change(core_edges + 1, 1);
        core_gate_expect = -1;
        lane_event_core_edge = -1;
      end
    end else begin
      if (core_low_edges > 0) begin
        // First edge after the release: three edges pass, then the gate holds with ENABLE low
        core_change_at.delete();
        core_change_to.delete();
        core_gate_expect = 1;
        core_change(core_edges + 3, 0);
      end
      core_low_edges = 0;
      core_since_release++;

      // A write reaches the branch registers from the third edge after the release
      if (core_since_release >= 3 && cfg_wr && cfg_addr == BR_CTRL && cfg_wdata[0] != enable_shadow) begin
        enable_shadow = cfg_wdata[0];
        if (enable_shadow) begin
          core_change(core_edges + 3, 1);
        end else begin
          core_change(core_edges + 3, -1);
          core_change(core_edges + 4, 0);
        end
        lane_event_core_edge = core_edges + 2;
        lane_event_kind = enable_shadow ? 1 : 2;
      end
    end
    if (lane_event_core_edge == core_edges) begin
      // Third lane edge after the restart register changes, counted from here
      if (lane_event_kind == 1) lane_change(lane_at_edge + 3, 1);
      else lane_change(lane_at_edge + 4, 0);
      lane_event_core_edge = -1;
    end
    while (core_change_at.size() > 0 && core_change_at[0] <= core_edges) begin
      core_gate_expect = core_change_to.pop_front();
      void'(core_change_at.pop_front());
    end

    #0.5;
    want = (rst_n && sts_live) ? 1 : core_gate_expect;
    if (want >= 0) begin
      core_gate_checked++;
      if (want == 0) core_gate_held++;
      if (core_gated_clk !== 1'(want))
        $error($sformatf("core gated clock %s at core edge %0d (%0d after the release, ENABLE %0d)",
                       want ? "held" : "running", core_edges, core_since_release, enable_shadow));
    end

    // A restart with ENABLE high holds the lane gate at the fourth lane edge after it. How long
    // it stays held depends on the phase of the two clocks.
    if (rst_n && live_before && !sts_live && enable_shadow) begin
      lane_change(lane_at_edge + 1, 1);
      lane_change(lane_at_edge + 4, 0);
      lane_change(lane_at_edge + 5, -1);
    end
    live_before = sts_live;
  end

  always @(posedge lane_clk) begin
    int want;
    lane_edges++;
    if (!rst_n) begin
      lane_low_edges++;
      if (lane_low_edges == 1) begin
        lane_change_at.delete();
        lane_change_to.delete();
        lane_change(lane_edges + 1, 1);
        lane_gate_expect = -1;
      end
    end else if (lane_low_edges > 0) begin
      // Five edges pass after the release, then the gate holds while the branch restarts
      lane_low_edges = 0;
      lane_gate_expect = 1;
      lane_change(lane_edges + 5, 0);
    end
    while (lane_change_at.size() > 0 && lane_change_at[0] <= lane_edges) begin
      lane_gate_expect = lane_change_to.pop_front();
      void'(lane_change_at.pop_front());
    end

    #0.5;
    want = (rst_n && sts_live) ? 1 : lane_gate_expect;
    if (want >= 0) begin
      lane_gate_checked++;
      if (want == 0) lane_gate_held++;
      if (lane_gated_clk !== 1'(want))
        $error($sformatf("lane gated clock %s at lane edge %0d (ENABLE %0d, sts_live %0d)",
                       want ? "held" : "running", lane_edges, enable_shadow, sts_live));
    end
  end


  // Report the counts as the run goes
  always @(posedge core_clk)
    if (core_edges % 20000 == 0)
      $display("[%0t] gated clocks checked at %0d core edges (%0d held) and %0d lane edges (%0d held)", $time,
               core_gate_checked, core_gate_held, lane_gate_checked, lane_gate_held);

endmodule


// Probe in every clock-gate cell of the partition. It is bound to the kit's cell, so that it finds both
// gates by their instance names in the RTL and in a flattened netlist alike.
module clock_gate_probe (
  input logic GCLK
);

  function automatic bit path_has(string path, string part);
    for (int n = 0; n + part.len() <= path.len(); n++)
      if (path.substr(n, n + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  bit core_gate = path_has($sformatf("%m"), "u_datapath_clock_gate");
  bit lane_gate = path_has($sformatf("%m"), "u_write_clock_gate");

  always @(GCLK) begin
    if (core_gate) mrc_branch_gate_tb.core_gated_clk = GCLK;
    if (lane_gate) mrc_branch_gate_tb.lane_gated_clk = GCLK;
  end

endmodule

bind sg13g2_slgcp_1 clock_gate_probe u_probe (.GCLK(GCLK));
