Checks 1: the project's own checks on the routed layouts
========================================================

``make checks CHECKS_STAGE=final`` ran on the routed partition of run route-1 and the routed chip of
run routing-1 (commit ``5c4e426`` for the partition, the chip's flow as committed after it), with the
sign-off command's extracted parasitics of each level at the slow and fast corners. It took about
two minutes. The verdict lines:

.. code-block:: text

   check-flat-timing: PASS, 8 items; setup/shift/slow -0.000 tns 0.000 ns against 0
   check-clock-insertion: FAIL, skew/lane_clk0/slow 0.684 ns, 572 registers against at most 0.5
   check-lane-skew: PASS, 16 items; lane_skew_latest/lane0/slow 0.312 ns over 26 values against 0.6
   check-idle-power: PASS, 2 items; idle_power/fast 4.373 % (idle 11.491 mW, load 262.738 mW) against 15
   check-chip-floorplan: PASS, 32 items; channel/north_row_um 60.000 um against 60
   check-xprop: PASS, every control output known after reset in 4 runs
   check-scan: PASS, 2 partition chains and 8 chip chains shift their length unchanged

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Limit
   * - Core clock insertion, pad to every core register
     - 3.087 ns
     - 1.286 ns
     - 5.9 ns
   * - Core clock skew, top and partitions together
     - 0.281 ns
     - 0.127 ns
     - 0.7 ns
   * - Lane clock insertion
     - 2.255 ns
     - 0.948 ns
     - 3.5 ns
   * - Lane clock skew, 572 registers a lane
     - 0.684 ns
     - 0.290 ns
     - 0.5 ns
   * - Per-lane skew, worst lane, latest arrivals
     - 0.312 ns
     - 0.132 ns
     - 0.6 ns
   * - Idle power against load (estimate)
     - 4.2%
     - 4.4%
     - 15%

The same checks on earlier routed databases of both levels, from before the chip took in the routed
partition's views, had failed the per-lane skew at 1.30 ns and the lane insertion at 5.23 ns. Both
pass on the current layouts; the earlier figures were not traced further.

The lane clock skew counts the 13 rising-edge capture registers, which sit behind the matched delay
cell on purpose (0.58 ns at the slow corner, equal to the pad's fall minus rise). Without them the
lane registers spread over about 0.15 ns in the partition's own report. The miss stays in the pending
list. The idle power rests on RTL activity mapped to the netlist, so it is an estimate.
