Vestry-MRC design review
========================

The plan in the Vestry-MRC specification was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it, recomputed its budgets and reported each
fault with the case that shows it. Every finding below changed the plan as stated, except DR-16, and no
requirement was eased. The status column says whether the test or run that covers a finding has passed.
Where it says planned, that test or run has not yet been run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 16 6

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-1
     - The pad ring takes 320 um on each side. On a 2.4 mm die that leaves 1,760 um inside the pads for
       1,900 um of partitions and channel, and 22 south pad sites for 24 pads.
     - serious
     - The die is derived from the ring stack, about 2.65 x 3.85 mm, with 25 sites north and south and
       40 west and east.
     - Floorplan check script
     - planned
   * - DR-2
     - The input pad rises in 0.13 ns and falls in 0.68 ns at the slow corner. With falling-edge capture
       behind an inverter, a bit's I and Q registers differ by about 0.65 ns in data minus clock before
       any wire or tree skew, and hold at the Q register fails.
     - serious
     - One kit delay cell on the rising-edge capture clock matches the pad's fall minus rise plus the
       inverter. All 13 data inputs get equal placed delays. The skew figure is defined on 26 values, for
       latest and for earliest arrivals.
     - Per-lane skew script at both corners on the routed chip, and the lane input port budgets in
       sign-off
     - planned
   * - DR-3
     - Top registers at die center are clocked about 2.4 ns after the pad and partition registers about
       4.5 ns. The chip-wide skew is about 2 ns against 0.7 ns, and hold from the decision register into a
       partition fails by about 1.5 ns.
     - serious
     - Each top subtree gets delay at its root to land within 0.7 ns of the partitions' registers.
     - Flat timing and clock insertion and skew script, both corners, both modes
     - planned
   * - DR-4
     - At full lane rate slots come every 2.35 cycles. A phase update applied 7 samples later arrives after
       about 16.5 cycles, over the 14-cycle bound. The loop table also left out the sine and cosine table.
     - serious
     - The update is applied at a fixed cycle delay. The table counts the table stage and a shift-and-add
       phase detector, 12 cycles in all. Soft values are compared within a stated tolerance.
     - Workload run, with the 14-cycle assertion in the RTL
     - planned
   * - DR-5
     - A request and acknowledge crossing takes 4 or more lane cycles a word. A packet's second and third
       words, sent back to back, are lost, and the parser writes a wrong register.
     - serious
     - An asynchronous FIFO with Gray pointers, deeper than the longest packet, with an overflow flag. The
       parser discards a partial packet after a timeout.
     - Packets run (back to back, cut short, FIFO overflow)
     - planned
   * - DR-6
     - At full rate a control word replaces a sample on lane 0. Branch 0 falls one sample behind the others
       for each word and leaves the correlator's window after a few packets.
     - serious
     - Lane capture writes a stand-in sample for each control word, so the sample index equals the lane
       cycle count.
     - Packets run during full-rate traffic, with decisions checked
     - planned
   * - DR-7
     - With 8 lags the correlator sees only 4 samples either way. A branch whose path is 50 samples longer
       never correlates, and the buffer's range is unusable.
     - serious
     - Acquisition aligns the branches on their frame tags, and the correlator tracks within `LAGS`/2.
       The front end's frame marks must agree within that window.
     - Differential delay run, across the buffer's range and with a drift that steers the offset
     - planned
   * - DR-8
     - A lane reset alone sets the write pointer to 0 while the reader goes on, and 212 samples of the
       previous lap are read again. A core reset alone restarts the reader at an arbitrary fill.
     - serious
     - Either reset restarts the whole branch in sequence. The branch leaves the combiner and rejoins after
       acquisition.
     - Resets run, each reset alone in mid-traffic, with an access in the first cycle after each release
     - planned
   * - DR-9
     - Disabling a branch gates its outputs with `br_valid` high, and enabling it again replays 512 old
       samples. Entering idle stops `out_clk` and can split a symbol between its I and Q bytes.
     - serious
     - Disable holds the branch in restart with its outputs cleared, and the combiner masks by enable. The
       top gates only after draining to a symbol boundary, and the `out_clk` divider stays ungated.
     - Disable and re-enable run, in mid-traffic and into and out of idle
     - planned
   * - DR-10
     - `slot_ready` to `slot_go` and back takes about 4 cycles, so two slots are in flight. A branch with
       one sample left is fired twice and reads a stale word, or falls a slot behind.
     - serious
     - `slot_ready` means enough samples for two more slots, the Farrow window and the synchronizer lag.
     - Slow lane run, in which one branch sets the pace, checking that no sample is skipped or repeated
     - planned
   * - DR-11
     - A 7-bit stamp in units of 8 lane cycles spans exactly one lap, so an overwritten word carries the
       same stamp as the word it replaced.
     - minor
     - The stamp's unit is 16 lane cycles, which spans two laps.
     - Overrun run
     - planned
   * - DR-12
     - One unready branch stalls every slot, and the others overrun after about 1,200 cycles.
     - minor
     - `DROP_TIME` is shorter than the time to overrun. At its default this holds for differential
       delays up to about 880 samples, which the front end must keep.
     - Lane clock stop run
     - planned
   * - DR-13
     - The soft-reset pulse registers sit on a scan chain and reset registers in mid-shift.
     - minor
     - The branch restart is blocked in test mode.
     - Scan shift simulation through every chain
     - planned
   * - DR-14
     - At the peak rate `out_valid` never drops, so pairing the bytes rests on counting from reset.
     - minor
     - A symbol is never split, and the first byte after a gap is an I byte.
     - Output checker of the testbench, in every run
     - planned
   * - DR-15
     - `sg13g2_slgcp_1` is marked dont_use, and the background reciprocal was missing from the gated
       units.
     - minor
     - The gates are instantiated through a wrapper with dont_touch, and normalization is gated in idle.
     - Idle-power script at both corners
     - planned
   * - DR-16
     - Choosing `LAGS` by cell count sizes logic to a number.
     - minor
     - None. `LAGS` stays within the range of 4 to 16 that the requirements accept, and no logic is added
       to reach a size.
     - Cell count at first synthesis, reported with the chosen `LAGS`
     - planned
