Vestry-MRC integration guide
============================

Vestry-MRC is a 2,715 x 3,941 um die in IHP SG13G2 with 114 pads. Four lanes of DDR samples enter on
the west and east edges, the soft-symbol link leaves on the north edge, and the core clock, reset and
test pins sit on the south edge. Inside the pad ring, seal ring and fill, the chip `mrc_top` holds four
instances of the hardened partition `mrc_branch`. This guide gives you what you need to place the die
in a package and on a board, to time and simulate it, and to test it. The pins' function, the lane
word, the configuration packets and the registers are described in the Vestry-MRC interface, and the
derivation of every budget in the Vestry-MRC specification.

Every figure here names the run that made it. The layouts are those of run signoff-7 (commit
e6e305d, whose design sources are those of ada6c36), built from a clean checkout by ``make signoff``
and described in its run record. Both levels were rebuilt. The partition's layout is no longer that
of release 1.0 (commit 1f9f0fa), because its reader changed and now reports the hold limit on
`slot_tag`. The project checks ran on these routed layouts, and their per-lane and per-corner values
below are read from the reports of that checks run.

.. note::

   The chip is **not signed off**. In run signoff-7 the partition ended SIGNOFF PASS. The chip passed
   every check but one and ended OPEN on its mutants, 25 of 30 caught against a bar of 26, because the
   five survivors change no pin. Section Open items gives the figures.

Pinout
------

All signal inputs are `sg13g2_IOPadIn` and all signal outputs `sg13g2_IOPadOut30mA`. Each pad has a
70 x 70 um bond pad outside its I/O cell, with its centre 105 um from the die edge.
The pad ring places a lane's clock pad in the middle of its data and frame pads, and each lane's four
supply pads at the ends of its group. The north edge carries eight supply pads because its ten
outputs switch together into 10 pF.

The tables give the order along each edge. The same list with every bond pad's x and y is written by
``make handoff`` as ``pins/mrc_top_pins.csv``, read from the routed DEF, and the tables below come from
that list for run signoff-7. Within a bus the pads are on an 80 um pitch.

.. list-table:: Pads per edge
   :header-rows: 1

   * - Edge
     - Signals
     - Supplies
     - Sites used
   * - South
     - 20
     - 4 (one each of VDD, VSS, IOVDD, IOVSS)
     - 24 of 25
   * - West
     - 28 (lanes 1 and 0)
     - 8 (two each)
     - 36 of 41
   * - North
     - 10
     - 8 (two each)
     - 18 of 25
   * - East
     - 28 (lanes 3 and 2)
     - 8 (two each)
     - 36 of 41

.. list-table:: South edge, from west to east
   :header-rows: 1

   * - Position
     - Pin
     - Bond pad centre along the edge (um)
   * - 1
     - `scan_in[1]`
     - 379.0
   * - 2
     - `scan_out[1]`
     - 459.0
   * - 3
     - `scan_in[5]`
     - 539.0
   * - 4
     - `scan_out[5]`
     - 619.0
   * - 5
     - `scan_in[0]`
     - 699.0
   * - 6
     - `scan_out[0]`
     - 779.0
   * - 7
     - `scan_in[4]`
     - 859.0
   * - 8
     - `scan_out[4]`
     - 939.0
   * - 9
     - `IOVDD`
     - 1039.0
   * - 10
     - `VSS`
     - 1138.0
   * - 11
     - `test_mode`
     - 1238.0
   * - 12
     - `rst_n`
     - 1318.0
   * - 13
     - `core_clk`
     - 1398.0
   * - 14
     - `scan_en`
     - 1478.0
   * - 15
     - `VDD`
     - 1577.0
   * - 16
     - `IOVSS`
     - 1676.0
   * - 17
     - `scan_in[6]`
     - 1776.0
   * - 18
     - `scan_out[6]`
     - 1856.0
   * - 19
     - `scan_in[2]`
     - 1936.0
   * - 20
     - `scan_out[2]`
     - 2016.0
   * - 21
     - `scan_in[7]`
     - 2096.0
   * - 22
     - `scan_out[7]`
     - 2176.0
   * - 23
     - `scan_in[3]`
     - 2256.0
   * - 24
     - `scan_out[3]`
     - 2336.0

.. list-table:: West edge, from south to north
   :header-rows: 1

   * - Position
     - Pin
     - Bond pad centre along the edge (um)
   * - 1
     - `IOVDD`
     - 381.0
   * - 2
     - `VSS`
     - 481.0
   * - 3
     - `lane_frame1`
     - 582.0
   * - 4 to 9
     - `lane_data1[11]` to `lane_data1[6]`
     - 662.0 to 1062.0
   * - 10
     - `lane_clk1`
     - 1142.0
   * - 11 to 16
     - `lane_data1[5]` to `lane_data1[0]`
     - 1222.0 to 1622.0
   * - 17
     - `VDD`
     - 1762.0
   * - 18
     - `IOVSS`
     - 1902.0
   * - 19
     - `IOVDD`
     - 2041.0
   * - 20
     - `VSS`
     - 2181.0
   * - 21 to 26
     - `lane_data0[0]` to `lane_data0[5]`
     - 2321.0 to 2721.0
   * - 27
     - `lane_clk0`
     - 2801.0
   * - 28 to 33
     - `lane_data0[6]` to `lane_data0[11]`
     - 2881.0 to 3281.0
   * - 34
     - `lane_frame0`
     - 3361.0
   * - 35
     - `VDD`
     - 3461.0
   * - 36
     - `IOVSS`
     - 3561.0

.. list-table:: North edge, from west to east
   :header-rows: 1

   * - Position
     - Pin
     - Bond pad centre along the edge (um)
   * - 1
     - `VDD`
     - 432.0
   * - 2
     - `VSS`
     - 583.0
   * - 3
     - `IOVDD`
     - 735.0
   * - 4
     - `IOVSS`
     - 886.0
   * - 5 to 8
     - `out_data[7]` to `out_data[4]`
     - 1038.0 to 1278.0
   * - 9
     - `out_clk`
     - 1358.0
   * - 10
     - `out_valid`
     - 1438.0
   * - 11 to 14
     - `out_data[3]` to `out_data[0]`
     - 1518.0 to 1758.0
   * - 15
     - `IOVSS`
     - 1893.0
   * - 16
     - `IOVDD`
     - 2029.0
   * - 17
     - `VSS`
     - 2164.0
   * - 18
     - `VDD`
     - 2300.0

.. list-table:: East edge, from south to north
   :header-rows: 1

   * - Position
     - Pin
     - Bond pad centre along the edge (um)
   * - 1
     - `IOVDD`
     - 381.0
   * - 2
     - `VSS`
     - 481.0
   * - 3
     - `lane_frame3`
     - 582.0
   * - 4 to 9
     - `lane_data3[11]` to `lane_data3[6]`
     - 662.0 to 1062.0
   * - 10
     - `lane_clk3`
     - 1142.0
   * - 11 to 16
     - `lane_data3[5]` to `lane_data3[0]`
     - 1222.0 to 1622.0
   * - 17
     - `VDD`
     - 1762.0
   * - 18
     - `IOVSS`
     - 1902.0
   * - 19
     - `IOVDD`
     - 2041.0
   * - 20
     - `VSS`
     - 2181.0
   * - 21 to 26
     - `lane_data2[0]` to `lane_data2[5]`
     - 2321.0 to 2721.0
   * - 27
     - `lane_clk2`
     - 2801.0
   * - 28 to 33
     - `lane_data2[6]` to `lane_data2[11]`
     - 2881.0 to 3281.0
   * - 34
     - `lane_frame2`
     - 3361.0
   * - 35
     - `VDD`
     - 3461.0
   * - 36
     - `IOVSS`
     - 3561.0

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Relation
   * - `core_clk`
     - south, position 13
     - 117.5 MHz (8.51 ns)
     - Asynchronous to every lane clock
   * - `lane_clk0` to `lane_clk3`
     - in the middle of each lane's pads
     - 50 MHz at most
     - No phase relation to `core_clk` or to each other. All four must have the same average rate,
       from one sample clock in the front end, because every slot takes one sample from each running
       branch
   * - `out_clk`
     - north, position 9
     - 58.75 MHz
     - `core_clk` divided by two on the chip, stops low while `rst_n` is low

Each lane clock feeds only its own partition. Every crossing between a lane clock and `core_clk` is
inside a partition, through Gray-coded pointers and two-stage synchronizers, so the board needs no
phase relation between them. In shift mode every clock pin runs at 25 MHz, all in phase.

The clock trees were measured from the pads on the layouts of run signoff-7 (check-clock-insertion):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Limit
   * - `core_clk` insertion, pad to every core register
     - 3.081 ns
     - 1.272 ns
     - 5.9 ns
   * - `core_clk` skew, top and partitions together (9,108 registers)
     - 0.246 ns
     - 0.096 ns
     - 0.7 ns
   * - Lane clock insertion, worst lane
     - 2.225 ns
     - 0.952 ns
     - 3.5 ns
   * - Lane clock skew, 573 registers a lane, worst lane
     - 0.299 ns
     - 0.120 ns
     - 0.5 ns

Lane inputs
-----------

Each lane word is sent as DDR on its forwarded clock: the rising-edge half of the word on the rising
edge and the falling-edge half on the next falling edge, with the frame pin sampled on both edges.
Data and frame must be stable at the chip's pins from 2.5 ns before to 2.5 ns after every edge of the
lane's clock. The window is given at the pins and assumes no board skew beyond it, so the front end's own output
skew and any length mismatch between a lane's clock trace and its 13 data and frame traces must fit
inside it. The sign-off constraints model each board driver as an `sg13g2_buf_4` and time
the window from both edges.

Inside the chip the 26 capture points of a lane (13 inputs on two edges) are matched to each other.
The per-lane skew is the spread of the 26 data-minus-clock values, each the data's delay from its pad
to the capture register less the capture edge's delay from the clock pad. It is computed once with
the latest arrivals and once with the earliest. The limit is 0.6 ns at both corners.

.. list-table:: Per-lane skew, spread of the 26 values (run signoff-7, check-lane-skew)
   :header-rows: 1

   * - Lane
     - Slow, latest
     - Slow, earliest
     - Fast, latest
     - Fast, earliest
   * - 0
     - 0.286 ns
     - 0.243 ns
     - 0.103 ns
     - 0.081 ns
   * - 1
     - 0.251 ns
     - 0.237 ns
     - 0.095 ns
     - 0.089 ns
   * - 2
     - 0.235 ns
     - 0.218 ns
     - 0.089 ns
     - 0.083 ns
   * - 3
     - 0.248 ns
     - 0.228 ns
     - 0.092 ns
     - 0.085 ns

In the flat timing of the same layouts (check-flat-timing), the worst lane input setup slack against
the window is 1.46 ns at the slow corner and 1.78 ns at the fast corner, both on `lane_frame0`. The
lane clocks' worst hold endpoints lie inside the partitions, on the scan data input of the writer's
Gray-coded count at both corners (0.48 ns slow, 0.17 ns fast), so the hold margin of the inputs at the
pins was not reported on its own.

The front end must also keep the rules of the Vestry-MRC specification, section Rules the front end
must follow: the same average rate on every lane, frame tags more than 2,048 samples apart, and a
differential delay below about 880 samples.

Output link
-----------

`out_data[7:0]` and `out_valid` change within 2.5 ns of the falling edge of `out_clk` at the pins, into
10 pF, so you sample them on the rising edge of `out_clk`. Each symbol is two bytes, soft I then soft
Q (the Vestry-MRC interface, section Output link).

.. list-table:: Output timing at the pins into 10 pF (run signoff-7, the chip's sign-off timing)
   :header-rows: 1

   * - Corner
     - Outputs change, against the falling edge of `out_clk`
     - Setup slack
     - Hold slack
   * - Slow
     - 0.68 ns before to 1.16 ns after
     - +1.343 ns
     - +1.822 ns
   * - Fast
     - 0.30 ns before to 1.05 ns after
     - +1.455 ns
     - +2.199 ns

The 10 pF board load lies above the output pad's capacitance limit of 2.6 pF in the kit's Liberty,
but inside its delay tables, which reach 30 pF. The sign-off records this as an accepted exception.

Reset
-----

`rst_n` is the only reset pin. It is asserted asynchronously and reaches every register of the chip at
once. Each clock domain then leaves reset on its own clock, through its own two-stage synchronizer:

.. list-table::
   :header-rows: 1

   * - Domain
     - Released by
     - After the release
   * - Top core logic
     - Two `core_clk` edges
     - Every branch is disabled and no slot fires until a packet enables branches
   * - Output link
     - Two `core_clk` edges
     - `out_clk` starts, `out_valid` low
   * - Lane domain of each partition
     - Two edges of that lane's clock
     - The first whole lane word after the release is accepted. A lane whose clock is not running
       stays in reset until it runs. An enabled branch whose lane clock does not run is waited for at
       each frame tag of the running branches, up to the 960-sample limit. Only a branch that slot
       control dropped is not waited for.
   * - Core domain of each partition
     - Two `core_clk` edges
     - The branch is disabled and waits for `ENABLE`

You therefore start `core_clk` and the lane clocks, hold `rst_n` low, and release it. No order between
the lanes is needed. The testbenches hold `rst_n` low for 4 `core_clk` cycles at power-on and for 30
cycles when they reset the chip in mid-traffic. No shorter pulse was simulated. `rst_n` has no timing
relation to any clock at the board, and its wire inside the chip is bounded to one core period.

A single branch is restarted by its `LANE_RESET` or `CORE_RESET` bit, by clearing `ENABLE`, or by slot
control when it drops the branch. Each gives the same restart of the whole branch (the Vestry-MRC
interface, section Resets). In test mode no source restarts a branch.

Configuration
-------------

The chip is configured in-band, by packets of control words on lane 0. There is no separate
configuration port. After `rst_n` every branch is disabled, so your first packet must set `ENABLE` in
`BR_CTRL` of the branches that you use. The packet format, the handling of malformed and cut packets,
and every register are given in the Vestry-MRC interface, sections Lane word, Configuration packets
and Registers.

Scan
----

Eight chains run through the chip. Chains 0 to 3 are the lane chains of the four partitions. Chains 4
to 7 each start with a segment of top core registers, pass a lockup latch and continue through the
core chain of one partition. Lengths are counted in shift cycles, which equal the scan flops of the
chain, because no lockup latch holds a bit of its own.

.. list-table:: Scan chains (run signoff-7, check-scan)
   :header-rows: 1

   * - Chain
     - Pins
     - Clock
     - Length
     - Lockup latch
   * - 0 to 3
     - `scan_in[n]`, `scan_out[n]`
     - `lane_clk0` to `lane_clk3`
     - 573 each
     - one at the chain's input, inside the partition
   * - 4
     - `scan_in[4]`, `scan_out[4]`
     - `core_clk`
     - 2,319 (224 top and 2,095 of `u_branch0`)
     - one at the join
   * - 5
     - `scan_in[5]`, `scan_out[5]`
     - `core_clk`
     - 2,318 (223 top and 2,095 of `u_branch1`)
     - one at the join
   * - 6
     - `scan_in[6]`, `scan_out[6]`
     - `core_clk`
     - 2,236 (141 top and 2,095 of `u_branch2`)
     - one at the join
   * - 7
     - `scan_in[7]`, `scan_out[7]`
     - `core_clk`
     - 2,235 (140 top and 2,095 of `u_branch3`)
     - one at the join

Each lockup latch is a `sg13g2_dllrq_1`, open while its clock is low. At the join of chains 4 to 7 it
gives the partition's first register half a cycle of hold margin against the skew between the top's
delayed subtrees and the partition's tree. At the input of a lane chain it lets the tester change
`scan_in` late in the cycle, because the lane chain starts with the falling-edge capture registers.

`test_mode` and `scan_en` change only while every clock is stopped. To shift, you stop the clocks,
raise `test_mode`, then raise `scan_en`, and run every clock pin at 25 MHz in phase. `test_mode` goes
up first and down last because the sign-off timed only the two modes func (both low) and shift (both
high), and `scan_en` alone would force every clock gate open in functional logic. `scan_in` may
change from 5 to 20 ns after a rising edge, and `scan_out` changes within 20 ns after it. To return
to functional operation you stop the clocks, lower `scan_en`, lower `test_mode`, and then reset the
chip with `rst_n`, because the registers hold scan data. Keep `rst_n` high while in test mode: there it
bypasses every reset synchronizer and clears every register at once. `scan_en` also enables every
clock gate.

Power
-----

.. list-table::
   :header-rows: 1

   * - Rail
     - Pads
     - Supply
   * - `VDD`, `VSS`
     - 7 each (1 south, 2 west, 2 north, 2 east)
     - Core, 1.2 V nominal, timed from 1.08 to 1.32 V
   * - `IOVDD`, `IOVSS`
     - 7 each, beside the core pads
     - I/O ring, 3.3 V nominal, timed from 3.0 to 3.6 V

Each partition is supplied through its TopMetal1 straps from the top's TopMetal2 grid and core ring.

.. list-table:: Power and static IR drop (run signoff-7, the sign-off's power and IR checks, check-io-ir)
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Chip power, workload run, typical corner
     - 132.62 mW: 100.07 mW in the four partitions, 25.78 mW in the pads, 6.77 mW in the top's own
       cells
     -
   * - Partition power, the basic run's full-rate traffic, typical corner
     - 25.02 mW
     -
   * - Chip static IR drop from the seven supply pads of each rail
     - 0.4515% on `VDD` (5.42 mV), 0.359% on `VSS` (4.31 mV)
     - 2%
   * - Partition static IR drop from its pins
     - 0.068% on `VDD` (0.811 mV), 0.054% on `VSS` (0.650 mV)
     - 1%
   * - I/O rails' static drop along the pad ring, from the seven supply pads of each rail
     - 0.019% on `IOVDD` (0.618 mV), 0.020% on `IOVSS` (0.659 mV)
     - 2%

The IR check places the sources on the supply bond pads and takes each instance's power from the
power check's workload run, with each partition at the power of its own run. The worst `VDD` drop lies
at `u_branch1`. The I/O rails' figures come from the project's check ``check-io-ir``. It models the
ring's rails from the kit's I/O LEF, with every output pad
drawing 1.94 mA, the average current into 10 pF at 58.75 MHz of rising edges. It leaves out the
input pads' own supply current, the bond wires and the package.

Idle power
~~~~~~~~~~

Idle is the chip with every lane clock running, every branch disabled and no samples. Its
standard-cell power, pads and SRAMs left out, must stay below 15% of the same power with four branches
tracking. The figures come from the chip testbench's idle and workload runs, simulated on the routed
netlists of both levels, with every net's activity in each window taken from that simulation.

.. list-table:: Idle power against four-branch load, standard cells (run signoff-7, check-idle-power)
   :header-rows: 1

   * - Corner
     - Idle
     - Four-branch load
     - Ratio
     - Limit
   * - Slow
     - 7.210 mW
     - 70.208 mW
     - 10.3%
     - 15%
   * - Fast
     - 11.003 mW
     - 105.579 mW
     - 10.4%
     - 15%

The load window is 30 to 40 us of the workload run, and the idle window is the one that the idle run
prints. The simulation has no cell delays, so glitches are not counted. An estimate on release 1.0's
layouts, with activity from simulations with back-annotated delays and a 1 us load window, gave 7.80%
at the slow corner and 7.89% at the fast one. Glitches add about 31% to the load and nothing
measurable in idle, so the figures above are the higher ones (``doc/verification.rst``, section
Simulation with back-annotated delays). In the idle window the SRAMs' read outputs, which no read has set since reset,
stay unknown and carry no activity.

The earlier figures of 4.1% and 4.2% (run signoff-4) were estimates from RTL activity, in which the timer
propagated activity from the registers through the logic. That estimate put the load at 177.9 mW at the
slow corner, 2.5 times the simulated 69.8 mW, and the idle power within 2% of the simulated one.
``make check-idle-power CHECKS_POWER_ACTIVITY=rtl`` still gives it.

Hand-off views
--------------

The views are built from the routed layouts that the sign-off command checked, with one command from
the project root, after ``make signoff``::

    make handoff

It takes about 30 seconds and writes ``build/handoff/``. Nothing in it is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Stage that wrote it
   * - ``gds/mrc_top.gds``
     - The chip with seal ring and fill, the file that DRC and LVS passed
     - top-gds
   * - ``gds/mrc_branch.gds``
     - The partition with its own fill and the SRAM layouts
     - branch-gds
   * - ``lef/mrc_branch.lef``
     - The partition's abstract
     - branch-abstract
   * - ``lib/mrc_branch_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - The partition's timing views from the routed database and its extracted parasitics, as the chip's
       sign-off read them
     - branch-abstract
   * - ``verilog/mrc_top.v``, ``verilog/mrc_branch.v``
     - Scan-inserted netlists for simulation
     - hand-off, from the routed databases
   * - ``verilog/mrc_top.pg.v``, ``verilog/mrc_branch.pg.v``
     - The same netlists with power pins
     - hand-off, from the routed databases
   * - ``spef/LEVEL_CORNER.spef``
     - Parasitics of both levels at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
     - sign-off's extraction
   * - ``sdc/mrc_top_func.sdc``, ``sdc/mrc_top_shift.sdc``
     - The chip's constraints for each mode
     - hand-off, resolved
   * - ``sdc/mrc_branch_MODE_CORNER.sdc``
     - The partition's constraints for each mode and corner
     - hand-off, resolved
   * - ``pins/mrc_top_pins.csv``
     - Every pad in order with its bond pad centre
     - hand-off, from the routed DEF
   * - ``MANIFEST.txt``
     - Every file with its stage, commit and sha256
     - hand-off

The partition's Liberty views were written from the router's own extraction of the routed
partition, not from the sign-off command's SPEF, which is handed off beside them. The chip's sign-off
timed the chip against these same views.

The netlists leave out the cells that have no function: fill and decap cells, pad fillers, corners
and bond pads, which the GDS holds. Antenna diodes stay. The simulation netlists run with the kit's
cell, SRAM and I/O models, and the partition's netlist is compiled beside the chip's.

The constraint files are written by the timer from the project's constraints with the mode already
chosen, so you need neither the mode variable that they read nor the sign-off command's helper. The
partition's core-side budgets are set against the mean clock arrival of its registers, which the timer
takes from the routed trees and the sign-off parasitics of the corner. The resolved file names one
register near that mean as the reference pin, and that register can differ from the one that the
sign-off command chose, by a register of nearly the same arrival. The chip's constraints leave
`core_clk` ideal, as the project's file does. Propagate it when you time the routed chip.

Before it writes the manifest, the target checks every input and stops on the first problem:

- A missing database, DEF, GDS, view, SPEF or sign-off record.
- A GDS, DEF or partition view whose sha256 differs from the one that the sign-off command recorded for
  the file it read.
- A routed database whose DEF differs from the DEF that sign-off read.
- A partition view that has no `core_clk` tree delay, so was written before the clock tree.
- A netlist with power pins that differs from the one without them in any instance, master or
  signal connection, or that leaves a supply pin of the LEFs open or on the wrong net
  (``scripts/check_pg_netlist.py``).
- Sources (RTL, constraints, testbenches, design descriptions) that differ from those that the sign-off
  command recorded. ``HANDOFF_ALLOW_CHANGED_SOURCES=1`` accepts them, and the manifest then lists every
  changed file.

The manifest's commit is, for the layout views, the newest commit that holds the sources that the
sign-off command read, and for the files that the hand-off writes, the commit that wrote them. Every
input path can be set on the command line (``HANDOFF_BRANCH_BUILD``, ``HANDOFF_TOP_BUILD``,
``HANDOFF_SIGNOFF``, the two databases, ``HANDOFF_OUT``). ``make handoff-bad`` runs the target on bad
inputs (missing parasitics, a view without the tree, the wrong database, an edited view, the
partition's DEF as the chip's, and netlists with power pins with a swapped or open supply pin or a
signal pin moved onto VDD) and fails unless each of them stops it.

On the layouts of signoff-7 the target wrote 25 views and the manifest in about 10 seconds without
``HANDOFF_ALLOW_CHANGED_SOURCES``, because the sources matched those that the sign-off command had
recorded. It read the partition's run and the chip's second whole run (``HANDOFF_SIGNOFF`` naming a
folder with those two), so the manifest gives the partition's sign-off as PASS and the chip's as OPEN.
The timed simulation's scan shift ran through every chain with the lengths above on the hand-off's
netlists.

What was checked
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - Sign-off of the partition
     - SIGNOFF PASS, every check passed, DRC and LVS included
     - signoff-7
   * - Sign-off of the chip
     - SIGNOFF OPEN on mutants alone, every other check passed, DRC with the kit's extra rules, IR drop
       and the level check included
     - signoff-7, run again on the same layouts after its record was renewed
   * - Timing, modes func and shift, three corners, extracted
     - met at both levels. Chip setup +1.054 ns slow, hold +0.128 ns fast. Partition setup +0.791 ns
       slow, hold +0.165 ns fast, and +0.190 ns over its 108 timed SRAM inputs after the hold repair
       that follows routing (349 buffers added). Setup in mode shift reads 0 at the lane chain's
       lockup latch, which borrows
     - signoff-7 (the SRAM input figure from the hold repair's own extraction of the routed partition)
   * - DRC of the filled chip
     - no counted marker on any deck of the kit, density and extra rules included
     - signoff-7
   * - LVS of the chip
     - 221,542 instances, 8,035 nets and 90 ports compared, no fault
     - signoff-7
   * - Project checks: flat timing, clock insertion, per-lane skew, idle power, floorplan, known
       outputs after reset, scan shift, clock gates, I/O rails' drop
     - all nine passed. The floorplan check found the routed partition at 52.2% utilization of its
       944.64 x 1,417.50 um core (aspect 1.50) in a 952.32 x 1,425.06 um die
     - signoff-7
   * - Gate-level simulation
     - every sign-off testbench run passes on the synthesized and on the routed netlists of both
       levels, without cell delays, from three random initial states and from all ones
     - signoff-7
   * - Simulation with back-annotated delays
     - all twelve testbench runs and the scan shift through the eight chains pass on the routed
       netlists of the chip and its partitions with SDF at the slow corner (maximum delays) and at the
       fast corner (minimum delays), the chip's wires into the partitions' pins included; timing checks
       fire only while `rst_n` is low at the start, on the first stages of synchronizers, on reset
       synchronizers at their own reset's edges, on registers that their reset holds, and in the scan
       shift on scan flops' D pins, which `scan_en` deselects. The two restart trials of the
       chip_reset run print their gaps without a verdict there, because the first stored sample is
       known only without delays
     - ``make timing-sim`` on the layouts of signoff-7 (commit ``027b1f7``)
   * - Netlists with power pins
     - each equals its netlist without power pins instance by instance and pin by pin, and every
       supply pin that the LEFs give each master is on VDD or VSS (IOVDD or IOVSS in the pad ring):
       27,308 instances and 54,618 supply pins in the partition, 8,186 and 16,600 in the chip
     - ``make handoff`` on the layouts of signoff-7

The following were not checked:

- A sign-off run with ``--release`` on these layouts. Release 1.0's layouts passed it at the partition
  and failed it on the chip's mutants alone.
- Timing of the scan capture cycle. Only modes func and shift are constrained, and the capture cycle is
  not simulated. No ATPG patterns or fault coverage exist.
- Simulation with back-annotated delays of the scan capture cycle, and the exact first sample of a
  restart with delays.
- Simulation of the netlists with power pins. The hand-off compares them with the netlists without
  power pins, which the sign-off's gate-level runs simulate, but does not simulate them.
- Electromigration, ESD and the package. The I/O rails' drop is known only along the ring, from the
  project's model (section Power).
- The 1,370 Pad.fR markers of the chip's DRC where the kit's bond pad meets its I/O cell, which the
  sign-off command notes and does not count.
- Glitch power as a check: the idle-power figures come from a simulation without cell delays, and the
  estimate with delays, from a 1 us load window, was run once outside the make targets.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - Mutants of the partition
     - Closed. 27 of 30 and 15 of 20 caught by the partition's own bench in signoff-7, against bars
       of 26 of 30 and 14 of 20.
   * - Mutants of the chip
     - Open. 25 of 30 and 15 of 20 caught in signoff-7, the same as in release 1.0 and after the sixth
       round of chip tests. The five survivors change no pin in any sequence that the documents allow. A seventh
       round found every pin of the twelve runs unchanged under four of them, and proves that two
       change no output of their units.

The sign-off pending list holds the chip's mutant item with its figures.
