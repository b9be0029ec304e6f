Sign-off 4: fixed partition outline, whole weights and a hold repair after routing
==================================================================================

Run signoff-3 left four things to close besides the mutants. The partition routed at 54.1% against the
specification's 52%, because its core was sized from the synthesized cells and so moved with every
synthesis. The partition bench's weight_gaps run failed. The partition's fast-corner hold slack was
+0.029 ns on SRAM address pins. And the chip's outline had to follow a new partition outline.

Changes
-------

- RTL, commit ``2cdd280``: the weight unit no longer publishes a weight in the cycle between the updates
  of its real and imaginary parts (design review DR-22). The random-gap weight segment ends the
  partition's control run (``429c35e``), because the sign-off command takes at most 12 bench runs. On the
  old weight unit that run fails at symbol 2,306 with `br_gain` 7,871 where 8,184 is due.
- Outline, ``db9f938``: the partition's core is fixed at 944.64 x 1,417.50 um, from signoff-3's routed
  cells (394,803 um2) and SRAMs (301,300 um2) at 52%. The chip's outline follows from the partition's
  LEF as before.
- Hold repair after routing, ``e26e7cb``: a new flow stage, ``branch-eco``, extracts the routed
  partition, reads its wires at 1.12 and 0.88 of the extracted capacitance for the slow and fast corners
  (the spread that sign-off applies to the kit's nominal rules), repairs hold to a margin of 0.15 ns,
  legalizes only the new and resized cells and routes the touched nets again. The final stage then
  writes the database, DEF, GDS and views from its result.
- Constraints, ``6b9a6ef`` and ``e96b3ac``: comments only in the end. Each exception's comment now
  states every path that it covers (``runs/exceptions.rst``). A trial that started the partition's
  core-to-lane crossing pair at a list of core registers, to drop the `rst_n` paths that it also
  matches, lost the exception at scan replacement and left `scan_en`'s flow-mode paths to the lane chain
  at -3.1 ns at placement, so the pair stays on clocks and its comment names those paths.
- Limits: the specification's limits gained die-area goals for both levels.

Both levels were rebuilt with ``make signoff-build`` at ``e96b3ac`` on 4 threads a stage (27 minutes,
15 of them the chip's fill).

Hold repair
-----------

.. code-block:: text

   eco: before: worst hold slack on 108 SRAM input pins 0.031 ns (both corners)
   [INFO RSZ-0046] Found 78 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 309 hold buffers.
   eco: 353 cells added or resized
   eco: 651 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   eco: after: worst hold slack on 108 SRAM input pins 0.185 ns (both corners)

The stage's own extraction read +0.031 ns before the repair where signoff-3 read +0.029 ns on the same
kind of layout, so it tracks sign-off's parasitics within a few picoseconds. The stage takes under a
minute, and two rebuilds from the same commit gave the same 353 cells and the same slacks.

.. list-table:: Partition hold at the fast corner, sign-off parasitics
   :header-rows: 1

   * - Figure
     - signoff-3
     - signoff-4
   * - Worst hold, whole partition
     - +0.029 ns (SRAM read address)
     - +0.165 ns (a phase-filter scan input)
   * - Worst hold over the 108 timed SRAM inputs
     - +0.029 ns
     - +0.184 ns (write enable of the odd SRAM)
   * - Cells
     - 27,025
     - 27,199

The SRAM figure for signoff-4 comes from the partition's timing report (``flow/mrc_branch/report.tcl``)
run on the routed database with sign-off's fast-corner SPEF, whose whole-design figure equals
sign-off's.

Partition sign-off
------------------

``signoff run signoff/mrc_branch.toml -j 8 --record`` took 27 minutes and ended ``SIGNOFF OPEN`` on
mutants alone. The die-area goal passed.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 86 s
   PASS  slack        39 of 39 items passed, 180 s
   PASS  lvs          10 of 10 items passed, 654 s
   OPEN  mutants      1 of 2 items passed, 917 s
   PASS  drc          3 of 3 items passed, 1630 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN mrc_branch (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt,
   levels, faults, record

.. list-table:: Partition before and after
   :header-rows: 1

   * - Figure
     - signoff-3
     - signoff-4
   * - Die
     - 933.12 x 1,398.60 um (1,305,060 um2)
     - 952.32 x 1,425.06 um (1,357,113 um2), goal 1,331,000 to 1,383,000
   * - Routed utilization
     - 54.1%
     - 52.1%
   * - Setup, slow, func
     - +0.767 ns
     - +0.748 ns (SRAM read data into the reader)
   * - Hold, fast
     - +0.029 ns
     - +0.165 ns
   * - Power, basic run, typical
     - 25.0 mW
     - 24.9 mW
   * - Static IR drop
     - 0.060%
     - 0.064%
   * - Mutants, all and control draws
     - 23 of 30, 14 of 20
     - 23 of 30, 14 of 20 (the same draw and survivors)

Shift-mode setup reads 0 at the lane chain's lockup latch, which borrows, as in the runs before.

Chip sign-off
-------------

``signoff run signoff/mrc_top.toml -j 8 --record`` ran next, with the partition's report above, and took
186 minutes, 11,180 s of it in DRC. It ended ``SIGNOFF FAIL`` on the IR check, with mutants and levels
open:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 161 s
   OPEN  mutants      1 of 2 items passed, 1111 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  lvs          24 of 24 items passed, 1378 s
   PASS  drc          3 of 3 items passed, 11180 s
           note: not counted: 1370 markers inside black boxes, where a bond pad meets its I/O cell
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL mrc_top (not signed off): 27 passed; failed: ir; open: mutants, levels

The IR check could not run:

.. code-block:: text

   error drop/VDD power.sources: ['TopMetal2', 105.0, 3407.0] lies on no wire of VDD
   error drop/VSS power.sources: ['TopMetal2', 105.0, 2138.0] lies on no wire of VSS

The supply source points in ``signoff/mrc_top.toml`` were the bond-pad centres of the 2,677 x 3,888 um
die. The larger partition moved every pad, so two of the points fell beside their pads. They are now the
centres that the routed DEF gives (``93935bf``), and the IR check was run again alone on the same
layout (``--only ir``, below). A check of the source points against the DEF would have caught this
before the run. None exists yet, and the points must be updated by hand when the die changes.

.. code-block:: text

   signoff run signoff/mrc_top.toml --only ir -j 8        (commit 93935bf, same layout)
   pass drop/VDD 0.15233 % (at most 2), 1.83 mV at _07369_ (1352.27, 2056.65)
   pass drop/VSS 0.18375 % (at most 2), 2.21 mV at _08452_ (1341.23, 3511.37)
   PASS  ir           2 of 2 items passed, 169 s

The drop is lower than signoff-3's 0.45%. The reports were not compared to find why, so the figure
stands as measured. The chip's whole run has not yet passed the IR check with these points.

.. list-table:: Chip before and after
   :header-rows: 1

   * - Figure
     - signoff-3
     - signoff-4
   * - Die
     - 2,677 x 3,888 um (10,408,176 um2)
     - 2,715 x 3,941 um (10,699,815 um2), goal at most 10,900,000
   * - Setup, slow, func
     - +1.114 ns
     - +1.067 ns (combiner sum into the normalizer's product)
   * - Hold, fast, func and shift
     - +0.159 ns
     - +0.151 ns (combiner sum into chain 7's lockup latch)
   * - Setup, slow, shift
     - +8.372 ns
     - +8.414 ns
   * - Output link, slow
     - 0.71 ns before to 1.13 ns after the falling edge
     - 0.89 ns before to 1.08 ns after
   * - Output link, fast
     - 0.31 ns before to 1.04 ns after
     - 0.38 ns before to 1.01 ns after
   * - Power, workload, typical
     - 132.3 mW
     - 132.0 mW
   * - Top cells, synthesized and placed
     - 6,662 and 7,951
     - 6,665 and 8,010
   * - Mutants, all and control draws
     - 24 of 30, 15 of 20
     - 24 of 30, 15 of 20

The output link's window is read from the output slacks against the 2.5 ns window: the data changes no
later than 2.5 ns less the setup slack after the falling edge of `out_clk`, and no earlier than 2.5 ns
less the hold slack before it.

Project checks
--------------

``make checks CHECKS_STAGE=final`` ran on the sign-off parasitics of both levels in 3 minutes 46 s, and
all seven checks passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3, slow and fast
     - signoff-4, slow
     - signoff-4, fast
     - Limit
   * - Lane clock skew, 573 registers a lane
     - 0.321 and 0.134 ns
     - 0.292 ns
     - 0.122 ns
     - 0.5 ns
   * - Lane clock insertion
     - 2.143 and 0.890 ns
     - 2.248 ns
     - 0.933 ns
     - 3.5 ns
   * - Core clock insertion, 9,087 registers
     - 3.09 and 1.30 ns
     - 3.086 ns
     - 1.286 ns
     - 5.9 ns
   * - Core clock skew
     - 0.22 and 0.11 ns
     - 0.285 ns
     - 0.127 ns
     - 0.7 ns
   * - Per-lane skew, worst lane, latest and earliest arrivals
     - 0.221 and 0.096 ns
     - 0.297 and 0.256 ns
     - 0.117 and 0.105 ns
     - 0.6 ns
   * - Idle power, estimate from RTL activity
     - 4.2% and 4.4%
     - 4.09%
     - 4.22%
     - 15%
   * - Flat setup and hold, func
     - met
     - +0.748 and +0.447 ns
     - +1.488 and +0.151 ns
     - 0
   * - Partition utilization routed, aspect
     - 54.1%, 1.50
     - 52.10%, 1.501
     -
     - 51% to 53%, 1.4 to 1.6
   * - Channels between the partitions
     - 60.0 um
     - 59.52 um
     -
     - 60 um

The four-state simulations and the scan flush through all ten chains passed as before. The flat shift
setup reads 0 at the lane chains' lockup latches, which borrow. The eighth check, ``check-clock-gates``,
landed with the sixth round of tests after this run, and passed when run alone at ``6720f2b`` (every
gate stops in idle and passes every edge at load, in 16 s).

Tests after the whole runs
--------------------------

Two rounds of tests ran beside the whole runs, each from the specification, with the design and the draw
unchanged (``doc/verification.rst``, section Mutants that survive). The fifth round stated the exact
first transfer after each reset, the edges at which the gated clocks stop and run, the correlator's tie
(the lowest of equal lags wins) and the reader's underflow at the ports, and checked each in the
existing runs. The sixth added a stopped lane at the overrun edge and `ENABLE` low in test mode to the
partition bench, and a correlator tie on branch 2 alone to the chip bench. The sign-off command takes
at most 12 runs a bench, so every check went into an existing run, and the clock-gate checks, which must
reach inside the design, run in a bench of their own beside the partition's (an extra bench of its
sign-off) and as the project's ``check-clock-gates`` for the chip.

.. list-table:: Mutants on the default draw, all and control
   :header-rows: 1

   * - Bench
     - Partition
     - Chip
   * - signoff-4 (``429c35e``)
     - 23 of 30, 14 of 20
     - 24 of 30, 15 of 20
   * - fifth round (``9d98270``)
     - 25 of 30, 17 of 20 (24 and 15 by its own bench)
     - 24 of 30, 15 of 20
   * - sixth round (``e7f3bc3``)
     - 26 of 30, 17 of 20 (26 and 15 by its own bench)
     - 25 of 30, 15 of 20

The chip's figures at ``e7f3bc3`` come from ``signoff run signoff/mrc_top.toml --only
bench,coverage,mutants``. Its five survivors of the default draw change no pin or cannot be reached from
the pins (``signoff/pending``). Mutant 11 was checked over all 2^19 values of its compare, which gives
the same result with the faulty bit, so it is equivalent in fact although the sign-off's proof did not
finish.

Partition sign-off again
------------------------

The partition's whole sign-off ran again at ``93935bf`` on the same layout, with the tests of both
rounds, and its record is run signoff-4b.

``signoff run signoff/mrc_branch.toml -j 8 --record`` took 26 minutes and ended ``SIGNOFF PASS``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 136 s
   PASS  mutants      2 of 2 items passed, 789 s
   PASS  drc          3 of 3 items passed, 1583 s
   SIGNOFF PASS mrc_branch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The timing, power, IR, DRC and LVS figures equal those of signoff-4 above, since the layout is the same.
The chip's level check, run alone after it (``--only levels``), then passed, and the pending row
mrc_top:levels was removed. The chip has not had a whole run since, so its verdict stands at signoff-4's
with the IR check corrected: open on mutants alone.
