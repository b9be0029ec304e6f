Route 1: the partition from placement to GDS
=============================================

The partition `mrc_branch` was taken from the placement through clock trees, global and detailed
routing, fill and the merged GDS, with ``make branch-cts branch-grt branch-route branch-final
branch-abstract``, and signed off as a whole. Each stage ran with 4 threads. The final run started
again from synthesis, because the RTL had gained the `slot_tag` output meanwhile, and took about
2 minutes from netlist to views:

.. list-table::
   :header-rows: 1

   * - Target
     - Time (s)
   * - ``branch-synth``
     - 9
   * - ``branch-floorplan``
     - 5
   * - ``branch-place``
     - 15
   * - ``branch-cts``
     - 27
   * - ``branch-grt``
     - 12
   * - ``branch-route``
     - 7
   * - ``branch-final``
     - 20
   * - ``branch-abstract``
     - 16

Clock trees
-----------

Both trees were built in one call with leaves of at most 8 sinks and a skew limit of 0.25 ns. The
SRAM clock pins were taken off their gated clocks before the tree. A first attempt hung each pin on
the nearest leaf that still had room under the fanout limit of 8. With 253 of 263 core leaves full,
those leaves stood 300 to 710 um from the pins, and the even SRAM's read clock came 0.23 ns after
the registers that capture its data:

.. code-block:: text

   slow core_clk u_reader      n= 517 min 1.578 mean 1.615 max 1.755
   slow core_clk u_even_sram.u_macro/B_CLK           1.840

Each pin now gets a buffer of its own, a twin of the nearest leaf whose parent has room, placed at
the pin. Both read clocks then arrive within 0.03 ns of the mean of the reader's registers, and the
write clocks within 0.03 ns of the mean of the write side's registers (routed, slow corner). The matched delay cell and the clock inverter of
lane capture stayed as placed (dont_touch), and each capture clock got a subtree of two leaves.

Hold
----

The first full sign-off failed one hold check at the fast corner, by 6 ps, into a write data pin of
the even SRAM:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.00584 ns (at least 0),
     u_writer.write_data[6]$_DFF_PP0_/Q to u_even_sram.u_macro/A_DIN[6]

The flow repaired hold to a margin of 0.1 ns on one nominal extraction. Routing took the fast-corner
margin down to 0.032 ns, and sign-off's minimum RC took the rest. With ``HOLD_SLACK_MARGIN`` at
0.15 ns the routed fast-corner hold slack in the flow's own report rose to 0.07 to 0.09 ns, and
sign-off met hold by 0.054 ns.

.. list-table::
   :header-rows: 1

   * - Hold margin
     - Fast hold in the flow, routed (ns)
     - Sign-off fast hold (ns)
     - Cells
   * - 0.10
     - +0.032
     - -0.006
     - 26,668
   * - 0.15
     - +0.089
     - +0.054
     - 27,197

Result
------

Global routing ended without overflow after three extra rounds (at most 92% of a gcell's capacity
in the tightest spot). Antenna repair at global route found nothing, and detailed routing cured 34
violations with jumpers and ended with 0 violations. The 55 input ports each got an antenna diode,
because the partition's abstract carries no antenna values for the top. Clock insertion, from the
ports, is the late arrival with the 5% derate, from the routed extraction:

.. list-table::
   :header-rows: 1

   * - Clock and registers
     - Slow (ns)
     - Fast (ns)
   * - `core_clk`, 2,095 registers
     - 1.43 to 1.51 (mean 1.47)
     - 0.62 to 0.66 (mean 0.63)
   * - `core_clk`, SRAM read clocks
     - 1.45, 1.50
     - 0.63, 0.65
   * - `lane_clk`, 547 registers
     - 1.08 to 1.23 (mean 1.10)
     - 0.47 to 0.53
   * - `lane_clk`, SRAM write clocks
     - 1.20
     - 0.52
   * - `lane_clk`, rising-edge capture (behind the delay cell)
     - 1.67
     - 0.72
   * - `lane_clk`, falling-edge capture (from the falling edge)
     - 1.10
     - 0.48

The rising-edge capture clock comes 0.58 ns (slow) and 0.24 ns (fast) after the falling-edge one
inside the partition, against the pad's 0.60 and 0.25 ns of fall minus rise. Each group of 13 capture
registers lies within 2 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Global route
     - Routed
   * - Setup WNS, slow (ns)
     - +0.092
     - +0.778
     - +0.760
   * - Hold WNS, fast (ns)
     - -0.146
     - +0.152
     - +0.089
   * - Standard-cell area (um2)
     - 383,678
     - 395,178
     - 395,178
   * - Utilization
     - 53.2%
     - 54.0%
     - 54.0%

The figures are the flow's own, with one nominal extraction. The sign-off run met setup, hold,
recovery and removal in both modes at all three corners. Its static drop was 0.06% on VDD and 0.05%
on VSS against the partition's 1%, fed over the TopMetal1 pins. The stock final report gives 6.8% for
the same grid, from its own sources and activity, and is not used.

Sign-off
--------

``signoff run signoff/mrc_branch.toml -j 8 --record`` took 21 minutes and ended ``SIGNOFF OPEN``:
27 checks passed, and mutants stays open on its pending row. The first run, with a hold margin of
0.1 ns, had failed on the hold miss above.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   OPEN  mutants      0 of 2 items passed
   SIGNOFF OPEN mrc_branch (not signed off): 27 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Setup slack, func (ns)
     - +0.734
     - +1.444
     - +1.344
   * - Hold slack, func (ns)
     - +0.287
     - +0.143
     - +0.054

In shift mode the worst setup slack is 0, from time borrowed at the lockup latch on `scan_in_lane`,
and hold is as in func. Power on the workload was 25.0 mW. Sign-off's clock latency figure is
1.46 ns and its skew figure 0.55 ns, which counts the matched delay of the rising-edge capture
clock.

Views for the chip
------------------

``make branch-abstract`` writes ``mrc_branch.lef`` and ``mrc_branch_slow.lib``, ``_typ.lib`` and
``_fast.lib`` to ``build/mrc_branch/abstract/`` from the routed database and its extraction, each
corner in a session of its own, with scan_en free and no driving cells. Every input but `test_mode`
has checks against its clock: `rst_n` setup against both clocks, `scan_in_lane` and `scan_in_core`
setup and hold, and `scan_en` both. The fast view's clock-to-output of `br_valid` is 0.91 ns against
2.14 ns in the slow one. The LEF has the supply pins on TopMetal1 and obstructions over Metal1 to
TopMetal1. The views give the clock tree from `core_clk` as 1.30 to 1.38 ns at the slow corner and
0.57 to 0.60 ns at the fast corner for a sharp edge at the port, which is about 1 ns less than the
partition's 2.5 ns in the specification's insertion budget.

Not checked
-----------

The per-lane skew of data minus clock over the 26 capture points has no script yet. The capture
clocks above leave the clock part of it at about 0.02 ns, and every capture register's data pin is
driven straight by its input's delay cell. An earlier tree had hold repair put a buffer behind some
of these cells, so the data part should be checked again after each change of the flow. Metal
density and fill are not judged.
