Routing 1: the chip from placement to a filled GDS
==================================================

The chip was taken from placement through clock trees, routing, extraction and the GDS with
``make top-views top-synth top-floorplan top-place top-cts top-route top-final top-gds``, on the
working tree of ``6f70cb1`` with the routed partition views of run route-1 (the partition with
`slot_tag`). Timing below is from the flow's report on the extracted final database unless a
line says otherwise.

Core clock
----------

`core_clk` runs as a trunk of `sg13g2_buf_8` cells, about 400 um apart, from the pad up the channel
between `u_branch1` and `u_branch3` to die center and on to the north strip. Each partition's clock
port hangs on the trunk at die center through a buffer of its own in the band. The top's registers
form five subtrees: the south strip, die center, the north strip and the two clock gates, each gate
moved to the middle of its registers. The tree builder builds only these subtrees. After the tree,
`sg13g2_buf_4` cells are added at each subtree's root until its registers' mean arrival at the slow
corner reaches the partitions' registers, which are taken as their port plus the
`max_clock_tree_path` of the partition's view at a 0.05 ns clock slew (1.41 ns slow, 0.62 ns fast).

The first trial read the view's largest table entry (2.08 ns, at a 2.5 ns slew) and set the top's
registers 0.67 ns late. Reading the table at the port's real slew mended that.

.. list-table:: Arrival at the registers, extracted, from the `core_clk` port (ns)
   :header-rows: 1

   * - Group
     - Registers
     - Slow
     - Fast
   * - Partitions (port + view)
     - 4 ports
     - 4.69
     - 1.97
   * - South strip (reset synchronizers)
     - 4
     - 4.94
     - 2.04
   * - Die center, free clock
     - 187
     - 4.73 to 4.77
     - 1.96 to 1.97
   * - Datapath gate
     - 464
     - 4.70 to 4.79
     - 1.95 to 1.99
   * - North strip, free clock
     - 10
     - 4.58 to 4.59
     - 1.91
   * - Formatter gate
     - 46
     - 4.64
     - 1.93

The first 2.14 ns at the slow corner are the board driver of the constraints charging the bond pad
and the pad's input (1.87 pF), so the insertion from the pad is about 2.6 ns. The spread over the
top's registers and the partitions' is 0.36 ns slow and 0.13 ns fast, against the 0.7 ns limit. It
was 0.13 ns at the tree's own estimate: extraction made the south strip's long root chain slower
and the north strip faster than the placement estimate.

Forwarded clock and outputs
---------------------------

The divider and the output registers sit in the north strip on one subtree, and out_clk is traced
through the divider and its pad. Against out_clk's falling edge at the pins, into 10 pF:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup slack
     - Hold slack
     - Outputs change
   * - Slow
     - 1.49
     - 1.61
     - 0.84 ns before to 0.50 ns after the edge
   * - Fast
     - 1.51
     - 2.11
     - 0.34 ns before to 0.48 ns after the edge

Timing
------

.. list-table:: Worst slack after extraction (ns); TNS is 0 in every group
   :header-rows: 1

   * - Clock
     - Setup, slow
     - Hold, fast
   * - core_clk
     - +1.15
     - +0.16
   * - lane_clk0 to 3
     - +0.51 to +0.57
     - +1.62
   * - out_clk
     - +1.49
     - +2.11

The flow's report also shows -0.58 ns on the recovery of the output registers from `rst_n` through
the test-mode reset bypass, a 3 mm path that the flow times with `test_mode` free. Sign-off holds
`test_mode` low in functional mode, where the path does not exist, and gives it 40 ns in shift mode.

The flow's own constraints leave `scan_en` and `test_mode` untimed: with an input delay of 0 against
`core_clk` and the partitions' clock about 3.3 ns later, hold repair had put 2.4 ns of delay cells on
`scan_en`, which then missed setup into the partitions' scan enable.

Routing
-------

Global routing left no overflow (11 gcell edges over the adjusted capacity by 12 tracks, all with
free tracks), and detailed routing reached 0 violations in its fourth pass (109, 18, 10, 0). 522 antenna diodes
sit at the partitions' pins and beside the top gates that the partitions drive, and the router's
antenna check is clean. Signals use Metal2 to TopMetal1 (462 mm). The signal ports were moved from
TopMetal2 to a 10 um square of TopMetal1 at the centre of each bond pad, because sign-off counts a
port above the top signal layer as routing there.

GDS
---

The GDS merges the routed partition's GDS (with its SRAMs), the kit's I/O cells and bond pads, then
takes the kit's seal ring and its metal fill without Activ and GatPoly (11.5 minutes in all, most of
it the fill).

The kit's seal ring script takes its width along y and its height along x. The first GDS passed the
die's width as the width, so the ring lay across the chip at y = 2,645 um, and sign-off's LVS found
34 faults at the pads, 3,532 at the partitions, 9 opens, 2 shorts (VDD, VSS and IOVDD among them)
and 8 device layers outside cells, all on that line. With the two swapped, LVS passes all 23 items.
The die grew from 2,676 x 3,880 um to 2,679 x 3,888 um with the routed partition's abstract, and the
GDS that was signed off still had its ring drawn for the old size, 3 um short of the east edge and
8 um short of the north edge. ``make top-gds`` takes the size from the final DEF.

Sign-off
--------

The whole sign-off ran on this layout with ``-j 8``. Every timing, layout and logic check passed,
with lvs on the GDS with the swapped ring; bench and coverage passed too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, functional, slow / typical / fast (ns)
     - 1.121 / 1.500 / 1.520
   * - Hold slack, functional, slow / typical / fast (ns)
     - 0.474 / 0.282 / 0.154
   * - Setup and hold slack, shift, slow (ns)
     - 8.763 and 0.474
   * - clock_latency_ns, clock_skew_ns, port_skew_ns
     - 2.780, 0.660, 0.133
   * - Power, of which pads (mW)
     - 32.5, 25.8
   * - IR drop
     - 0.15% (1.9 mV) against 2.0%
   * - Router violations, antenna faults
     - 0, 0

Sign-off's `clock_skew_ns` takes late launch against early capture with the 5% derates on about
2.8 ns of tree, so it reads 0.66 ns where the registers' arrivals spread by 0.36 ns.

gatesim failed from three of four start states on an assertion inside the partition's RTL
(branch_dsp.sv:344) at 5 ns, before the chip reset reached the partition's datapath. With the bench
that drives a reset edge just after time 0 it fails from the seed3 start alone: the out_clk divider
starts high, the reset takes it low at once, and the bench's out_clk check counts that as a pulse. mutants stays
open as listed (20 of 30 caught here, the control set passing), and levels follows the partition's
own run, which is open on mutants.

A run of the decks alone on the same GDS gave these DRC results before the main deck ended:

.. list-table::
   :header-rows: 1

   * - Rules
     - Markers
     - Where
   * - M2.d, M3.d, M4.d, M5.d (minimum metal area, extra rules)
     - 2,965, 540, 172, 31
     - all inside the partitions, whose own run passed
   * - AFil.g, GFil.g (global Activ and GatPoly density)
     - 1 each
     - the chip: the fill leaves out Activ and GatPoly
   * - M2.j (global Metal2 density)
     - 1
     - the chip
   * - M1Fil.h to M5Fil.h (800 um windows under 25%)
     - 13 to 18 each
     - windows over the partitions and the band

Not checked
-----------

The main DRC deck had not ended when this record was written. The scan chains were not flushed in
simulation. The spread above rests on the partition's views; it
is not timed flat.
