Signoff-5: the chip rebuilt for the soft values' interval, sign-off from a clean checkout
=========================================================================================

Commit ``18517a0`` changes the normalizer so that the soft value of every decision, the outer QPSK and
16-QAM levels included, is held inside its decision's interval (design review DR-26). A new clone of the
repository at that commit, with an empty ``build/``, ran ``make signoff``, which built both levels to a
filled GDS, ran the sign-off command on each and then the project's checks. The chip's run failed on its
sign-off record alone, whose count of excepted endpoints the change had moved. After the record was
renewed (commit ``49656ef``, design sources unchanged), a new clone of that commit ran ``make signoff``
again and built the same layouts. The partition's RTL is unchanged.

The design is **not signed off**. The partition ends ``SIGNOFF PASS``. The chip passes 30 checks, DRC,
LVS, IR drop, timing, the record and the level check among them, and ends ``SIGNOFF OPEN`` on its
mutants alone, 25 of 30 caught against a bar of 26, the same five survivors as in release 1.0. The
project's nine checks pass, and so do all 26 timed simulations.

The fault
---------

A QPSK stream whose combined sum passed 2G now and then, which is legal input, left soft bytes outside
their decision's interval, for example -34 for a decision of -1, which a decoder reads as level -3. In
16-QAM the outer decisions left +-64 where 33 to 63 was due. The normalizer's ``round_limit`` applied the
lower limit 32c - 127 only above the mode's lowest code and the upper limit 32c - 97 only below its
highest, so the outermost decision of QPSK and 16-QAM was held to -127 and 127 alone. The reference
model and the testbench's exact value took the same reading.

Both limits now apply to every code. The outer 64-QAM levels still end at -127 and 127, because
16 x 7 + 15 = 127. The mode no longer enters the normalizer, so four pipeline registers of the mode
went away.

The chip testbench now checks every compared soft value against its decision's interval, and its
lane_stop run gained two exact phases with `WEIGHT_INIT` below the lanes' gain (QPSK at three times and
16-QAM at 1.6 times the level). On the old normalizer the run fails:

.. code-block:: text

   [110405000] lane_stop: symbol 2550 soft (-13, -45) outside the intervals of levels (-1, -1)
   [206875000] lane_stop: symbol 4962 soft (48, 48), exactly (31, 31) for levels (1, 1)
   [278359000] lane_stop: 1624 errors
   BENCH FAIL

Five of the errors come from the run's own traffic, where branch 0 rejoins with the reciprocal of the
old gain sum. On the new normalizer all twelve chip runs pass. The first try of the new phases enabled
all four branches and gave sums of only 2.25 times the level in QPSK and wrong 16-QAM decisions: lane 1
runs 1,800 samples behind the others after its stop, so branch 1 joined on other symbols. Branch 1 is
left out of both phases.

Build
-----

The flow ran on 4 threads a stage and the sign-off command on 8. The build took 9 minutes, from
synthesis of the partition to the chip's filled GDS (15:19 to 15:28 UTC). The partition's routed DEF is byte for byte that of
release 1.0 and signoff-4, so every partition figure equals theirs.

.. code-block:: text

   75940aac01beb5b76f8f351ccc09cc39  mrc_branch final.def (both passes, release-1.0 and signoff-4)
   34a712f53a2717b32f2831d6099bf0c3  mrc_top final.def (both passes)

The second pass took 97 minutes in all (17:28 to 19:05 UTC), of which the chip's DRC took 75. Its
parasitics and hand-off netlists equal those of the first pass, apart from the date in each SPEF.

In the first pass the locked limits were not at hand, so its lock check read not applicable. Both levels'
sign-off commands and the project's checks were run again on the same clone and build with the lock in
place. The figures below are from the second pass unless the text says otherwise, and both passes gave
the same figures.

Partition sign-off
------------------

The partition's whole run took about 11 minutes and ended ``SIGNOFF PASS``, with every check passed.
The lines below are from the first pass with the lock in place.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 73 s
   PASS  slack        39 of 39 items passed, 82 s
   PASS  coverage     3 of 3 items passed, 138 s
   PASS  ir           2 of 2 items passed, 249 s
   PASS  lvs          10 of 10 items passed, 269 s
   PASS  mutants      2 of 2 items passed, 457 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 75.0% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 680 s
   SIGNOFF PASS mrc_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutants check caught 27 of 30 on the full draw and 17 of 20 on the control-logic draw (27 and 15 by
the partition's own bench), where release 1.0 caught 26 and 17.

Chip sign-off
-------------

The chip's whole run on the clone of ``18517a0`` took 83 minutes, 81 of them DRC, and ended
``SIGNOFF FAIL`` on its record alone, with the mutants open as before:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 66 s
   PASS  power        7 of 7 items passed, 146 s
   PASS  ir           2 of 2 items passed, 194 s
   PASS  lvs          24 of 24 items passed, 582 s
   OPEN  mutants      1 of 2 items passed, 789 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 4834 s
           note: not counted: 1370 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       18 of 19 items passed, 0 s
           fail excepted_endpoints: 1480, recorded as 1488 (within 0.02)
   SIGNOFF FAIL mrc_top (not signed off): 29 passed; failed: record; open: mutants; not applicable: frozen, rebuilt, faults

The timing exceptions cover eight endpoints fewer, two for each of the four registers that the
normalizer lost, which fits their reset and scan-enable pins that the exceptions from `rst_n` and
`scan_en` reach (not traced endpoint by endpoint). The record took the new count from the sign-off command's ``--record`` on the exceptions
check of the same build (commit ``49656ef``), and every other recorded figure of both levels was within
its bound. A clean clone of ``49656ef``, whose design sources are those of ``18517a0``, then ran
``make signoff`` again. The chip's run took 77 minutes and ended ``SIGNOFF OPEN`` on mutants alone:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  power        7 of 7 items passed, 128 s
   PASS  ir           2 of 2 items passed, 229 s
   PASS  lvs          24 of 24 items passed, 497 s
   OPEN  mutants      1 of 2 items passed, 747 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 4525 s
           note: not counted: 1370 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN mrc_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

The five survivors are the same as in release 1.0: the parser's `header_ok` constant (survivor 0),
`u_branch2`'s `dec_valid_port` stuck at 1 (2), bit 9 of the Farrow output's saturation compare in
`u_branch1` (11), `u_branch3`'s reader underflow term (12) and the bypass of `u_branch2`'s datapath reset
synchronizer (15). The control-logic draw caught 15 of 20 against 14. The change of the normalizer
brought no mutant into it, so the pending list's reasons stand.

Project checks
--------------

The project's nine checks ran on the routed layouts (``make checks CHECKS_STAGE=final``) and all passed.

.. code-block:: text

   check-flat-timing: PASS, 8 items; setup/shift/slow -0.000 tns 0.000 ns against 0
   check-clock-insertion: PASS, 20 items; skew/lane_clk0/slow 0.292 ns, 573 registers against 0.5
   check-lane-skew: PASS, 16 items; lane_skew_latest/lane0/slow 0.293 ns over 26 values against 0.6
   check-idle-power: PASS, 2 items; idle_power/fast 10.457 % (idle 10.970 mW, load 104.904 mW) against 15
   check-chip-floorplan: PASS, 37 items; channel/north_row_um 59.520 um against 60
   check-xprop: PASS, every control output known after reset in 4 runs
   check-scan: PASS, 2 partition chains and 8 chip chains shift their length unchanged
   check-clock-gates: PASS, every gate stops in idle and passes every edge at load
   check-io-ir: PASS, 3 items; io_ir/iovdd 0.019 % of 3.3 V, 0.618 mV at u_pad_out_clk.u_cell against 2

The top's core chain segments are now 199, 199, 153 and 152 flops long (chains 4 to 7), where release
1.0 had 193, 192, 161 and 161, since four registers went away and the chains were stitched anew.

Simulation with back-annotated delays
-------------------------------------

``make timing-sim`` ran on these layouts, with the hand-off netlists and partition views written by the
hand-off's abstract and netlist stages before the chip's sign-off had ended, and the sign-off's
parasitics. At commit ``18517a0`` every run passed its testbench, but the verdict failed all twelve runs
at the fast corner and chip_reset at the slow one:

.. code-block:: text

   check_timing_sim: workload_fast: 1 timing violations outside the synchronizers' first stages,
     first: 32.118 ns recovery at mrc_tb.dut.u_core.u_branch1.u_lane_reset.stage[1]$_DFF_PN0_
   check_timing_sim: chip_reset_slow: 1 timing violations outside the synchronizers' first stages,
     first: 208860.284 ns setup at mrc_tb.dut.u_core.u_reset_sync_core.stage[1]$_DFF_PN0_

On this chip `rst_n`'s release reaches the second stage of `u_branch1`'s lane reset synchronizer at a
lane clock edge at the fast corner, and as `rst_n` asserts in chip_reset the second stage of the top's
core reset synchronizer sees its data change 0.21 ns before the probe shows its own output fall. Neither
can change what a reset synchronizer gives: at the release the second stage takes the first stage's
output, which still holds the reset value, and as the reset asserts the second stage clears right after
its edge. Commit ``948ce2d`` lets the verdict allow, on both stages of each reset synchronizer, recovery
and removal checks and any check within 2 ns of the synchronizer's output falling, and counts both
apart. ``make timing-sim-bad`` gained a setup check on a reset synchronizer's second stage away from
its reset and a recovery check on a running datapath register, and both fail. At that commit all 26
runs pass, in 30 minutes:

.. code-block:: text

   check_timing_sim: workload_fast: 30 violations before 30.0 ns; ... on reset synchronizers at their
     release: 1 and as they assert: 0; on registers held in reset: 0; ...
   check_timing_sim: workload_fast: PASS, BENCH PASS and no other timing violation
   timing-sim: PASS, workload idle chip_reset branch_reset enable packets delay pacing lane_stop overrun
     single rejoin and scan at both corners
   timing-sim-bad: every bad input fails the verdict

Hand-off views
--------------

``make handoff`` on the second pass's clone took 13 seconds and wrote 25 views and the manifest. Every
input matched the sign-off records, and both netlists with power pins passed their check (27,201
instances and 54,404 supply pins in the partition, 8,038 and 16,304 in the chip).

.. code-block:: text

   # written at commit 49656ef501cb3afe284efca4264dcd4fe47a9979
   # layout built from the sources of commit 7d6e002d018bab8a91ff2e93893f184ccc641ffa
   handoff_manifest: PASS, 25 files in build/handoff/MANIFEST.txt

The manifest names ``7d6e002`` because that commit changed a comment of the partition testbench, a
source that the sign-off command reads. The chip's netlist and the partition's netlist and Liberty views
equal those with which the timed simulation ran.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
     - signoff-5
   * - Chip setup, slow corner, mode func
     - +1.067 ns
     - +1.177 ns (combiner sum into the normalizer's product)
   * - Chip hold, fast corner
     - +0.151 ns
     - +0.107 ns (scan data input of a combiner sum register)
   * - Chip setup, slow corner, mode shift
     - +8.41 ns
     - +8.38 ns
   * - Output link, slow
     - 0.89 ns before to 1.08 ns after the falling edge
     - 0.69 ns before to 1.18 ns after
   * - Output link, fast
     - 0.38 ns before to 1.01 ns after
     - 0.30 ns before to 1.06 ns after
   * - Core clock insertion and skew, slow
     - 3.09 ns, 0.29 ns
     - 3.14 ns, 0.31 ns
   * - Chip power, workload, typical
     - 131.95 mW
     - 131.95 mW
   * - Chip static IR drop
     - 0.449% `VDD`, 0.415% `VSS`
     - 0.449% `VDD`, 0.420% `VSS`
   * - Top cells, synthesis and routed layout
     - 6,665 and 8,010 placed
     - 6,675 and 7,920 (fill, decap, pads, bond pads, corners and partitions aside)
   * - Top standard-cell area
     - 111,959 um2
     - 110,626 um2
   * - Chip LVS
     - 221,746 instances, 7,981 nets, 90 ports
     - 222,047 instances, 7,886 nets, 90 ports
   * - Idle power, gate-level activity
     - 10.25% slow, 10.43% fast
     - 10.28% slow, 10.46% fast
   * - Mutants, chip (all, control)
     - 25 of 30, 15 of 20
     - 25 of 30, 15 of 20
   * - Throughput
     - 212.77
     - 212.77 symbols per 1,000 core cycles

The release-1.0 count of 8,010 placed top cells was taken by another method that this record did not
repeat, so the two counts are not comparable.

Not run or not met
------------------

- The chip's mutants, 25 of 30 against 26, stay open in ``signoff/pending``.
- No run with ``--release`` was made on these layouts.
- The partition testbench depends on the simulator's scheduling: a probe found that six of its runs
  fail under a simulator that follows the standard, because two start tasks clear `out_index` with a
  non-blocking assignment that the next wait reads in the same time step (``doc/verification.rst``,
  section What is not checked). The sign-off command runs it as intended.
- The glitch-power estimate was made on release 1.0's layouts and was not repeated.
