Signoff-6: the chip rebuilt for the hold at the running branches' tag, sign-off from a clean checkout
=====================================================================================================

Commit ``498b4cf`` changes slot control so that a hold at the running branches' frame tag ends when the
branch with the most backlog reaches its 960-sample limit. A new clone of the repository at that commit,
with an empty ``build/``, ran ``make signoff``, which built both levels to a filled GDS, ran the sign-off
command on each and then the project's checks. The chip's run failed on its sign-off record alone, whose
count of excepted endpoints the new registers had moved. After the record was renewed (commit
``c050fc0``, design sources unchanged apart from a comment in the shift constraints), a new clone of that
commit ran ``make signoff`` again and built the same layouts. The partition's RTL is unchanged.

The design is **not signed off**. The partition ends ``SIGNOFF PASS``. The chip passes 30 checks, DRC,
LVS, IR drop, timing, the record and the level check among them, and ends ``SIGNOFF OPEN`` on its
mutants alone, 25 of 30 caught against a bar of 26, the same five survivors as in release 1.0. The
project's nine checks pass, and so do all 26 timed simulations.

The fault
---------

A running branch stops marking its frame tag on `slot_tag` once its write side is 960 samples ahead.
Slot control held the running branches while any of them still marked the tag, so a hold lasted until
the branch with the least backlog reached 960 samples. A branch with more backlog, by up to the
differential delay, reached 1,024 first, overran and restarted. With lane 1 leading lane 0 by 300
samples and lanes 2 and 3 by 600, a `LANE_RESET` of branch 1 just after its tag of frame 2 held the
other three for 19.3 us. Branch 0 overran 14.5 us into the hold, and it and branch 1 then overran again
at every later tag while branches 2 and 3 ran alone.

Slot control now registers which running branches mark the held slot and ends the hold in the first
cycle in which one of them stops marking it. A slot still counts as the tag slot when any running branch
marks it, because frame marks may differ by up to `LAGS`/2 samples between lanes, and after a hold ends
at the limit no later on-time slot of the same tag is held. The branch_reset run of the chip testbench
gained a phase with these lane delays, lane 3 tagged a symbol late and branch 1 restarted after its tag.
On the RTL (the simulator, before the layout):

.. list-table::
   :header-rows: 1

   * - Slot control
     - branch_reset
     - Hold at frame 2
     - Afterwards
   * - Before the change
     - BENCH FAIL
     - 19,267 ns, branch 0 overruns
     - holds of 7.2 us at frames 3 and 4, exact soft values off after frame 3
   * - Tag slot only when every running branch marks it
     - BENCH FAIL
     - none
     - branch 1 never joins, exact soft values off after frame 3
   * - Without the block on a second hold
     - BENCH FAIL
     - 13,259 ns, then a second hold at lane 3's slot
     - branch 0 overruns
   * - Commit ``498b4cf``
     - BENCH PASS
     - 13,259 ns (branch 0 needs 13,200 ns to reach 960 samples)
     - branch 1 joins at frame 3, 3,435 exact soft values

The other eleven chip runs pass on the new RTL too.

Build
-----

The flow ran on 4 threads a stage and the sign-off command on 8. The second pass built both levels in
8 minutes, from synthesis of the partition to the chip's filled GDS (00:23 to 00:31 UTC), and took
96 minutes in all, of which the chip's DRC took 75. The partition's routed DEF is byte for byte that of
release 1.0, signoff-4 and signoff-5, so every partition figure equals theirs.

.. code-block:: text

   75940aac01beb5b76f8f351ccc09cc39  mrc_branch final.def (both passes, release-1.0 to signoff-5)
   dee98c8f55fbb7027366b3df1907fc0c  mrc_top final.def (both passes)

Partition sign-off
------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 136 s
   PASS  slack        39 of 39 items passed, 160 s
   PASS  mutants      2 of 2 items passed, 475 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 75.0% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 628 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mrc_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults

These lines are from the second pass; the first gave the same verdict and mutant counts, 27 of 30 and
17 of 20 in all (27 and 15 by the partition's own bench), as in signoff-5. The partition's extra bench runs the chip testbench's runs, the new hold phase among them, on the chip's
RTL.

Chip sign-off
-------------

The chip's whole run on the clone of ``498b4cf`` ended ``SIGNOFF FAIL`` on its record alone, with the
mutants open as before:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 63 s
   PASS  lvs          24 of 24 items passed, 545 s
   OPEN  mutants      1 of 2 items passed, 797 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 4907 s
           note: not counted: 1370 markers inside black boxes, where a bond pad meets its I/O cell
   FAIL  record       18 of 19 items passed, 0 s
           fail excepted_endpoints: 1492, recorded as 1480 (within 0.02)
   SIGNOFF FAIL mrc_top (not signed off): 29 passed; failed: record; open: mutants; not applicable: frozen, rebuilt, faults

Slot control's three new registers (six flip-flops) have reset pins that the exceptions from `rst_n`
and `scan_en` reach, so the exceptions cover 12 endpoints more. ``make exceptions`` on that build counts
709 chip-level reset pins in shift mode, where the shift constraints' note said 707. The record took the
new count from the sign-off command's ``--record`` on the exceptions check of the same build, and the
note now gives 709 and 713 endpoints (commit ``c050fc0``). Every other recorded figure of both levels was
within its bound. A clean clone of ``c050fc0`` then ran ``make signoff`` again:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        19 of 19 items passed, 52 s
   PASS  slack        45 of 45 items passed, 128 s
   PASS  power        7 of 7 items passed, 133 s
   PASS  ir           2 of 2 items passed, 351 s
   PASS  lvs          24 of 24 items passed, 526 s
   OPEN  mutants      1 of 2 items passed, 794 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 4522 s
           note: not counted: 1370 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN mrc_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

The five survivors are the same as in release 1.0: the parser's `header_ok` constant (survivor 0),
`u_branch2`'s `dec_valid_port` stuck at 1 (2), bit 9 of the Farrow output's saturation compare in
`u_branch1` (11), `u_branch3`'s reader underflow term (12) and the bypass of a datapath reset
synchronizer (15). The control-logic draw caught 15 of 20 against 14. One mutant of the draw lies in slot
control, in its joiners term, outside the new logic, and branch_reset caught it. The pending list's
reasons stand. Both passes gave the same figures.

Project checks
--------------

The project's nine checks ran on the routed layouts (``make checks CHECKS_STAGE=final``) and all passed.

.. code-block:: text

   check-flat-timing: PASS, 8 items; setup/shift/slow -0.000 tns 0.000 ns against 0
   check-clock-insertion: PASS, 20 items; skew/lane_clk0/slow 0.292 ns, 573 registers against 0.5
   check-lane-skew: PASS, 16 items; lane_skew_latest/lane0/slow 0.293 ns over 26 values against 0.6
   check-idle-power: PASS, 2 items; idle_power/fast 10.533 % (idle 11.037 mW, load 104.778 mW) against 15
   check-chip-floorplan: PASS, 37 items; channel/north_row_um 59.520 um against 60
   check-xprop: PASS, every control output known after reset in 4 runs
   check-scan: PASS, 2 partition chains and 8 chip chains shift their length unchanged
   check-clock-gates: PASS, every gate stops in idle and passes every edge at load
   check-io-ir: PASS, 3 items; io_ir/iovdd 0.019 % of 3.3 V, 0.618 mV at u_pad_out_clk.u_cell against 2

The top's core chain segments are now 204, 203, 151 and 151 flops long (chains 4 to 7), where signoff-5
had 199, 199, 153 and 152, since the chains were stitched anew around the new registers.

Simulation with back-annotated delays
-------------------------------------

``make timing-sim`` ran on the first pass's clone (commit ``498b4cf``), after ``make handoff`` there.
Its layouts, hand-off netlists and parasitics equal the second pass's (same DEFs, and the chip's
hand-off netlist compared equal). All 26 runs passed in 24 minutes:

.. code-block:: text

   check_timing_sim: branch_reset_slow: PASS, BENCH PASS and no other timing violation
   check_timing_sim: chip_reset_fast: 31 violations before 30.0 ns; ... on reset synchronizers at their
     release: 1 and as they assert: 0; on registers held in reset: 844; ...
   timing-sim: PASS, workload idle chip_reset branch_reset enable packets delay pacing lane_stop overrun
     single rejoin and scan at both corners

branch_reset's hold phase compared 3,436 soft values exactly at the slow corner and 3,437 at the fast
one. The reset synchronizer that `rst_n`'s release met at a clock edge moved from `u_branch1`'s lane
reset synchronizer in every fast run to `u_branch1`'s core reset synchronizer in one of chip_reset's nine
releases. The verdict allows both, as a reset synchronizer's second stage at its own release. The counts
of every run are in the verification plan, section Simulation with back-annotated delays.

Hand-off views
--------------

``make handoff`` on the second pass's clone took 10 seconds and wrote 25 views and the manifest. Every
input matched the sign-off records, and both netlists with power pins passed their check (27,201
instances and 54,404 supply pins in the partition, 8,058 and 16,344 in the chip).

.. code-block:: text

   # written at commit c050fc0cdf49de57e48a7ba043e15c2859ca0f9e
   # layout built from the sources of commit c050fc0cdf49de57e48a7ba043e15c2859ca0f9e
   handoff_manifest: PASS, 25 files in build/handoff/MANIFEST.txt

``make exceptions`` on the same clone rewrote ``runs/exceptions.rst``, and ``make pictures`` the chip's
two pictures in ``doc/images``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5
     - signoff-6
   * - Chip setup, slow corner, mode func
     - +1.177 ns
     - +0.941 ns (combiner sum into the normalizer's product)
   * - Chip hold, fast corner
     - +0.107 ns
     - +0.126 ns (scan data input of a combiner input register)
   * - Chip setup, slow corner, mode shift
     - +8.38 ns
     - +8.39 ns
   * - Output link, slow
     - 0.69 ns before to 1.18 ns after the falling edge
     - 0.75 ns before to 1.19 ns after
   * - Output link, fast
     - 0.30 ns before to 1.06 ns after
     - 0.32 ns before to 1.06 ns after
   * - Core clock insertion and skew, slow
     - 3.14 ns, 0.31 ns
     - 3.09 ns, 0.21 ns
   * - Chip power, workload, typical
     - 131.95 mW
     - 131.86 mW
   * - Chip static IR drop
     - 0.449% `VDD`, 0.420% `VSS`
     - 0.449% `VDD`, 0.363% `VSS`
   * - Top cells, synthesis and routed layout
     - 6,675 and 7,920
     - 6,683 and 7,940 (fill, decap, pads, bond pads, corners and partitions aside)
   * - Top standard-cell area
     - 110,626 um2
     - 111,469 um2
   * - Chip LVS
     - 222,047 instances, 7,886 nets, 90 ports
     - 221,782 instances, 7,910 nets, 90 ports
   * - Idle power, gate-level activity
     - 10.28% slow, 10.46% fast
     - 10.35% slow, 10.53% fast
   * - Mutants, chip (all, control)
     - 25 of 30, 15 of 20
     - 25 of 30, 15 of 20
   * - Throughput
     - 212.77
     - 212.77 symbols per 1,000 core cycles

A flat session of the routed layouts at the slow corner, the check-flat-timing setup with a probe
script that was not kept, reported 4.64 ns of setup slack on the worst path from a partition's `slot_tag`
register through the new hold logic (into slot control's mask stage) and 2.25 ns on the worst path into
`slot_go` (from `DROP_TIME`). The chip's worst setup path is in the combiner, with 0.94 ns to spare.

Not run or not met
------------------

- The chip's mutants, 25 of 30 against 26, stay open in ``signoff/pending``.
- No run with ``--release`` was made on these layouts.
- A running branch that marks a tag only in a later on-time slot than the held one is not seen during
  the hold and can still overrun if it holds over 64 samples more than the branches that mark the held
  slot (the specification's section Joining running branches). No run has such a branch.
- The partition testbench's scheduling dependence and the glitch-power estimate stand as in signoff-5.
- The loops' acquisition from the hold phase's starts is exact stimulus only. Acquisition ranges are
  the reference model's (run acquisition-1).
