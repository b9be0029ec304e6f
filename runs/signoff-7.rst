Signoff-7: both levels rebuilt for the hold limit of every running branch, sign-off from a clean checkout
=========================================================================================================

Commits ``0fea96b`` and ``ada6c36`` change the partition's reader and slot control, so that a hold at the
running branches' frame tag ends at the limit of whichever running branch reaches it first, and so that
no hold follows a hold at the limit until the running branches' backlog has drained. Commit ``b92ff82``
renews the sign-off record for slot control's new registers. A new clone of the repository at commit
``e6e305d`` (documents after ``b92ff82``), with an empty ``build/``, ran ``make signoff``, which built
both levels to a filled GDS, ran the sign-off command on each and then the project's checks. Both
levels were rebuilt from their RTL, since the partition changed too. No ECO or metal-change script
exists for either level; the partition's hold repair after routing (``flow/mrc_branch/hold_eco.tcl``)
runs in every build.

The design is **not signed off**. The partition ends ``SIGNOFF PASS``. The chip's first run failed its
sign-off record alone, whose count of timed endpoints slot control's new registers had moved. After
the record was renewed (commit ``027b1f7``, no design source changed) the chip's whole sign-off ran
again on the same build and passed 30 checks, DRC, LVS, IR drop, timing, the record and the level
check among them. It ends ``SIGNOFF OPEN`` on its mutants alone, 25 of 30 caught against a bar of 26,
the same five survivors as in release 1.0. The project's nine checks pass, and so do all 26 timed
simulations.

The faults
----------

A running branch withheld its frame-tag report on `slot_tag` once its write side was 960 samples ahead,
and slot control ended a hold when a branch that marked the held slot stopped marking it. Frame marks
may differ by up to `LAGS`/2 samples between lanes, so a running branch can mark each tag one on-time
slot after the others. Such a branch reported nothing during the hold, whatever its backlog. With lane 1
leading lane 0 by 300 samples and lanes 2 and 3 by 600, lane 0 tagged two samples late and `LANE_RESET`
of branch 1 just after its lane's tag, branch 0 overran about 1,706 core cycles into the hold, which ran
on until branch 3 reached 960 samples.

After a hold that ended at the limit, the running branches were 960 samples ahead and reached their next
tag still about 570 samples ahead. A waiting branch whose lane led theirs by more than about 450 samples
overran there before they arrived, the hold at that tag ran to the limit again, and the same happened at
every later tag, with a gap of about 914 core cycles in each frame.

The reader now reports the limit on `slot_tag` as both bits set, a pair that no tag report uses, and
slot control ends a hold in the first cycle in which any running branch reports it (``0fea96b``). After
a hold at the limit, slot control holds at no tag until the backlog has drained. The first form of that
rule took a single fall of a running branch's `slot_ready` as the drain. A review of the change showed
that a slot that takes a forward step also lets `slot_ready` fall once with up to 960 samples of
backlog: in a probe with forced steps the block ended at 725 samples, every later frame held to the limit
again, and the waiting branch never joined (design review DR-28). Slot control now takes four falls of
one branch's `slot_ready`, each within 15 cycles of the last, as the drain (``ada6c36``).

The chip testbench gained a hold phase with lane 0 tagged late in the branch_reset run and two leading
rejoin phases in the rejoin run, the second with a lane whose delay grows during the drain; the
partition testbench's overrun run checks the limit on `slot_tag`. On the RTL (the simulator, before the
layout):

.. list-table::
   :header-rows: 1

   * - RTL
     - branch_reset
     - rejoin
     - Partition overrun run
   * - Run signoff-6 (commit ``91e0070``)
     - BENCH FAIL: hold at frame 2 2,260 core cycles against 1,551, a running branch restarted, 1,387
       values differ after frame 3
     - BENCH FAIL: 846-cycle holds at every later frame, branch 1 never joins, 1,387 values differ
     - no limit on `slot_tag` before the overrun
   * - ``0fea96b`` (single fall of `slot_ready` ends the block)
     - BENCH PASS
     - BENCH FAIL in the drifting phase: the hold at frame 3 runs to the limit (842 cycles), 1,387 values
       differ
     - limit 960 and 961 lane cycles after the slots stop
   * - ``ada6c36``
     - BENCH PASS: holds of 1,560 cycles, branch 1 joins at frame 3, no value differs
     - BENCH PASS: holds of 2,262 and 2,258 cycles at the limit, branch 1 joins at frame 4, longest
       later gap 6 cycles
     - as above

The other ten chip runs pass on the new RTL too.

Build
-----

The flow ran on 4 threads a stage and the sign-off command on 8. ``make signoff`` built both levels in
8 minutes, from synthesis of the partition to the chip's filled GDS (00:36 to 00:44 UTC), and took
85 minutes in all, of which the chip's DRC took 64. An earlier clone of ``ada6c36`` built with
``make signoff-build`` for the record's exceptions figure gave the same DEFs.

.. code-block:: text

   79461f5e8adffad4b82c6fbdc769a61f  mrc_branch final.def (both clones)
   8a5093a51956e4ae5dfb8b0f1949f8a2  mrc_top final.def (both clones)


Partition sign-off
------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 132 s
   PASS  bench        16 of 16 items passed, 145 s
   PASS  lvs          10 of 10 items passed, 224 s
   PASS  ir           2 of 2 items passed, 229 s
   PASS  mutants      2 of 2 items passed, 465 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 75.0% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 637 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mrc_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutants caught are 27 of 30 and 17 of 20 (27 and 15 by the partition's own bench), as in signoff-6.
Eight mutants of the two draws lie in the reader, none in the new limit report, and all eight were
caught. The worst setup path is on the odd SRAM's read data (+0.791 ns at the slow corner, +0.748 ns in
signoff-6), and the worst hold on a timing-detector scan input (+0.165 ns at the fast corner).


Chip sign-off
-------------

The chip's whole run on the clone of ``e6e305d`` ended ``SIGNOFF FAIL`` on its record alone, with the
mutants open as before:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 57 s
   PASS  bench        19 of 19 items passed, 82 s
   PASS  ir           2 of 2 items passed, 303 s
   PASS  lvs          24 of 24 items passed, 469 s
   OPEN  mutants      1 of 2 items passed, 768 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 3834 s
           note: not counted: 1370 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       18 of 19 items passed, 0 s
           fail timed_endpoints: 4814, recorded as 4688 (within 93.8)
   SIGNOFF FAIL mrc_top (not signed off): 29 passed; failed: record; open: mutants; not applicable: frozen, rebuilt, faults

The record's excepted endpoints had been renewed before the run from the exceptions check of the
earlier clone (1,530, commit ``b92ff82``), but its timed endpoints had not: slot control's 24 new
registers add 126 of them. The figure was renewed from the constrained check of the same build
(``--only constrained --record``, commit ``027b1f7``), and every other recorded figure of both levels
was within its bound. The chip's whole sign-off then ran again on the same build, at ``027b1f7``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        19 of 19 items passed, 45 s
   PASS  slack        45 of 45 items passed, 80 s
   PASS  power        7 of 7 items passed, 115 s
   PASS  ir           2 of 2 items passed, 183 s
   PASS  lvs          24 of 24 items passed, 446 s
   OPEN  mutants      1 of 2 items passed, 742 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 3891 s
           note: not counted: 1370 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN mrc_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

Both chip runs gave the same figures. The second ran in ``build/signoff/mrc_top-2`` so that the first
run's parasitics stayed in place for the timed simulation beside it.

The five survivors of the whole draw are those of release 1.0 and signoff-6: the parser's `header_ok`
constant (survivor 0), `u_branch2`'s `dec_valid_port` stuck at 1 (2), bit 9 of the Farrow output's
saturation compare in `u_branch1` (11), `u_branch3`'s reader underflow term (12) and the bypass of a
datapath reset synchronizer (15). The control-logic draw caught 15 of 20 against a bar of 14. Its
survivors are the window's on-time flag register of `u_branch0` loaded outside slots (90), the tag of
line position 9 of `u_branch1`'s reader (92), a correlator loop condition of `u_branch0` (97), the
window shift of `u_branch3`'s correlator (103) and the forward steer of `u_branch2`'s timing filter
(108). They were not analysed further in this run. One mutant of the whole draw lies in slot control,
in its joiners term, and branch_reset caught it.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-6
     - signoff-7
   * - Chip setup, slow corner, mode func
     - +0.941 ns
     - +1.054 ns (gain reciprocal into the normalizer's product)
   * - Chip hold, fast corner
     - +0.126 ns
     - +0.128 ns (scan data input of the output divider register)
   * - Chip setup, slow corner, mode shift
     - +8.39 ns
     - +8.60 ns (a partition's scan output to `scan_out[4]`)
   * - Output link, slow
     - 0.75 ns before to 1.19 ns after the falling edge
     - 0.68 ns before to 1.16 ns after
   * - Output link, fast
     - 0.32 ns before to 1.06 ns after
     - 0.30 ns before to 1.05 ns after
   * - Core clock insertion and skew, slow
     - 3.09 ns, 0.21 ns
     - 3.08 ns, 0.25 ns
   * - Chip power, workload, typical
     - 131.86 mW
     - 132.62 mW
   * - Chip static IR drop
     - 0.449% `VDD`, 0.363% `VSS`
     - 0.452% `VDD`, 0.359% `VSS`
   * - Top cells, synthesis and routed layout
     - 6,683 and 7,940
     - 6,755 and 8,068 (fill, decap, pads, bond pads, corners and partitions aside)
   * - Top standard-cell area
     - 111,469 um2
     - 112,950 um2
   * - Chip LVS
     - 221,782 instances, 7,910 nets, 90 ports
     - 221,542 instances, 8,035 nets, 90 ports
   * - Partition setup, slow, and hold, fast
     - +0.748 ns, +0.165 ns
     - +0.791 ns, +0.165 ns
   * - Partition cells, synthesis and routed layout
     - 23,834 and 27,199
     - 23,872 and 27,306
   * - Partition power and IR drop
     - 24.88 mW, 0.064%
     - 25.02 mW, 0.068%
   * - Idle power, gate-level activity
     - 10.35% slow, 10.53% fast
     - 10.27% slow, 10.42% fast
   * - Mutants, chip (all, control)
     - 25 of 30, 15 of 20
     - 25 of 30, 15 of 20
   * - Throughput
     - 212.77
     - 212.77 symbols per 1,000 core cycles


Project checks
--------------

The project's nine checks ran on the routed layouts (``make checks CHECKS_STAGE=final``, the end of
``make signoff``) and all passed.

.. code-block:: text

   check-flat-timing: PASS, 8 items; setup/shift/slow -0.000 tns 0.000 ns against 0
   check-clock-insertion: PASS, 20 items; skew/lane_clk0/slow 0.299 ns, 573 registers against 0.5
   check-lane-skew: PASS, 16 items; lane_skew_latest/lane0/slow 0.286 ns over 26 values against 0.6
   check-idle-power: PASS, 2 items; idle_power/fast 10.422 % (idle 11.003 mW, load 105.579 mW) against 15
   check-chip-floorplan: PASS, 37 items; channel/north_row_um 59.520 um against 60
   check-xprop: PASS, every control output known after reset in 4 runs
   check-scan: PASS, 2 partition chains and 8 chip chains shift their length unchanged
   check-clock-gates: PASS, every gate stops in idle and passes every edge at load
   check-io-ir: PASS, 3 items; io_ir/iovdd 0.019 % of 3.3 V, 0.618 mV at u_pad_out_clk.u_cell against 2

The top's core chain segments are now 224, 223, 141 and 140 flops long (chains 4 to 7), where signoff-6
had 204, 203, 151 and 151, since the chains were stitched anew around slot control's registers. Their
sum, 728, equals the count of chip-level reset pins in the shift constraints' note, which was corrected
from 709 (commit ``def381b``, a comment).


Simulation with back-annotated delays
-------------------------------------

``make timing-sim`` ran on the clone (at commit ``027b1f7``), after ``make handoff`` there, with the
parasitics of the chip's first whole run. It ran two simulations at a time, four threads each, while the
chip's second sign-off ran beside it, and all 26 runs passed in 39 minutes:

.. code-block:: text

   timing-sim: PASS, workload idle chip_reset branch_reset enable packets delay pacing lane_stop overrun
     single rejoin and scan at both corners

With delays, branch_reset's two hold phases held for 1,556 and 1,560 core cycles at both corners and
compared 3,436 and 3,437 soft values exactly at the slow corner and 3,437 and 3,437 at the fast one. The
rejoin run's two leading rejoin phases held for 2,262 cycles at frame 2, left no later gap over 6 cycles,
and compared 4,913 values each at both corners, none of which differed. The counts of every run are in
the verification plan, section Simulation with back-annotated delays.


Hand-off views
--------------

``make handoff`` on the clone at ``027b1f7``, with ``HANDOFF_SIGNOFF`` naming a folder that holds the
partition's run and the chip's second run, wrote 25 views and the manifest. Every input matched the
sign-off records, and both netlists with power pins passed their check (27,308 instances and 54,618
supply pins in the partition, 8,186 and 16,600 in the chip).

.. code-block:: text

   # written at commit 027b1f7ebe98a9d4f9fae64ad2ce1b675e367ebb
   # layout built from the sources of commit 2ad0db277921ff562400fc5e46977c7fec54e5e4
   # sign-off mrc_branch: PASS
   # sign-off mrc_top: OPEN
   handoff_manifest: PASS, 25 files in build/handoff/MANIFEST.txt

The manifest names ``2ad0db2`` as the newest commit of the sources, because the testbench counts among
them. ``make pictures`` on the clone rewrote the four pictures in ``doc/images``, and ``make exceptions``
at ``def381b`` rewrote ``runs/exceptions.rst`` (1,530 excepted endpoints on the chip, 6,698 on the
partition).

Not run or not met
------------------

- The chip's mutants, 25 of 30 against 26, stay open in ``signoff/pending``. The control draw's five
  survivors were not analysed in this run.
- No run with ``--release`` was made on these layouts.
- The rejoin after a hold at the limit ran with a lead of 600 samples only, and forward steps during the
  drain with one drifting lane only. The verification plan lists these.
- The timed simulation ran beside the chip's second sign-off, two runs at a time, so its 39 minutes are
  not comparable with the 24 minutes of signoff-6.
- The partition testbench's scheduling dependence and the glitch-power estimate stand as in signoff-6.
