Vestry-MRC design review
========================

The plan in the Vestry-MRC specification was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it, recomputed its budgets and reported each
fault with the case that shows it. Every finding up to DR-16 changed the plan as stated, except DR-16, and
no requirement was eased. A second review of the plan, by reading alone, gave DR-17 to DR-21. Each was
then tried on the RTL with the test named in the table, and the RTL was changed only where the test
failed. DR-22 was not found by a review but by a partition testbench run written after the RTL freeze,
and DR-26 and DR-27 by chip inputs after release 1.0. DR-28 was found by a review of the change for
DR-27, by reading and probe simulation. They are kept here with the findings because they changed the
RTL. DR-23 to DR-25 belong to the plan of a later release, which is deferred, and are not listed.
The status column says whether the test or run that covers a finding has passed, on the routed layouts
of run signoff-7 and the benches as committed.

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
     - passed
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
     - passed
   * - DR-3
     - Top registers at die center are clocked about 2.4 ns after the pad and partition registers about
       4.5 ns. The chip-wide skew is about 2 ns against 0.7 ns, and hold from the decision register into a
       partition fails by about 1.5 ns.
     - serious
     - Each top subtree gets delay at its root to land within 0.7 ns of the partitions' registers.
     - Flat timing and clock insertion and skew script, both corners, both modes
     - passed
   * - DR-4
     - At full lane rate slots come every 2.35 cycles. A phase update applied 7 samples later arrives after
       about 16.5 cycles, over the 14-cycle bound. The loop table also left out the sine and cosine table.
     - serious
     - The update is applied at a fixed cycle delay. The table counts the table stage and a shift-and-add
       phase detector, 12 cycles in all. Soft values are compared within a stated tolerance.
     - Workload run, with the 14-cycle assertion in the RTL
     - passed
   * - DR-5
     - A request and acknowledge crossing takes 4 or more lane cycles a word. A packet's second and third
       words, sent back to back, are lost, and the parser writes a wrong register.
     - serious
     - An asynchronous FIFO with Gray pointers, deeper than the longest packet, with an overflow flag. The
       parser discards a partial packet after a timeout.
     - Packets run (back to back, cut short, FIFO overflow)
     - passed
   * - DR-6
     - At full rate a control word replaces a sample on lane 0. Branch 0 falls one sample behind the others
       for each word and leaves the correlator's window after a few packets.
     - serious
     - Lane capture writes a stand-in sample for each control word, so the sample index equals the lane
       cycle count.
     - Packets run during full-rate traffic, with decisions checked
     - passed
   * - DR-7
     - With 8 lags the correlator sees only 4 samples either way. A branch whose path is 50 samples longer
       never correlates, and the buffer's range is unusable.
     - serious
     - Acquisition aligns the branches on their frame tags, and the correlator tracks within `LAGS`/2.
       The front end's frame marks must agree within that window.
     - Differential delay run, across the buffer's range and with a drift that steers the offset
     - passed
   * - DR-8
     - A lane reset alone sets the write pointer to 0 while the reader goes on, and 212 samples of the
       previous lap are read again. A core reset alone restarts the reader at an arbitrary fill.
     - serious
     - Either reset restarts the whole branch in sequence. The branch leaves the combiner and rejoins after
       acquisition.
     - Resets run, each reset alone in mid-traffic, with an access in the first cycle after each release
     - passed
   * - DR-9
     - Disabling a branch gates its outputs with `br_valid` high, and enabling it again replays 512 old
       samples. Entering idle stops `out_clk` and can split a symbol between its I and Q bytes.
     - serious
     - Disable holds the branch in restart with its outputs cleared, and the combiner masks by enable. The
       top gates only after draining to a symbol boundary, and the `out_clk` divider stays ungated.
     - Disable and re-enable run, in mid-traffic and into and out of idle
     - passed
   * - DR-10
     - `slot_ready` to `slot_go` and back takes about 4 cycles, so two slots are in flight. A branch with
       one sample left is fired twice and reads a stale word, or falls a slot behind.
     - serious
     - `slot_ready` means enough samples for two more slots, the Farrow window and the synchronizer lag.
     - Slow lane run, in which one branch sets the pace, checking that no sample is skipped or repeated
     - passed
   * - DR-11
     - A 7-bit stamp in units of 8 lane cycles spans exactly one lap, so an overwritten word carries the
       same stamp as the word it replaced.
     - minor
     - The stamp's unit is 16 lane cycles, which spans two laps.
     - Overrun run
     - passed
   * - DR-12
     - One unready branch stalls every slot, and the others overrun after about 1,200 cycles.
     - minor
     - `DROP_TIME` is shorter than the time to overrun. At its default this holds for differential
       delays up to about 880 samples, which the front end must keep.
     - Lane clock stop run
     - passed
   * - DR-13
     - The soft-reset pulse registers sit on a scan chain and reset registers in mid-shift.
     - minor
     - The branch restart is blocked in test mode.
     - Scan shift simulation through every chain
     - passed
   * - DR-14
     - At the peak rate `out_valid` never drops, so pairing the bytes rests on counting from reset.
     - minor
     - A symbol is never split, and the first byte after a gap is an I byte.
     - Output checker of the testbench, in every run
     - passed
   * - DR-15
     - `sg13g2_slgcp_1` is marked dont_use, and the background reciprocal was missing from the gated
       units.
     - minor
     - The gates are instantiated through a wrapper with dont_touch, and normalization is gated in idle.
     - Idle-power script at both corners
     - passed, 10.3% at slow and 10.4% at fast, from gate-level activity of the routed netlists
       (release-1.0)
   * - DR-16
     - Choosing `LAGS` by cell count sizes logic to a number.
     - minor
     - None. `LAGS` stays within the range of 4 to 16 that the requirements accept, and no logic is added
       to reach a size.
     - Cell count at first synthesis, reported with the chosen `LAGS`
     - done
   * - DR-17
     - Tags 1,000 samples apart, lane 1 600 samples later than lane 0, and the enable after lane 0's tag
       of a frame: branch 1 starts on that frame and branch 0 on the next, and the two are paired a frame
       apart.
     - serious
     - None in the RTL. Tags are more than 2,048 samples apart, so a branch that waits on a tag which
       another lane lost overruns after 1,024 samples and acquires the next one, and every branch starts
       on the same frame. The rule and its reason are now stated in the specification, and the case
       generator refuses closer tags and predicts the start frame.
     - Rejoin run (enable between the lanes' first tags)
     - passed
   * - DR-18
     - A control word replaces lane 0's on-time sample of a level-7 symbol in 64-QAM with four equal
       branches. If the zero stand-in counted, S = 21g against G = 4g would slice as level 5.
     - serious
     - None in the RTL. A symbol whose Farrow window holds a stand-in gives zero `br` and `br_gain` and no
       loop update, as the interface guide states. The reference model now does the same.
     - Rejoin run (four packets on on-time samples of lane 0)
     - passed
   * - DR-19
     - Branch 2's path is 300 samples later. After its restart the others drain that backlog in about
       34 us, and when branch 2 acquires its tag they have passed theirs, so it joins 150 symbols out of
       step.
     - serious
     - A branch joins only in the on-time slot of the running branches' next tag, and slot control holds
       them there until it can. The partition reports that slot on a new port, `slot_tag`. The hold ends
       at 960 samples of backlog, and a dropped branch is not waited for.
     - Rejoin run (`LANE_RESET` of branch 2 with every decision exact)
     - passed
   * - DR-20
     - A packet in flight when `rst_n` ends is parsed from its middle, and a word lost to a FIFO overflow
       shifts the rest of its packet.
     - serious
     - None for the reset. Words after the release are continuing words while no packet is open and are
       discarded. For the overflow, the FIFO's write side drops every continuing word after a lost word up
       to the next first word, even where the FIFO has room again, so no word of the cut packet reaches the
       parser after the gap and the next complete packet is written.
     - Rejoin run (`rst_n` with a packet on lane 0, no configuration after it). Partition control run
       (three packets cut by overflows) and chip packets run (packets on lane 0 cut with the core clock
       stopped)
     - passed for the reset and the overflow
   * - DR-21
     - The falling-edge registers that lead a lane chain capture at the falling edge, when `scan_in` may
       only just have settled, so they have no setup time in shift mode.
     - serious
     - The layout flow places a lockup latch open while `lane_clk` is low ahead of each lane chain. Setup
       then has at least half a period at the latch and at the first register, the chain length is
       unchanged, and the hold at the first register is 0.18 ns at the fast corner before skew
       (specification, section Test and scan).
     - Shift-mode setup and hold on the routed chip, both corners
     - passed
   * - DR-22
     - With slots at random gaps of 0 to 4 cycles, a free cycle can fall between the updates of the
       weight's real and imaginary parts. The weight unit then publishes a weight that is half new, and
       `br_gain` and the weighted sample disagree with the whole weight (1 of 400 `br_gain` values
       10.8% off in the partition bench).
     - serious
     - Publication is blocked in the cycle between the two updates (commit ``2cdd280``), so every
       published weight is one whole update.
     - Partition weight_gaps run, and the same segment at the end of the restart run
     - passed
   * - DR-26
     - A QPSK stream whose combined sum passes 2G now and then leaves soft bytes such as -34 for a
       decision of -1, and 16-QAM leaves +-64 for +-3. The normalizer held the outermost decision of QPSK
       and 16-QAM to -127 and 127 alone, so a decoder that reads levels from the bytes gets levels that
       the mode does not have.
     - serious
     - Both limits of the decision's interval apply to every code (commit ``18517a0``). The reference
       model and the testbench's exact values take the same interval.
     - Chip lane_stop run (two phases with the sum beyond the top threshold) and the interval check in
       every chip run
     - passed
   * - DR-27
     - Lane 1 leads lane 0 by 300 samples and lanes 2 and 3 by 600, and branch 1 restarts just after its
       tag. The others hold at their tag until branches 2 and 3 are 960 samples ahead, so branch 0
       overruns at 1,024, and it and branch 1 then overrun at every later tag. The same happens when
       branch 0 marks the tag one on-time slot after the others, and after any hold that ends at the limit
       a branch whose lane leads the others by more than about 450 samples overruns at each later tag.
     - serious
     - A running branch reports the 960-sample limit on `slot_tag` as both bits set, and the hold ends in
       the first cycle in which any running branch reports it. After such a hold, slot control holds at
       no tag until the backlog has drained (commits ``0fea96b`` and ``ada6c36``).
     - Chip branch_reset run, two hold phases with lane 3 and with lane 0 tagged late (hold length, no
       restart, join at the next tag). Chip rejoin run, leading rejoin phase (lane 1 600 samples ahead,
       join without a second hold). Partition overrun run (limit on `slot_tag` from 960 samples)
     - passed
   * - DR-28
     - After a hold that ends at the limit, a single fall of a running branch's `slot_ready` was taken as
       the drain. With backlog it also falls for one cycle when a slot takes a step, so with lane 1
       600 samples ahead and forward steps on branch 0 every 700 samples, holds resumed at 725 samples of
       backlog, ran to the limit at every frame, and branch 1 never joined.
     - serious
     - The drain is taken from four falls of one branch's `slot_ready`, each within 15 cycles of the
       last, which a drained branch gives every 5 to 9 cycles and steps alone do not (commit
       ``ada6c36``).
     - Chip rejoin run, leading rejoin phase with lane 3's delay growing during the drain
     - passed
