Continuous integration
======================

Every landing runs ``make ci``, which checks the RTL and its testbench with the sign-off command,
builds the branch partition from a clean folder through global placement, and holds the placed
partition to its constraints, its floorplan and scan targets, and the RTL. The chip is synthesized on
an abstract of that placement, and its constraints are judged on the netlist. The flow and its checks
take under three minutes. The function sign-off runs beside them, and its mutant runs take longest.
Every tool is pinned to 4 threads.

The CI machine runs ``.ci/run``, which calls ``scripts/install_deps.sh`` and then ``make ci``. The
first script checks that every tool that CI uses is on the path, installs Yosys, Verilator and NumPy
where they are missing, and fails if anything else is missing. ``PDK_ROOT`` and ``FLOW_HOME`` must be set.

Steps
-----

``scripts/ci.sh`` runs each step as a make target, prints its progress and a few lines of its
result, and fails when any step fails. A step that times out, crashes or can't run because an earlier
step failed counts as failed. The log of each step is in ``build/ci/logs/``, and all built files are
under ``build/ci/``, so a CI run in your own checkout leaves ``build/mrc_branch`` and
``build/mrc_top`` alone. The function sign-off runs in the background beside the flow.

.. list-table::
   :header-rows: 1

   * - Step
     - Make target
     - Passes when
   * - signoff-branch
     - ``ci-signoff-branch``
     - ``signoff run signoff/mrc_branch.toml --only lock,design,bench,mutants`` exits 0
   * - signoff-top
     - ``ci-signoff-top``
     - ``signoff run signoff/mrc_top.toml --only lock,design,bench`` exits 0
   * - branch-flow
     - ``ci-branch-flow``
     - synthesis, floorplan (ports, SRAMs, scan flops, power grid) and global placement with the
       chains stitched all finish; the placed DEF and netlist are written
   * - flow-check
     - ``ci-flow-check``
     - the placed database passes ``flow/scripts/check_flow.tcl`` in the flow, func and shift modes
   * - flow-check-bad
     - ``ci-flow-check-bad``
     - that check fails on each bad input
   * - equiv
     - ``ci-equiv``
     - the equivalence checker proves the placed netlist equal to the RTL (exit 0 only)
   * - early-branch
     - ``ci-early-branch``
     - ``signoff run --early`` passes on the placed DEF of the partition
   * - branch-legalize
     - ``ci-branch-legalize``
     - the flow's repair and detailed placement finish on the placed database
   * - floorplan
     - ``ci-floorplan``
     - the legalized DEF and the flow's settings pass ``scripts/check_floorplan.py``
   * - floorplan-bad
     - ``ci-floorplan-bad``
     - that check fails on each bad input with the expected message
   * - top-synth
     - ``ci-top-synth``
     - the partition's abstract is written from its placement and the chip is synthesized on it
   * - early-top
     - ``ci-early-top``
     - ``signoff run --early`` passes on the chip's synthesized netlist
   * - proofs
     - ``proofs``
     - the project's two proofs that survivors 0 and 11 of the chip's default mutant draw change no
       output pass (``flow/proofs.mk``, section Seventh round of ``doc/verification.rst``)
   * - proofs-bad
     - ``proofs-bad``
     - the same proofs, run on changes that do alter the outputs, end with a counterexample or an
       unproven cell

The sign-off runs exit 0 for SIGNOFF PARTIAL and SIGNOFF OPEN. Misses that are known and accepted for
now stand in ``signoff/pending`` and ``tb/pending``, and an early run takes only rows that start with
``early/``.

Database check
--------------

``check_flow.tcl`` reads the partition's constraints on the placed database, once in each mode, and
fails on:

- any warning while the constraints are read, such as a pin or port that is not found or an
  exception that matches nothing,
- anything that the timer's setup check reports, such as unconstrained endpoints or unclocked
  registers,
- a macro that is not fixed, lies outside the core, overlaps another, is rotated by 90 degrees, or has
  an edge off the manufacturing grid,
- a supply pin of any instance that is not on VDD or VSS, and a break in the VDD or VSS grid.

The grid is checked with the macros and without the standard cells, because they are not legalized
after global placement.

Floorplan and scan check
------------------------

``check_floorplan.py`` reads the DEF, the kit's LEF, the flow's settings and the routing layers of
``signoff/mrc_branch.limits.toml``. It holds the partition to these targets of the specification's
floorplan and scan sections:

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Tolerance
   * - Utilization of the core by cells and SRAMs
     - 52%, and ``PARTITION_UTILIZATION`` 0.52
     - 2 points
   * - Core height over width
     - 1.5, and the same for the core that ``PARTITION_CORE_SIZE`` fixes
     - 0.1
   * - SRAMs
     - north one in R0 with its pins facing south, south one in MX with its pins facing north, both
       against the west edge and their own edge
     - 0.5 um
   * - Keep-outs
     - a placement blockage of ``SRAM_HALO`` on each open side of each SRAM, and no standard cell in it
     - 0.5 um
   * - Ports
     - the 14 lane ports on the west edge, every other signal port within 230 um of the south-east corner
     -
   * - Scan
     - chain lane from ``scan_in_lane`` to ``scan_out_lane`` and chain core from ``scan_in_core`` to
       ``scan_out_core``, each flop on exactly one chain and on its own clock, the lockup latch and the
       falling-edge flops at the head, no chain ending on a synchronizer's first stage
     -
   * - Layers
     - ``MAX_ROUTING_LAYER`` Metal5, ports no higher, supply pins on TopMetal1, no grid above it
     -

The utilization tolerance allows for the clock trees and hold buffers that routing adds: the core is
fixed so that the routed cells and SRAMs fill 52% of it, and the placed figure lies about one point
lower (51.1% on the rebuild at db9f938). The aspect is that of the fixed core. The 0.5 um tolerance covers the SRAMs, which sit
0.08 um east of the core's edge.

The check reads the DEF after detailed placement, because global placement leaves cells that timing
repair adds at the SRAM pins inside the halos until legalization moves them out.

Bad inputs
----------

``tests/cases/floorplan_bad/`` holds the inputs that each check must fail on. The floorplan cases are
listed in ``cases.tsv`` with the message that the failure must print. ``run_cases.py`` makes each bad
DEF from the good one at test time (a lane port moved to the north edge, a corner port moved west,
the north SRAM mirrored, a cell put in a halo, a scan input cut, a rising-edge flop clocked on the
falling edge, supply pins moved to TopMetal2), or adds a settings file that overrides the good one.
The database cases are a constraint on a pin that does not exist, constraints without the lane clock,
and databases that ``damage_db.tcl`` writes with an SRAM off the grid, both SRAMs overlapping and a
supply pin cut.

Running a step by hand
----------------------

Run ``make ci`` for the whole run, or any target of the table on its own. The targets after
``ci-branch-flow`` read its results, and the floorplan targets read those of ``ci-branch-legalize``:

.. code-block:: sh

   make ci-branch-flow
   make ci-flow-check ci-equiv
   make ci-branch-legalize ci-floorplan ci-floorplan-bad

To check another layout, run the floorplan check directly, for example on the full flow's placement:

.. code-block:: sh

   python3 scripts/check_floorplan.py --def build/mrc_branch/3_place.def \
     --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
           $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
           $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
     --config flow/mrc_branch/config.mk --limits signoff/mrc_branch.limits.toml

Set ``CI_BUILD`` to build elsewhere. The equivalence checker's settings are in ``tools/`` (see
``tools/README.rst``), and its report is in ``build/ci/equiv/``.
