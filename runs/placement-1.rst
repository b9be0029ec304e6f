Placement 1: both levels at full size with LAGS = 4
===================================================

Both levels were taken through detailed placement with ``make place`` at commit ``9139ec7``, with
CORNERS slow and fast, scan flops swapped in after the floorplan and the chains stitched after the
first global placement. Timing is from the flow's own report on the placed database, with ideal
clocks and placement parasitics.

Partition size and LAGS
-----------------------

The first synthesis of `mrc_branch` at the slow corner gave these counts, buffers included:

.. list-table::
   :header-rows: 1

   * - `LAGS`
     - Cells
     - Registers
     - Standard-cell area (um2)
   * - 4
     - 23,684
     - 2,657
     - 327,109
   * - 8
     - 25,086
     - 2,785
     - 345,327
   * - 16
     - 27,238
     - 3,041
     - 375,267

Every count is above the planned 17,000, so `LAGS` is 4, the nearest. The multipliers of the Farrow
interpolator, the derotator and the weight, mapped to AOI and OAI gates, take most of the logic. The
locked limit of 34,000 cells holds.

Partition
---------

The core came out at 925.0 x 1,387.3 um (plan: 920 x 1,380) with 53.3% utilization after placement.
Setup holds at the slow corner: +0.77 ns on core_clk and +0.10 ns on lane_clk. The lane figure is the
rising-edge capture register behind its data delay cell, with the matched delay on its clock not yet
counted, because clocks are ideal::

    Startpoint: lane_data[5] (input port clocked by lane_clk)
    Endpoint: u_capture.rise_data[5]$_DFF_PP0_
    report: slow setup WNS 0.102 ns, TNS 0.000 ns; hold WNS -0.415 ns, TNS -1.242 ns
    report: fast setup WNS 0.695 ns, TNS 0.000 ns; hold WNS -0.154 ns, TNS -0.525 ns

The hold misses are into the SRAMs' write data and read address pins, which need the delay cells
that the specification budgets. They are repaired after the clock tree.

Chip
----

The die came out at 2.676 x 3.880 mm. The lane inputs had missed by 0.51 ns in placement-0, because
the flow took the lane clocks' latency (pad and wire, 1.78 ns) as zero. Propagating the lane and
forwarded clocks in the chip's constraints moved them to +1.34 ns:

.. list-table::
   :header-rows: 1

   * - Group
     - placement-0
     - placement-1
   * - core_clk
     - +1.46
     - +0.87
   * - lane_clk0 to 3
     - -0.51
     - +1.34
   * - out_clk
     - -2.85
     - -2.87

The out_clk figure is not a real miss yet: the timer still gives the forwarded clock zero latency,
while the data path counts the register and the 30 mA pad into 10 pF (4.86 ns). The clock leaves
through the same kind of register and pad, so after the tree the two should match within the 2.5 ns
window. A check on the placed chip with every clock propagated, the core clock still an unbuffered net,
traced the forwarded clock through the divider and its pad (17.15 ns of latency, most of it the
unbuffered net) and gave -0.34 ns on ``out_data[3]``, with the data and clock legs within 0.4 ns of each
other. This stays open until the clock-tree run shows the real figure.

Not run
-------

No clock tree, routing, parasitic extraction, power or IR analysis, and no sign-off timing.
