Fill 1: the chip's density and the minimum-area markers inside the partitions
=============================================================================

The chip's sign-off DRC had failed on density (no Activ or GatPoly fill, M2.j, and 13 to 18 windows of
800 um per metal under 25%) and on 3,708 minimum-area markers (M2.d 2,965, M3.d 540, M4.d 172,
M5.d 31), every one inside a partition, although the partition's own run had passed on its own GDS.

Cause of the markers
--------------------

The chip's run treats `mrc_branch` as a black box that passed at its own level, and in the layout that
it gives the deck it keeps only the partition's metal that lies within 3 um of the chip's own shapes.
The kit's fill script had put 145,000 of its 152,000 fill cells inside the four partitions, so nearly
every partition wire was kept, without the metal of its vias. A kept 0.20 x 0.52 um patch at
(1699.27, 2569.45) measures 0.104 um2 there; in the real GDS it merges with its via landings into
0.1449 um2, above the 0.144 um2 limit. The same extra-rules deck on one 200 x 200 um window:

.. list-table::
   :header-rows: 1

   * - Layout in the window
     - M2.d
     - M3.d
   * - Partition GDS alone
     - 0
     - 0
   * - Chip GDS with fill
     - 0
     - 0
   * - Chip GDS without fill
     - 0
     - 0
   * - The layout the sign-off run gave its deck
     - 37
     - 6

Fix
---

A fill script of the project's own (``flow/mrc_top/fill.py``, KLayout in batch) now fills the chip
outside the partitions, 4 um clear of them, with Activ and GatPoly tiles 1.5 um off every cell and
Metal1 to Metal5 squares 0.5 um off every wire, and the kit's fill adds only TopMetal1 and TopMetal2.
The partition's GDS step fills Metal1 to Metal5 inside its own outline, because its Metal2 to Metal5
fall to 2 to 16% in the worst window without it. Worst 800 um windows on a test build of the chip,
made by placing the filled partition into the chip's GDS:

.. list-table::
   :header-rows: 1

   * - Layer
     - Before
     - After
   * - Activ
     - 26.8%
     - 30.9%
   * - Metal1
     - 23.1%
     - 32.8%
   * - Metal2
     - 16.2%
     - 29.7%
   * - Metal3
     - 15.8%
     - 31.3%
   * - Metal4
     - 13.3%
     - 33.5%
   * - Metal5
     - 20.9%
     - 34.1%

The kit's density deck found no marker on that test build (83 before). The main and extra decks
found none inside three windows (a partition, the band around the core, a partition's edge).

Not run
-------

The test build was assembled by hand, not by ``make``. The partition's layout changes with its fill, so
its sign-off (drc and lvs at least) must run again, then ``make top-views top-gds`` and the chip's
sign-off DRC. Chip wires reaching the partitions' pins can still draw nearby partition wires into
the sign-off's view of the partition; a rough bound finds up to 33 short pieces on Metal3 and 4 on
Metal4 that could be flagged there. The fill's effect on timing is not extracted.
