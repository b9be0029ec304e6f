Vestry-MRC project checks
=========================

The sign-off command times each level on its own, with the partition as a Liberty view at the chip, and it
does not measure several figures that the Vestry-MRC specification sets. Nine project checks cover them.
Each one but the clock-gate and I/O-rail checks reads the current layout of both levels, and the I/O-rail check reads the chip's. Each prints a one-line verdict (PASS or FAIL with its worst
figure) and exits non-zero on a failure. A check that cannot run, because a tool, a file or a session is
missing or crashed, fails as well.

Running the checks
------------------

You run every check with one command from the project root::

    make checks

``make signoff`` runs the same target. Each check can also be run alone by its own target, and every
check writes its reports and logs under ``build/checks/STAGE/``, with a ``summary.txt`` that lists each
figure against its limit, failures first.

.. list-table::
   :header-rows: 1

   * - Target
     - Measures
     - Limit
     - Run time
   * - ``check-flat-timing``
     - Setup and hold WNS and TNS of the chip with its four partitions, modes func and shift, slow and
       fast corners
     - no negative slack
     - about 30 s
   * - ``check-clock-insertion``
     - Insertion from the pad and skew of `core_clk` over every core register of the chip, and of each
       `lane_clkN` over its partition's registers
     - 5.9 ns and 0.7 ns, 3.5 ns and 0.5 ns
     - about 15 s
   * - ``check-lane-skew``
     - Spread of the 26 data-minus-clock values of each lane, latest and earliest
     - 0.6 ns
     - about 15 s
   * - ``check-idle-power``
     - Idle standard-cell power over four-branch load, from the chip testbench's activity on the routed
       netlists
     - 15%
     - about 2.5 min
   * - ``check-chip-floorplan``
     - Partition positions and orientations, channels between the partitions of each row, die size and
       area, pads on each edge, the routed partition's utilization and aspect
     - 60 um channels, 52% within one point, the tables of section Floorplan
     - under 1 s
   * - ``check-xprop``
     - Control outputs of the chip and of a partition known after reset, in four states, on RTL and
       netlists
     - no unknown bit
     - about 30 s
   * - ``check-scan``
     - A pattern shifted through the partition's two chains and the chip's eight chains
     - every bit out after exactly the chain length
     - about 25 s
   * - ``check-clock-gates``
     - Edges that each clock gate passes in the chip testbench's idle and load windows, on the RTL
     - none in idle, every edge at load
     - about 10 s
   * - ``check-io-ir``
     - Static drop on the pad ring's IOVDD and IOVSS rails, and that each rail closes round the die
     - 2.0% of 3.3 V, the chip's share of the 3% drop
     - about 2 s

The limits are those of the Vestry-MRC specification, sections Clocks and clocking, Lane input timing,
Budgets and Floorplan. The partition's utilization and aspect are held on the placement by the
floorplan check of CI, and on the routed partition by ``check-chip-floorplan``.

Layouts under check
-------------------

By default the checks read the placed databases of ``build/mrc_branch`` and ``build/mrc_top``, with wire
parasitics estimated from the placement. Once both levels are routed, you check the final databases
with::

    make checks CHECKS_STAGE=final

The final stage takes each level's parasitics from its sign-off run (``build/signoff/NAME/parasitics/``)
where they exist, and else from the flow's own extraction of the routed database, which serves both
corners. You can name any database, netlist or SPEF through the variables at the top of
``flow/checks.mk``. The netlists are written afresh from the databases, without bond pads, corner cells
and fill, which have no timing or simulation model.

Flat timing
-----------

Each session reads the chip's netlist and the partition's netlist, links them as one design, reads the
chip's constraints of the mode (``mrc_top.sdc`` or ``mrc_top_shift.sdc``), propagates every clock and
reads the chip's parasitics and the partition's four times, once for each instance
(``read_spef -path u_core.u_branchN``). One session runs for each mode and corner.

The chip's constraints leave the crossings between a lane clock and `core_clk` to the partition views.
Flat, these paths are visible again, so the session bounds them as the partition's own constraints do
(5 ns without clock latency, no hold check). Latch paths that borrow time show a slack of 0.

Clock insertion and skew
------------------------

For each clock, the check takes the arrival of the active edge at the clock pin of every edge-triggered
register, less the edge's time at the pad. A register behind the clock inverter counts from the pad's
falling edge. The insertion is the latest late arrival. The skew is the spread of the late arrivals or of
the early arrivals, whichever is larger, so the gap between the early and late derates does not enter it.
SRAM clock pins and the scan lockup latches are not counted.

Per-lane skew
-------------

For each of the 13 inputs of a lane, the check finds the two capture registers that the input's timing
paths end at, and fails if it finds another number. Each of the 26 values is the data's delay from the
pad to D minus the capture edge's delay from the clock pad to CK. The latest values take the late
arrivals of both and the earliest the early ones. The report lists all 26 values of each lane with the
two delays behind each.

Idle power
----------

The chip testbench runs in the simulator on the netlists of both levels with the kit's cell models,
without cell delays, once as ``+test=idle`` and once as ``+test=workload``. Each run goes to its end and
must print ``BENCH PASS``. The idle window is the one that the idle run prints (`idle_start_ns` to
`idle_end_ns`). The load window is 30 to 40 us of the workload run, after every branch has settled, and
you can move it with `CHECKS_LOAD_FROM_NS` and `CHECKS_LOAD_TO_NS`.

Each test then runs a second time up to the end of its window, and the simulator writes the activity of
every net under the chip within the window as SAIF. The second run must print the same lines as the
first up to that point, and its activity must span the window. The power session gives each net's toggle
rate and time high to every pin on the net. It fails when a net of the file is missing from the netlist
or a pin is left without activity, so the timer propagates nothing. The report counts the sequential,
combinational and clock groups, without pads and SRAMs.

The cells switch without delay, so glitches are not simulated and the combinational power does not
include them. A net that stays unknown through a window carries no activity there. These are the unused
outputs of the SRAMs' write ports in both windows, and in the idle window also their read outputs and
the buffers behind them, which no read has set since reset. The report gives the number of such nets.

Activity from the RTL
~~~~~~~~~~~~~~~~~~~~~

With ``make check-idle-power CHECKS_POWER_ACTIVITY=rtl`` the testbench runs on the RTL instead, which
takes about a minute. ``scripts/vcd_to_netlist.py`` renames the dump's signals to the netlist's names,
and only register outputs, ports and the pins of cells that the RTL places (clock gates, the clock
inverter, delay cells, pads) carry simulated activity. Every other net gets the activity that the timer
propagates from these, and the clock pins behind a clock gate get the gate's propagated activity, not its
simulated one. The figure is then an estimate, and the verdict says so.

Chip floorplan
--------------

``scripts/check_chip_floorplan.py`` reads the chip's DEF and the partition's LEF. It checks that each
partition stands in its quadrant with the orientation of section Floorplan (R0, MX, MY, R180), that the
channel between the partitions of each row is at most 60 um and that no two partitions overlap. The die
must be within 2% of the planned 2,715 x 3,938 um in each direction and at most 10,900,000 um2 in area.
The routed partition's cells (fill excluded) and SRAMs must fill 51% to 53% of its core, which the rows
bound, and the core's height over width must lie between 1.4 and 1.6. On each edge the pads must fit the sites, carry the
signal and supply counts of section Die and pads and nothing from another edge, and each lane clock pad
must sit in the middle of its lane's pads. The band between the rows, which holds the top's logic, is
reported but not judged.

Known outputs after reset
-------------------------

``tb/xprop_chip_tb.sv`` drives the chip at its pins: reset for 20 core cycles, a packet on lane 0 that
enables every branch, random samples with one frame tag on each lane, for 48 us. From the release of
reset on, `out_clk`, `out_valid`, `out_data` and `scan_out` must be known at every `core_clk` edge.
``tb/xprop_branch_tb.sv`` does the same at the partition's ports (`ctl_valid`, `ctl_word`, `ctl_start`,
`ctl_overflow`, `slot_ready`, `br_valid`, `br_i`, `br_q`, `br_gain`, `sts_live`, `sts_locked` and both scan
outputs) while it fires slots and sends decisions. Both run on the RTL and on the netlists with the kit's
cell models. The runs see only the paths that their stimulus takes.

Scan shift
----------

``scripts/scan_chains.py`` traces each chain in the netlist from its scan output back to its scan input,
through buffers, lockup latches, pads and the partitions. A chain passes the structure check when it
reaches its scan input, when every scan flop lies on a chain, and, where a clock has a single chain, when
the chain holds every scan flop of that clock. The testbench (``tb/scan_branch_tb.sv`` or
``tb/scan_chip_tb.sv``) then holds `test_mode` and `scan_en` high, runs every clock at 25 MHz in phase,
shifts a random pattern into each chain and requires it at the output after exactly that chain's length.
The capture cycle and the functional paths in shift mode are not simulated.

Clock gates
-----------

``tb/clock_gate_tb.sv`` instantiates the chip testbench and counts the rising edges at the input and the
output of each `clock_gate` wrapper: the top's `u_clock_gate_combine` and `u_clock_gate_format` and the
lane and core gates of the four partitions. The testbench marks its windows, idle (no branch enabled and
the pipeline drained), four branches running, and branch 3 disabled, in its idle and enable runs. No gate
may pass an edge in idle, `out_clk` must keep running there, and every gate of a running unit must pass
every edge. The harness reaches into the design by name, which the sign-off's testbench may not do, so it
runs here on the RTL alone. Gate names in a netlist differ, so it does not run on the netlists.

I/O rails
---------

Sign-off's drop analysis covers `VDD` and `VSS`. ``scripts/check_io_ir.py`` covers the pad ring's 3.3 V
rails, which only the chip has, against the chip's 2% share. It places every I/O cell, filler and corner
of the chip's DEF on the ring and checks that each edge is closed from corner to corner. Each cell is a
resistor along the ring, from the rectangles of its `iovdd` or `iovss` pin that span its whole width on
every metal layer of the kit's I/O LEF, with the sheet resistances of the technology LEF. A cell without
such a rectangle opens the rail. The corner's LEF gives only stubs at its two inner edges, so the corner
is taken as an L through the middle of the stubs' bands with their cross-section. Each supply pad holds
its rail at its centre, and each output pad draws the average current that charges its 10 pF at 58.75 MHz
of rising edges, the most that any register of the chip can give (1.94 mA). Input pads draw nothing in
this model, and the bond pads, bond wires and package are not included.


``make checks-bad`` runs each check on a bad input and fails unless every one of them fails. The inputs are
in ``tests/cases/checks_bad/`` or are made from the good ones at run time.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
   * - Flat timing
     - 9 ns of setup and hold uncertainty on `core_clk`
   * - Clock insertion
     - 20 ns in the `lane_clk1` pad, 3 ns in the clock inverter of `u_branch2`
   * - Per-lane skew
     - 2 ns in the data delay cell of lane 2, bit 5
   * - Idle power
     - The workload's activity in place of the idle activity
   * - Chip floorplan
     - The east partitions moved 40 um east, `u_branch1` in R0, and the partition's rows made a tenth
       longer
   * - Known outputs
     - `rst_n` never asserted (the RTL runs must fail; a netlist can still come out known as its reset
       synchronizers settle)
   * - Scan shift
     - One flop of the partition's core chain bypassed in its netlist
   * - Clock gates
     - The top datapath gate's enable held high
   * - I/O rails
     - The chip's DEF without the north edge's first I/O filler, which leaves a 50 um gap in the ring

Timing exceptions
-----------------

``make exceptions`` lists every timing exception of both levels in both modes with the endpoints it
covers, and writes the listing to ``runs/exceptions.rst``. It reads the routed databases of the last
sign-off run (``build/signoff/NAME/layout/final.odb``) with the slow Liberty, and the chip with the
partition's slow view. Each session holds the exceptions of the mode's constraints back while it reads
them, applies the case analysis, and searches the paths that each exception's own ``-from``,
``-through`` and ``-to`` select. An endpoint is an output port or a pin with a setup, hold, recovery or
removal check of its own. The four sessions take about 25 s together.

The listing gives each exception's SDC line, its endpoints with a few examples, the comment above it as
its reason, and the endpoints that two exceptions share. Every exception comment states the endpoints it
covers, so a count in the listing that differs from its comment shows an exception that has grown or
shrunk. A session fails when an exception matches no endpoint, has no comment, or has an option that the
script does not parse, and ``make exceptions-bad`` runs one case of each from
``tests/cases/exceptions_bad/``, which must all fail.
