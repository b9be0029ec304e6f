Review cases DR-17 to DR-21
===========================

The five findings of the second plan review were tried on the RTL before any change. A new case,
`rejoin`, and a new run of the chip testbench, `+test=rejoin`, cover four of them. The case has four
64-QAM paths of equal gain at 34 dB, with branch 2 on a path 300 samples longer, and runs with the
registers' reset values. The fifth finding, on the lane chains in shift mode, is a timing question that
needs the routed chip.

What the run showed
-------------------

Before the change, the run started on the right frame and came through the packets, and then failed
once branch 2 had restarted:

.. code-block:: text

   [60418000] rejoin: symbols start at 1350
   [72366000] rejoin: LANE_RESET of branch 2 at symbol 1650
   [108482000] ERROR rejoin: symbol 2702: soft (14, -49), expected level (3, -5)
   [114371000] rejoin: 1500 symbols, at 2850, 61 errors
   [122388000] rejoin: longest gap 51 ns while branch 2 rejoined
   [172375000] rejoin: 67 errors
   BENCH FAIL

The other three branches had drained branch 2's backlog before its next tag came, and branch 2 joined at
the next on-time slot after its own tag, about 150 symbols out of step. Its quarter of the sum then broke
the decisions until `rst_n`.

The cause was the join rule, not the restart. A branch now joins only in the on-time slot of the running
branches' next frame tag, and slot control holds them before that slot until the waiting branch is live
and ready. The reader carries each sample's tag bit through its line and reports, on the new partition
port `slot_tag`, whether the next slot or the one after it is that tag's slot. Slot control reads the port
without a register and uses the second bit when a slot is still on its way. A running branch stops
reporting tags at 960 samples of backlog, so a hold for a branch that never brings its tag ends before an
overrun, and a branch that slot control dropped is not waited for until it has a tag again. After the
change:

.. code-block:: text

   [60418000] rejoin: symbols start at 1350
   [72366000] rejoin: LANE_RESET of branch 2 at symbol 1650
   [128379000] rejoin: longest gap 5395 ns while branch 2 rejoined
   [156436000] rejoin: symbols start at 3750
   [172384000] rejoin: 2101 symbols, largest soft error 15 against a tolerance of 101
   BENCH PASS

The gap of 5.4 us is the hold, about 270 samples of the 300-sample delay. All twelve runs pass under
`signoff run signoff/mrc_top.toml --only lock,design,bench` (bench 15 s, 212.77 symbols per 1,000
cycles in the workload run, as before).

.. list-table::
   :header-rows: 1

   * - Finding
     - Part of the rejoin run
     - Before
     - After
     - Seen to fail with
   * - DR-17, start on different frames
     - enable at lane cycle 342, after the first tag of lanes 0, 1 and 3, start predicted on frame 1
     - pass (start at symbol 1350, frame 1)
     - pass
     - the reader's overrun turned off: start at a mixed frame, decision errors from symbol 1447
   * - DR-18, stand-ins in the gain sum
     - four packets from on-time samples 2940, 3020, 3100 and 3180 of lane 0
     - pass (no error up to symbol 2350)
     - pass
     - `br_gain` kept for a stand-in symbol: decision errors from symbol 1469
   * - DR-19, rejoin of a later branch
     - `LANE_RESET` of branch 2 at symbol 1650
     - fail, 61 errors by symbol 2850
     - pass, hold of 5.4 us
     - the RTL before the change
   * - DR-20, packet cut by `rst_n`
     - `rst_n` with a packet on lane 0, only the enable after it, restart at frame 3
     - pass (the restart is independent of the change)
     - pass
     - a parser that takes a continuing word as a header while no packet is open: errors from symbol
       3846, as `MODE` = 0
   * - DR-21, lane chain head in shift mode
     - not run
     - worked from the kit's Liberty
     - not run
     -

The model voids a symbol whose Farrow window holds a stand-in, as the partition does, and the case
generator ran it with the rejoin case's four packets: no decision error at loop delays of 4, 6 and 10
slots, and a worst soft error of 14 against 17. The generator also predicts the start frame from the
acquisition and overrun rules, and refuses tags 2,048 samples apart or closer. The existing cases came out
bit-identical.

Not checked
-----------

- A FIFO overflow on lane 0. The parser pops faster than a lane delivers, so it cannot be provoked at the
  pins with the core clock running. The parser starts its discard when `ctl_overflow` rises, not at the
  lost word, so a packet queued across the gap could take the words after it. This stays open.
- The end of a hold at the 960-sample limit and a tag that reaches the reader's line too late to be
  reported. Neither occurs in the cases.
- DR-21 needs shift-mode timing on the routed chip. The latch's setup and hold and the first register's
  setup have ample margin, and the first register's hold has 0.18 ns at the fast corner before skew, so
  the latch must sit beside that register.
