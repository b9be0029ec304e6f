// Reset probe for the simulation with back-annotated delays
//
// A second top beside the chip testbench in make timing-sim. With +reset_probe it prints every change of
// the output of each reset synchronizer of the routed chip and its partitions, so that the verdict can
// tell a timing check on a register held in reset from one on a running register. The names are those
// of the routed netlists.

`timescale 1ns / 1ps

module timing_probe;

  // Print each change of a reset synchronizer's output as 'reset_probe TIME_PS SCOPE NET VALUE'
  bit on = 1'b0;

  initial on = $test$plusargs("reset_probe");

  `define RESET_PROBE(SCOPE, PATH, NET) \
    always @(PATH) if (on) $display("reset_probe %.0f %s %s %b", $realtime * 1000.0, SCOPE, NET, PATH);

  `RESET_PROBE("mrc_tb.dut", mrc_tb.dut.\u_core.u_reset_sync_core.stage[1] , "u_core.u_reset_sync_core.stage[1]")
  `RESET_PROBE("mrc_tb.dut", mrc_tb.dut.\u_core.u_reset_sync_out.stage[1] , "u_core.u_reset_sync_out.stage[1]")
  `RESET_PROBE("mrc_tb.dut.u_core.u_branch0", mrc_tb.dut.\u_core.u_branch0 .\u_lane_reset.stage[1] , "u_lane_reset.stage[1]")
  `RESET_PROBE("mrc_tb.dut.u_core.u_branch0", mrc_tb.dut.\u_core.u_branch0 .\u_core_reset.stage[1] , "u_core_reset.stage[1]")
  `RESET_PROBE("mrc_tb.dut.u_core.u_branch0", mrc_tb.dut.\u_core.u_branch0 .\u_restart.u_write_reset.stage[1] , "u_restart.u_write_reset.stage[1]")
  `RESET_PROBE("mrc_tb.dut.u_core.u_branch0", mrc_tb.dut.\u_core.u_branch0 .\u_restart.u_datapath_reset.stage[1] , "u_restart.u_datapath_reset.stage[1]")
  `RESET_PROBE("mrc_tb.dut.u_core.u_branch1", mrc_tb.dut.\u_core.u_branch1 .\u_lane_reset.stage[1] , "u_lane_reset.stage[1]")
  `RESET_PROBE("mrc_tb.dut.u_core.u_branch1", mrc_tb.dut.\u_core.u_branch1 .\u_core_reset.stage[1] , "u_core_reset.stage[1]")
  `RESET_PROBE("mrc_tb.dut.u_core.u_branch1", mrc_tb.dut.\u_core.u_branch1 .\u_restart.u_write_reset.stage[1] , "u_restart.u_write_reset.stage[1]")
  `RESET_PROBE("mrc_tb.dut.u_core.u_branch1", mrc_tb.dut.\u_core.u_branch1 .\u_restart.u_datapath_reset.stage[1] , "u_restart.u_datapath_reset.stage[1]")
  `RESET_PROBE("mrc_tb.dut.u_core.u_branch2", mrc_tb.dut.\u_core.u_branch2 .\u_lane_reset.stage[1] , "u_lane_reset.stage[1]")
  `RESET_PROBE("mrc_tb.dut.u_core.u_branch2", mrc_tb.dut.\u_core.u_branch2 .\u_core_reset.stage[1] , "u_core_reset.stage[1]")
  `RESET_PROBE("mrc_tb.dut.u_core.u_branch2", mrc_tb.dut.\u_core.u_branch2 .\u_restart.u_write_reset.stage[1] , "u_restart.u_write_reset.stage[1]")
  `RESET_PROBE("mrc_tb.dut.u_core.u_branch2", mrc_tb.dut.\u_core.u_branch2 .\u_restart.u_datapath_reset.stage[1] , "u_restart.u_datapath_reset.stage[1]")
  `RESET_PROBE("mrc_tb.dut.u_core.u_branch3", mrc_tb.dut.\u_core.u_branch3 .\u_lane_reset.stage[1] , "u_lane_reset.stage[1]")
  `RESET_PROBE("mrc_tb.dut.u_core.u_branch3", mrc_tb.dut.\u_core.u_branch3 .\u_core_reset.stage[1] , "u_core_reset.stage[1]")
  `RESET_PROBE("mrc_tb.dut.u_core.u_branch3", mrc_tb.dut.\u_core.u_branch3 .\u_restart.u_write_reset.stage[1] , "u_restart.u_write_reset.stage[1]")
  `RESET_PROBE("mrc_tb.dut.u_core.u_branch3", mrc_tb.dut.\u_core.u_branch3 .\u_restart.u_datapath_reset.stage[1] , "u_restart.u_datapath_reset.stage[1]")

  `undef RESET_PROBE

endmodule
