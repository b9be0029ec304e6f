Release 1.0: sign-off from a clean checkout, hand-off views and the release runs
================================================================================

Release 1.0 is commit ``1f9f0fa``. A new clone of the repository at that commit, with an empty
``build/``, ran ``make signoff``, which built both levels to a filled GDS, ran the sign-off command on
each and then the project's checks. ``make handoff`` then wrote the views, and the sign-off command ran
with ``--release`` on both levels, each into a folder of its own.

The design is **not signed off**. The partition ends ``SIGNOFF PASS``. The chip passes 30 checks,
DRC, LVS, IR drop, timing and the level check among them, and ends ``SIGNOFF OPEN`` on its mutants
alone, 25 of 30 caught against a bar of 26. Its release run ends ``SIGNOFF FAIL`` on the same mutants
alone, with the other 30 checks passed, DRC with the kit's extra rules among them. The project's eight
checks pass.

Build
-----

The flow ran on 4 threads a stage and the sign-off command on 8. The build took 24 minutes, from
synthesis of the partition to the chip's filled GDS. Both routed DEFs are identical, byte for byte, to
those of run signoff-4 (built from ``e96b3ac`` on another machine), so every layout figure below equals
signoff-4's.

.. code-block:: text

   75940aac01beb5b76f8f351ccc09cc39  mrc_branch final.def (release-1.0 and signoff-4)
   4290419eff69f6063ef712e8d315eeff  mrc_top final.def (release-1.0 and signoff-4)

The sign-off command exits with 0 on an ``OPEN`` verdict, so the target's last line, ``signoff: failed:
none``, counts only steps that stopped with an error. The verdicts are the ``SIGNOFF`` lines below.

Partition sign-off
------------------

The partition's whole run took 21 minutes and ended ``SIGNOFF PASS``, with every check passed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  slack        39 of 39 items passed, 172 s
   PASS  bench        16 of 16 items passed, 210 s
   PASS  coverage     3 of 3 items passed, 303 s
           note: lines: 97.6% by the design's own bench alone, which is what binds at a release
           note: branches: 97.1% by the design's own bench alone, which is what binds at a release
   PASS  ir           2 of 2 items passed, 424 s
   PASS  lvs          10 of 10 items passed, 463 s
   PASS  mutants      2 of 2 items passed, 762 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 75.0% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 1261 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mrc_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults

Chip sign-off
-------------

The chip's whole run took 164 minutes, nearly all of it the DRC decks' extra rules, which run on one
core each. It ended ``SIGNOFF OPEN`` on mutants alone.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 154 s
   PASS  power        7 of 7 items passed, 246 s
   PASS  ir           2 of 2 items passed, 318 s
   PASS  lvs          24 of 24 items passed, 1056 s
   OPEN  mutants      1 of 2 items passed, 1078 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 9806 s
           note: not counted: 1370 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN mrc_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

The five survivors are the same as in runs signoff-4 and signoff-4b: the parser's `header_ok`
constant (survivor 0), `u_branch2`'s `dec_valid_port` stuck at 1 (2), bit 9 of the Farrow output's
saturation compare in `u_branch1` (11), `u_branch3`'s reader underflow term (12) and the bypass of
`u_branch2`'s datapath reset synchronizer (15). The control-logic draw caught 15 of 20 against 14.
The pending list gives the six rounds of tests aimed at them and why none changes a pin.

This is the first whole chip run with a passing IR check and a passing level check. Its IR check put
the worst drop at 0.449% on `VDD` (5.39 mV, at `u_branch1`) and 0.415% on `VSS`, against 2%. The IR check
of signoff-4, run alone on the same layout, had read 0.152% and 0.184%. In the whole run the IR check
takes each instance's power from the power check's workload run, with each partition at the 24.88 mW of
its own run. The earlier figure is not comparable, and its source of power was not traced.

Project checks
--------------

``make checks CHECKS_STAGE=final`` ran after the two sign-off runs, on the same routed layouts, and took
4.5 minutes. All eight checks passed, with the figures of signoff-4 and of the gate-level idle-power run
(``doc/checks.rst``).

.. code-block:: text

   check-flat-timing: PASS, 8 items; setup/shift/slow -0.000 tns 0.000 ns against 0
   check-clock-insertion: PASS, 20 items; skew/lane_clk0/slow 0.292 ns, 573 registers against 0.5
   check-lane-skew: PASS, 16 items; lane_skew_latest/lane0/slow 0.297 ns over 26 values against 0.6
      idle_power/slow 10.251 15 max % (idle 7.152 mW, load 69.773 mW)
      idle_power/fast 10.432 15 max % (idle 10.943 mW, load 104.900 mW)
   check-chip-floorplan: PASS, 37 items; channel/north_row_um 59.520 um against 60
   check-xprop: PASS, every control output known after reset in 4 runs
   check-scan: PASS, 2 partition chains and 8 chip chains shift their length unchanged
   check-clock-gates: PASS, every gate stops in idle and passes every edge at load

The flat timing's shift-mode setup of 0.000 ns is the lane chain's lockup latch, which borrows.

Hand-off views
--------------

``make handoff`` took 26 seconds and wrote 25 views and the manifest into ``build/handoff/``. Every
input matched the sign-off records, so ``HANDOFF_ALLOW_CHANGED_SOURCES`` was not set.

.. code-block:: text

   # written at commit 1f9f0fa3ba3a5c0ea1f6eeeeed784904a935620b
   # layout built from the sources of commit e7f3bc39ac3ede346fc27bfaec57f8de26609216
   # sign-off mrc_branch: PASS, record sha256 90c3b33e37a2e85fa4b5d7d037a82c1c7926a0219bc9e730c1d7edbfc4795542
   # sign-off mrc_top: OPEN, record sha256 6199e34360c788bd434c71af0a90327c4d8736a75146b42b44b2a07282a3e6fe
   handoff_manifest: PASS, 25 files in build/handoff/MANIFEST.txt

The manifest names ``e7f3bc3`` for the layout views because no source that the sign-off command read
(RTL, constraints, testbenches, design descriptions) changed after that commit.

Release runs
------------

The partition's release run took 12 minutes and ended ``SIGNOFF PASS``, with every check passed.
At a release only the partition's own bench counts for coverage and mutants, and the kit's extra DRC
rules are not run on a level of over 10,000 cells.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 118 s
   PASS  coverage     3 of 3 items passed, 181 s
   PASS  lvs          10 of 10 items passed, 594 s
   PASS  drc          3 of 3 items passed, 629 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 644 s
   SIGNOFF PASS mrc_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutants check caught 26 of 30 on the full draw and 15 of 20 on the control-logic draw, against 85%
and 70%.

The chip's release run was first started at 10:03 and stopped at 10:49, before its DRC check had
ended, because the kit's extra DRC rules, which the chip's run starts since its size check counts 6,281
cells of its own outside the partitions, run on one core each and take nearly three hours. It was run
again in full on the same clone and build, from 11:36 to 14:30 UTC the same day (173 minutes),
into the same folder. It ends ``SIGNOFF FAIL`` on mutants alone, which fails at a release, where the
pending list no longer holds it open. The other 30 checks passed, DRC with every deck, extra rules and
density included:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 112 s
   PASS  ir           2 of 2 items passed, 296 s
   PASS  lvs          24 of 24 items passed, 998 s
   FAIL  mutants      1 of 2 items passed, 1076 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 10357 s
           note: not counted: 1370 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL mrc_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - mrc_branch
     - mrc_top
   * - Setup, slow corner, mode func
     - +0.748 ns (SRAM `B_DOUT` to the reader)
     - +1.067 ns (combiner to normalization)
   * - Hold, fast corner
     - +0.165 ns
     - +0.151 ns (into the chain 7 lockup latch)
   * - Output at the pins, slow corner
     -
     - setup +1.421 ns, hold +1.612 ns
   * - Static IR drop
     - 0.064% `VDD`, 0.053% `VSS` (limit 1%)
     - 0.449% `VDD`, 0.415% `VSS` (limit 2%)
   * - Power, typical corner, workload run
     - 24.88 mW
     - 131.95 mW
   * - Die area
     - 1,357,113 um2 (goal 1,331,000 to 1,383,000)
     - 10,699,815 um2 (goal at most 10,900,000)
   * - Standard-cell area
     - 396,388 um2
     - 111,959 um2 placed
   * - Cells, synthesis
     - 23,834
     - 6,665 (the size check counts 6,281, buffers and ties aside)
   * - Mutants caught, whole run (all, control)
     - 26 of 30, 17 of 20 (26 and 15 by the partition's own bench)
     - 25 of 30, 15 of 20
   * - Throughput
     -
     - 212.77 symbols per 1,000 core cycles
   * - Idle power, gate-level activity
     -
     - 10.25% slow, 10.43% fast (limit 15%)

Not run or not met
------------------

- The chip's mutants, 25 of 30 against 26, stay open in ``signoff/pending``.
- No simulation with back-annotated delays was run for the release, and the hand-off netlists with
  power pins were not read back (both were done after it, below).
- The idle-power figures have no glitch power, because the simulation has no cell delays (an estimate
  with delays followed, below).
- The partition's DRC does not check density, which the chip's DRC checks on the filled chip.

After the release
-----------------

These runs came after the release, on its layouts (the build in the clean clone of ``1f9f0fa``), with
the scripts of later commits. They change no layout, no view and no sign-off figure:

- The chip's release run in full, as above: ``SIGNOFF FAIL`` on mutants alone.
- ``make handoff`` with the check of the netlists with power pins against those without them and the
  LEFs' supply pins (commit ``bd29dc1``): 27,201 instances and 54,404 supply pins in the partition,
  8,128 and 16,484 in the chip, no fault. ``make handoff-bad`` stops on each of its bad inputs, three new
  ones among them. The target ran with ``HANDOFF_ALLOW_CHANGED_SOURCES=1``, since ``signoff/pending``
  had changed since the sign-off.
- ``make timing-sim``: the chip testbench's runs on the routed netlists with SDF at the slow corner
  (maximum delays) and the fast corner (minimum delays). First the workload, single and idle runs, all
  six passing (commit ``b11d69d``). Then all twelve runs and the scan shift through the eight chains,
  with the chip's wires into the partitions' pins folded into the partitions' SDF (commit ``5965b4e``):
  all 26 pass, in 54 minutes, with timing checks only in the first 30 ns, on synchronizers' first
  stages, on registers held in reset, on one clock gate whose enable registers `rst_n` held and, in
  the scan shift, on scan flops' D pins, which `scan_en` deselects. The first try of the other nine
  runs failed chip_reset and rejoin on an `out_clk` period measured across `rst_n` and on chip_reset's
  restart trials, whose first stored sample moves by one word with delays. The testbench and the
  interface guide were corrected, and the restart trials are judged only without delays
  (``doc/verification.rst``, section Simulation with back-annotated delays). ``make timing-sim-bad``
  fails each of its eight bad inputs.
- ``make proofs``: survivors 0 and 11 of the chip's mutant draw change no output of their units.
- ``make check-io-ir CHECKS_STAGE=final`` (commit ``ce5a288``), the project's ninth check: the static drop
  along the pad ring's I/O rails, 0.019% on `IOVDD` (0.618 mV, at `out_clk`'s pad) and 0.020% on
  `IOVSS` (0.659 mV) against the chip's 2% share, with every output pad drawing 1.94 mA. Both rings are
  closed from corner to corner. ``make check-io-ir-bad`` fails on a DEF with an I/O filler removed.
- A glitch-power estimate, run once outside the make targets: activity from simulations with
  back-annotated delays gives an idle ratio of 7.80% at the slow corner and 7.89% at the fast one, with
  a 1 us load window, against 10.21% and 10.40% without delays in the same window
  (``doc/verification.rst``, section Simulation with back-annotated delays).
