Sign-off 1: the whole chip
==========================

``signoff run signoff/mrc_top.toml -j 8`` ran on the routed chip of run routing-1 (the chip's flow as committed in
``fcfec14``, the GDS rebuilt by that flow with the seal ring at the final die size),
with the partition's views of run route-1. Both modes were timed at the slow, typical and fast
corners. The partition's own whole run (route-1) ended SIGNOFF OPEN on mutants alone.

.. code-block:: text

   PASS  lock, size, design, structure, crossings, equiv, bench, parasitics, placement, electrical,
         slack (45 of 45), corners, coverage, antenna, clocks, constrained, exceptions, sdc, power,
         grid, macros, routing, ir, rtl, lvs (23 of 23)
   OPEN  gatesim      12 of 24 items passed
   OPEN  mutants      1 of 2 items passed

Timing, both modes: setup +1.121 ns at slow, +1.500 at typical and +1.520 at fast; hold +0.474,
+0.282 and +0.154 ns. Power 32.5 mW on the workload, of which the pads take 25.8 mW; static IR drop
0.15% against the top's 2.0%.

Gate-level simulation failed from one random start in this run: the bench judged out_clk and the
output bytes before the first reset, while the netlist's divider and pads settled at time 0. The
bench now judges nothing before the first reset, and a separate ``--only gatesim`` run on the same
netlists then passed all 24 items. The chip's mutant draw catches 20 of 30 over all modules (bar
26) and passes the control bar.

The DRC step had not finished when this record was written: two of the extra-rule decks were
still running after an hour each. The decks that had finished gave these markers:

.. list-table::
   :header-rows: 1

   * - Deck
     - Markers
     - Rules
   * - back end
     - 1,447
     - Pad.fR_M2 758, Pad.fR_TM2 156, Pad.fR_M3, M4, M5 and TM1 114 each, M2.b 50, M2.a 27
   * - density
     - 83
     - M1Fil.h to M5Fil.h 13 to 18 windows each, AFil.g, GFil.g, M2.j
   * - extra rules, fifth part
     - 3,708
     - minimum area M2.d to M5.d inside the partitions (run fill-1 traces them to the run's view
       of the partition)
   * - front end, wells, extra rules one to three
     - 0
     -

The pad rules (Pad.fR) and the Metal2 width and spacing markers (M2.a, M2.b) were not traced in
this session. They are new since the decks-only preview, which ran before the signal ports were moved
onto TopMetal1 squares at the bond pads.
