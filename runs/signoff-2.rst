Sign-off 2: both levels rebuilt with their own fill and the balanced lane tree
==============================================================================

Both levels were built from an empty build folder with ``make signoff-build`` at ``4d7969c`` (13 minutes
on 4 threads a stage). The partition was then built again from its clock tree with the lane tree change of
``b489892``, and the chip from its views onward, with ``make branch-cts branch-grt branch-route
branch-final branch-abstract`` and ``make top-views top-synth top-floorplan top-place top-cts top-route
top-final top-gds top-picture``. Each level's GDS now carries the project's own metal fill: the
partition fills Metal1 to Metal5 inside its outline, and the chip fills every layer outside the
partitions.

Lane clock tree
---------------

The rising-edge capture registers sit behind the matched delay and the falling-edge ones behind the
clock inverter, so both reached their clock about 0.6 ns after the lane's other 546 registers at the
slow corner, and the lane clock skew was 0.684 ns against 0.5 (checks-final). The partition's
post-tree step now finds the three branches of the lane tree that leave the paths to the two capture
cells and adds `sg13g2_buf_4` cells at each branch's root until its registers' mean arrival is within
0.2 ns of the rising-edge capture registers:

.. code-block:: text

   post_cts: 13 rising-edge capture registers at 1.807 ns
   post_cts: 3 delay cells before 1 loads of clknet_leaf_0_lane_clk, 65 registers at 1.700 ns
   post_cts: 3 delay cells before 4 loads of clknet_leaf_2_lane_clk, 211 registers at 1.705 ns
   post_cts: 3 delay cells before 1 loads of clknet_2_1__f_lane_clk, 271 registers at 1.613 ns

.. list-table:: ``make checks CHECKS_STAGE=final``, sign-off parasitics of both levels
   :header-rows: 1

   * - Figure
     - Before (checks-final)
     - After, slow
     - After, fast
     - Limit
   * - Lane clock skew, 572 registers a lane
     - 0.684 ns slow, 0.290 fast
     - 0.247 ns
     - 0.106 ns
     - 0.5 ns
   * - Lane clock insertion
     - 2.255 ns slow, 0.948 fast
     - 2.211 ns
     - 0.930 ns
     - 3.5 ns
   * - Per-lane skew, worst lane, latest arrivals
     - 0.312 ns slow, 0.132 fast
     - 0.268 ns
     - 0.111 ns
     - 0.6 ns
   * - Core clock insertion
     - 3.087 ns slow, 1.286 fast
     - 3.086 ns
     - 1.285 ns
     - 5.9 ns
   * - Core clock skew, top and partitions together
     - 0.281 ns slow, 0.127 fast
     - 0.214 ns
     - 0.096 ns
     - 0.7 ns
   * - Idle power against load (estimate)
     - 4.2% slow, 4.4% fast
     - 4.2%
     - 4.4%
     - 15%

All seven checks passed (flat timing, clock insertion and skew, per-lane skew, idle power, chip floorplan,
four-state simulation, scan shift through all 10 chains). The partition's routed setup slack at the slow
corner moved from +0.734 to +0.444 ns on a core path inside the weight unit, which the lane change does
not touch; the flow's own report gave +0.760 and +0.520 ns for the two builds.

Partition sign-off
------------------

``signoff run signoff/mrc_branch.toml -j 8 --record`` took 27 minutes and ended ``SIGNOFF OPEN`` on
mutants alone, with the kit's DRC deck clean on the filled GDS (862 rules):

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   OPEN  mutants      0 of 2 items passed
           fail all: 70 % (at least 85), 21 of 30 caught (2 others proved equivalent)
           fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
   SIGNOFF OPEN mrc_branch (not signed off): 27 passed; open: mutants

Setup at the slow, typical and fast corners in func was +0.444, +1.445 and +1.344 ns, hold +0.282, +0.140
and +0.073 ns. Shift mode has the same hold, and its setup is 0 at the lane chain's lockup latch, which
borrows. Power on the basic run is 25.0 mW at the typical corner, static IR drop 0.056%.

The partition's bench gained bit-exact segments after this run (``101abbf``). A run of
``--only mutants,bench,coverage`` on the merged tree (``720bdc7``) caught 24 of 30 and 13 of 20, with
coverage at 97.6% of lines and 97.1% of branches.

The partition's whole run was repeated on ``f273738``, with the new bench, in 24 minutes. It ended
``SIGNOFF OPEN mrc_branch (not signed off): 27 passed; open: mutants``, with 24 of 30 and 13 of 20
mutants caught and the same timing, DRC and LVS. Its power figure fell to 15.7 mW, because the basic run
now ends with the bit-exact segments on slowed slots; ``runs/signoff.csv`` holds that run's figures. The
power window now ends where the bench prints ``full_rate_end_ns``, and a run of ``--only bench,power``
gave 25.0 mW again on ``827cfbd``.

Chip sign-off
-------------

``signoff run signoff/mrc_top.toml -j 8 --record`` ran next, with the partition's report above, and took
164 minutes, of which the DRC step took 9,845 s (two extra-rule decks, the wells and the latch-up rules,
ran flat for over two hours each). It ended ``SIGNOFF FAIL``, and the only failed item was the pending
list's own DRC row, under which nothing failed any more:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  lvs          23 of 23 items passed, 1327 s
   OPEN  mutants      1 of 2 items passed, 1347 s
           fail all: 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent)
   FAIL  drc          3 of 4 items passed, 9845 s
           fail pending/*: nothing fails under the pending row mrc_top:drc: remove the row
           note: not counted: 1370 markers inside black boxes, where a bond pad meets its I/O cell
           (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   OPEN  levels       0 of 1 items passed
   SIGNOFF FAIL mrc_top (not signed off): 27 passed; failed: drc; open: mutants, levels

The kit's front-end, back-end, wells, density and all six extra-rule decks gave no counted marker (863
rules and density). The minimum-area markers of run fill-1 and the Metal2 width and spacing markers of
signoff-top-1 are gone with the project's own fill, which keeps the chip's fill out of the partitions.
The Pad.fR markers sit in the 4 um between the I/O cell's pad metal and the 3 um strip that touches the
bond pad, one set a pad, and the sign-off command notes them without counting them. The pending row is
removed; a whole chip run with the shorter list has not been made yet.

.. list-table:: Chip timing, both modes, extracted
   :header-rows: 1

   * - Corner
     - Setup, func
     - Hold, func
     - Setup, shift
     - Hold, shift
   * - slow
     - +0.818 ns
     - +0.438 ns
     - +9.027 ns
     - +0.438 ns
   * - typical
     - +1.411 ns
     - +0.257 ns
     - +11.078 ns
     - +0.257 ns
   * - fast
     - +1.463 ns
     - +0.150 ns
     - +11.172 ns
     - +0.150 ns

The worst setup path runs from the reciprocal into the normalizer's product register. Power on the
workload is 132 mW at the typical corner, 100 mW of it in the four partitions and 25.8 mW in the pads.
Static IR drop from the seven supply pads is 0.45% on VDD and 0.31% on VSS, against 2%. The chip's mutants
in this run are those of the bench before the chip's bit-exact segments; the merged bench
(``00f5bdd``, CI) catches 24 of 30 and 14 of 20.

Not done
--------

- No whole chip run with the DRC row removed, and no whole partition run with the new partition bench.
  The verdicts that such runs would give follow from the items above: OPEN on mutants at both levels and
  on levels at the chip.
- The flow's own extraction of the chip puts about 1.5 pF on each signal pad's net, from the bond pad's
  pin over its own obstruction in the view, so the flow's timing reports at the chip level read the pad
  inputs about 1.8 ns slow. The sign-off command's extraction does not, and every figure above is the
  sign-off command's.
