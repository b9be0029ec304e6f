Sign-off 3: both levels rebuilt with the control-word FIFO change
=================================================================

The design review's DR-20 left one half open: a packet that lost a word to a full control-word FIFO could
take the words that arrived after the gap, and the parser then wrote them one address early. Commit
``c58d765`` makes the FIFO's write side drop every continuing word after a lost word up to the next first
word. The partition's control run and the chip's packets run gained cut packets (``39bd179``,
``c020177``), and both failed on the old FIFO (49 and 1,367 errors) and pass on the new one.

Both levels were rebuilt from the new RTL with ``make signoff-build`` in 17 minutes, on 4 threads a stage.
Synthesis gave 23,817 partition cells (23,879 before), and the routed partition has 27,025 cells at 54.1%
utilization. Its die is 933.1 x 1,398.6 um and the chip's 2,677 x 3,888 um, each a micron or two
narrower than in signoff-2.

Partition sign-off
------------------

``signoff run signoff/mrc_branch.toml -j 8 --record`` took 27 minutes and ended ``SIGNOFF OPEN`` on
mutants alone:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  lvs          10 of 10 items passed, 633 s
   OPEN  mutants      1 of 2 items passed, 942 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1640 s
   SIGNOFF OPEN mrc_branch (not signed off): 27 passed; open: mutants

.. list-table:: Partition timing, both modes, extracted
   :header-rows: 1

   * - Corner
     - Setup, func
     - Hold, func
     - Hold, shift
   * - slow
     - +0.767 ns
     - +0.264 ns
     - +0.264 ns
   * - typical
     - +1.374 ns
     - +0.117 ns
     - +0.117 ns
   * - fast
     - +1.290 ns
     - +0.029 ns
     - +0.029 ns

Shift-mode setup reads 0 at the lane chain's lockup latch, which borrows, as in signoff-2. The fast hold
slack fell from +0.073 to +0.029 ns, on the reader's address into an SRAM's read port (the next paths are
the other SRAM's address at +0.033 ns and write data at +0.049 ns). The flow repairs hold to a margin of
0.15 ns after the clock tree, and its own report on the routed partition gives +0.056 ns at the fast
corner, so these pins lose their margin in routing. A hold repair after routing would restore it.
Power on the basic run's full-rate traffic is 25.0 mW at the typical corner, and the static drop 0.060%.

The new draw of mutants differs from signoff-2's, because the RTL changed. Two later rounds of tests
(``40bc182``, a weight published whole, and ``3532b3f``, lone control words in the chip's bit-exact
segment of branch 2) are counted in ``signoff/pending``, with the figures of their own runs of
``--only bench,coverage,mutants``.

Chip sign-off
-------------

``signoff run signoff/mrc_top.toml -j 8 --record`` ran next, with the partition's report above, and took
186 minutes, of which the DRC step took 11,132 s (the wells and latch-up extra-rule decks ran flat for
about 2.5 hours each). It ended ``SIGNOFF OPEN`` with nothing failed:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 139 s
   OPEN  mutants      1 of 2 items passed, 1213 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  lvs          23 of 23 items passed, 1590 s
   PASS  drc          3 of 3 items passed, 11132 s
           note: not counted: 1370 markers inside black boxes, where a bond pad meets its I/O cell
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF OPEN mrc_top (not signed off): 28 passed; open: mutants, levels

Every deck of the kit, density and the six extra-rule decks included, gave no counted marker. The
Pad.fR markers are the same 1,370 as in signoff-2, where the kit's bond pad meets its I/O cell.

.. list-table:: Chip timing, both modes, extracted
   :header-rows: 1

   * - Corner
     - Setup, func
     - Hold, func
     - Setup, shift
     - Hold, shift
   * - slow
     - +1.114 ns
     - +0.461 ns
     - +8.372 ns
     - +0.461 ns
   * - typical
     - +1.401 ns
     - +0.271 ns
     - +10.995 ns
     - +0.271 ns
   * - fast
     - +1.458 ns
     - +0.159 ns
     - +11.112 ns
     - +0.159 ns

The worst setup path still runs from the reciprocal into the normalizer's product register, now with
+1.114 ns against +0.818 in signoff-2. The output link changes from 0.71 ns before to 1.13 ns after the
falling edge of `out_clk` at the slow corner, and from 0.31 ns before to 1.04 ns after at the fast
corner (output setup slack +1.365 and +1.458 ns, hold slack +1.793 and +2.193 ns, against 2.5 ns). Power
on the workload is 132.3 mW at the typical corner, 99.9 mW of it in the four partitions and 25.8 mW in
the pads. Static IR drop from the seven supply pads is 0.45%, against 2%. The throughput goal reads
212.77 symbols per 1,000 core cycles. The top has 6,662 cells of its own after synthesis and 7,951
placed, and the chip 97,967 in all. The chip's die is 2,677 x 3,888 um and its core 1,946.4 x 3,156.3 um.

Project checks
--------------

``make checks CHECKS_STAGE=final`` ran on the sign-off parasitics of both levels in 4.5 minutes, and all
seven checks passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - signoff-3, slow
     - signoff-3, fast
     - Limit
   * - Lane clock skew, 573 registers a lane
     - 0.247 ns slow, 0.106 fast
     - 0.321 ns
     - 0.134 ns
     - 0.5 ns
   * - Lane clock insertion
     - 2.211 ns slow, 0.930 fast
     - 2.143 ns
     - 0.890 ns
     - 3.5 ns
   * - Per-lane skew, worst lane
     - 0.268 ns slow, 0.111 fast
     - 0.221 ns
     - 0.096 ns
     - 0.6 ns
   * - Core clock insertion
     - 3.086 ns slow, 1.285 fast
     - 3.087 ns
     - 1.298 ns
     - 5.9 ns
   * - Core clock skew, top and partitions together
     - 0.214 ns slow, 0.096 fast
     - 0.220 ns
     - 0.112 ns
     - 0.7 ns
   * - Idle power against load (estimate)
     - 4.2% slow, 4.4% fast
     - 4.2%
     - 4.4%
     - 15%

The lane clock skew rose by 74 ps at the slow corner with the new placement, and stays within its limit.
The four-state simulation and the scan shift through all ten chains passed, and the chip's channels are
60.0 um.

Found after the run
-------------------

A check added after this run (the partition bench's weight_gaps run, ``d761b3e``) fails on this RTL.
With random gaps of 0 to 4 cycles between slots, 1 of 400 `br_gain` values is 10.8% off the whole
weight's (9,071 against 8,184). The weight unit updates the real and imaginary parts of its estimate in
two cycles, and it can publish the weight in the cycle between them. Blocking publication in that cycle
made the run pass in a trial build, with the test_mode and basic runs still passing. That correction is
an RTL change after the freeze, so both levels must be rebuilt and signed off again; it is listed in
``signoff/pending`` until then.
