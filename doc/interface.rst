Vestry-MRC interface
====================

Vestry-MRC takes four lanes of 12-bit I/Q samples from the front-end FPGA and sends combined soft
symbols to the decoder FPGA. This guide gives what you see at the chip's pins, at the ports of the
branch partition `mrc_branch`, and in the configuration registers. The numbers here are the ones that
the testbench checks against.

Chip pins
---------

All inputs are LVCMOS through `sg13g2_IOPadIn`, and all outputs through `sg13g2_IOPadOut30mA`.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Edge
     - Function
   * - `lane_clk0` to `lane_clk3`
     - in
     - west (0, 1), east (2, 3)
     - Forwarded lane clock, 50 MHz, sampled data on both edges
   * - `lane_data0[11:0]` to `lane_data3[11:0]`
     - in
     - beside the lane's clock
     - I on the rising edge, Q on the falling edge
   * - `lane_frame0` to `lane_frame3`
     - in
     - beside the lane's clock
     - Frame and control marking, sampled on both edges
   * - `out_clk`
     - out
     - north
     - `core_clk` divided by two, 58.75 MHz
   * - `out_data[7:0]`
     - out
     - north
     - Soft output byte, changes on the falling edge of `out_clk`
   * - `out_valid`
     - out
     - north
     - Byte valid, changes on the falling edge of `out_clk`
   * - `core_clk`
     - in
     - south
     - Core clock, 117.5 MHz
   * - `rst_n`
     - in
     - south
     - Chip reset, active low, asynchronous assertion
   * - `test_mode`
     - in
     - south
     - Test mode, low in functional operation
   * - `scan_en`
     - in
     - south
     - Scan shift enable, low in functional operation
   * - `scan_in[7:0]`, `scan_out[7:0]`
     - in, out
     - south
     - Scan chains 0 to 7

Lane word
---------

A lane carries one word per lane clock cycle. The rising-edge half of the word is sampled on the rising
edge and the falling-edge half on the following falling edge. The frame pin is sampled on both edges,
giving the code (R, F).

.. list-table::
   :header-rows: 1

   * - R
     - F
     - Word
     - Data bits
   * - 0
     - 0
     - Sample
     - I = rising half, Q = falling half, both two's complement
   * - 1
     - 0
     - Sample that starts a frame (frame tag)
     - as a sample
   * - 1
     - 1
     - Control word, continuing a packet
     - `ctl_word[11:0]` = rising half, `ctl_word[23:12]` = falling half
   * - 0
     - 1
     - Control word, first word of a packet
     - as a control word

The sample code -2048 is reserved. Lane capture changes an incoming -2048 into -2047 on both I and Q,
so the reserved code marks only stand-in samples. A control word takes a sample's place on the lane, so
lane capture writes a stand-in sample (I = -2048, Q = 0) into the buffer in its place. The sample index
therefore always equals the count of lane cycles since the write side left reset.

The front end must follow these rules:

- The frame tag marks the on-time sample of a frame's first symbol, on every lane, for the same
  transmitted frame position within `LAGS`/2 samples.
- Frame tags are more than 2,048 samples apart.
- A packet is sent as consecutive lane words. A stand-in never falls inside the Farrow window of a
  frame tag.

Configuration packets
---------------------

Packets arrive in-band on lane 0 only. Control words on lanes 1 to 3 are captured and stored in their
own branch's FIFO, but nothing reads them there.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - header (first word)
     - [23:20]
     - Command, 4'hA for a register write. Any other value makes the packet malformed.
   * -
     - [19:16]
     - Count N of data words that follow, 1 to 8. 0 or more than 8 is malformed.
   * -
     - [15:12]
     - Target: 0 the top registers, 1 to 4 branch 0 to 3, 4'hF every branch. Others are malformed.
   * -
     - [11:8]
     - Must be 0, else malformed
   * -
     - [7:0]
     - Address of the first register
   * - data (N words)
     - [15:0]
     - Value written to address + k for the k-th data word (k from 0)
   * -
     - [23:16]
     - Ignored

The parser writes each data word as it arrives. The outcome of each irregular case is:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Malformed header
     - The header and every word up to the next first word are discarded.
   * - Header whose target names no register (5 to 14)
     - Malformed, whatever its count and address. No register of the top or of any branch changes, its
       data words and every other continuing word up to the next first word are discarded, and the next
       first word is parsed as a header, also where it follows the header at once.
   * - First word while a packet is incomplete
     - The incomplete packet ends there. Its words already written stay written, and the new word is
       parsed as a header.
   * - Continuing word while no packet is open
     - Discarded.
   * - No next word within 64 core cycles of the last one
     - The packet ends and the parser waits for a first word. Words already written stay written.
   * - FIFO overflow
     - The word that finds the FIFO full is dropped, and so is every continuing word after it up to the
       next first word, even where the FIFO has room again. `ctl_overflow` is set until `rst_n`. When it
       rises, the parser also discards the words that it takes up to the next first word, so the words
       queued ahead of the gap can lose their packet's last words too. No word is written to another
       address than its own, and the first complete packet after the gap is written.
   * - Address beyond the last register of the target
     - Nothing is written for that word.
   * - Packets back to back
     - Each is parsed in order. The FIFO holds 16 words, more than the longest packet of 9.
   * - `rst_n` ends inside a packet
     - The words after the release are continuing words while no packet is open, so they are
       discarded up to the next first word.

Registers
---------

Registers are 16 bits wide and write-only. A field not listed reads as 0 and is ignored on write.
Branch registers are reset by `rst_n` alone, so a write to a branch that is held in reset (disabled, or in
a soft reset) is accepted and takes effect when the branch restarts. A write in the same cycle as a slot
takes effect from the next slot, and the order of a write and a slot is free. The real part of a weight
update reads `WMU` one cycle before its imaginary part, so a `WEIGHT_GAIN` write can apply to the
imaginary part of one update alone.

Top registers (target 0):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0x00
     - `MODE`
     - [1:0]
     - 2
     - Constellation: 0 QPSK, 1 16-QAM, 2 and 3 64-QAM
   * - 0x01
     - `DROP_TIME`
     - [8:0]
     - 256
     - Core cycles that a running branch may stay unready before it is dropped. Values below 16 act as 16.

The loops follow the decisions, so while `MODE` differs from the transmitted constellation the weights
drift, and they need not recover when it is corrected. Restart the running branches after such a period.

Branch registers (targets 1 to 4 and 4'hF):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0x00
     - `BR_CTRL`
     - [0]
     - 0
     - `ENABLE`. Low holds the branch in restart with its outputs cleared.
   * -
     -
     - [1]
     - 0
     - `LANE_RESET`, write 1 for a one-cycle pulse. Restarts the branch. Ignored in test mode.
   * -
     -
     - [2]
     - 0
     - `CORE_RESET`, write 1 for a one-cycle pulse. Restarts the branch. Ignored in test mode.
   * - 0x01
     - `TIMING_GAIN`
     - [3:0], [7:4]
     - 7, 13
     - Timing loop proportional shift `TKP` and integral shift `TKI`
   * - 0x02
     - `PHASE_GAIN`
     - [3:0], [7:4]
     - 9, 3
     - Phase loop proportional shift `PKP` and integral shift `PKI`
   * - 0x03
     - `WEIGHT_GAIN`
     - [3:0]
     - 10
     - Weight update shift `WMU`
   * - 0x04
     - `WEIGHT_INIT`
     - [15:0]
     - 0x0400
     - Initial real weight, unsigned, in derotated-sample units per decision level
   * - 0x05
     - `FREQ_INIT`
     - [15:0]
     - 0
     - Initial NCO frequency, signed, in units of 2^-16 cycles a sample
   * - 0x06
     - `CORR_CTRL`
     - [3:0], [4]
     - 8, 1
     - Correlator window `CWIN` (2^CWIN symbols) and steering enable `CSTEER`

The loop equations that these fields enter are given in the specification, section Datapath.

Output link
-----------

Each symbol leaves as two bytes, soft I and then soft Q, each a two's-complement value of 16 steps
for each decision level (a level of 7 gives 112). Each byte is held inside its decision's interval,
16 L - 15 to 16 L + 15 for level L, so 2 floor(soft / 32) + 1 is always the decision. The outer levels
of QPSK and 16-QAM therefore end at +-31 and +-63, and those of 64-QAM at +-127. A byte of 0 marks a
symbol with a gain sum of 0. `out_clk` runs at all
times after reset, and a byte is valid in each `out_clk` cycle in which `out_valid` is high. Data and
`out_valid` change within 2.5 ns of the falling edge of `out_clk`, so you sample them on the rising
edge. A symbol is never split: the first byte after `out_valid` was low is always an I byte. At full
lane rate (25 Mbaud against 29.4 of capacity) `out_valid` drops for one `out_clk` cycle pair every
few symbols.

The first symbol after the branches start is the on-time symbol of the frame-tagged samples. The link
carries no frame mark, so the decoder finds frames from the data.

When a running branch runs out of samples, because its lane is slower than the others or its clock
pauses, no slot fires until that lane has delivered the samples for the next slots. Every branch waits
with it, `out_valid` stays low from the next symbol boundary, and the stream then goes on with no symbol
lost, repeated or changed. A slot never reads a sample that has not arrived. A lane pause of up to
`DROP_TIME` core cycles adds a gap of at most the pause plus 40 core cycles, and a longer one drops the
branch (section Slots and decisions).

Branch partition ports
----------------------

All ports are registered inside the partition. Lane ports are on the west edge in orientation R0 and
all others at the south-east corner.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - `lane_clk`
     - in
     - 1
     -
     - Lane clock
   * - `lane_data`
     - in
     - 12
     - lane, both edges
     - Lane data
   * - `lane_frame`
     - in
     - 1
     - lane, both edges
     - Lane frame pin
   * - `core_clk`
     - in
     - 1
     -
     - Core clock
   * - `rst_n`
     - in
     - 1
     - none
     - Raw chip reset, synchronized inside for each domain
   * - `cfg_wr`
     - in
     - 1
     - core
     - Register write strobe for this branch
   * - `cfg_addr`
     - in
     - 8
     - core
     - Register address
   * - `cfg_wdata`
     - in
     - 16
     - core
     - Register data
   * - `ctl_valid`
     - out
     - 1
     - core
     - Head word shown, for one cycle at a time, so at most one word every two cycles
   * - `ctl_ready`
     - in
     - 1
     - core
     - Pops the head word when high in a cycle in which `ctl_valid` is high
   * - `ctl_word`
     - out
     - 24
     - core
     - Head word
   * - `ctl_start`
     - out
     - 1
     - core
     - Head word is the first word of a packet
   * - `ctl_overflow`
     - out
     - 1
     - core
     - Sticky, set when a control word found the FIFO full, cleared by `rst_n`. The write side sees room
       through a synchronizer, so a word can be dropped up to two lane cycles after a pop made room.
       Continuing words after a dropped word are dropped up to the next first word.
   * - `slot_ready`
     - out
     - 1
     - core
     - The reader holds or has requested the samples b - 1 to b + 6 around the next slot's centre b
       (below)
   * - `slot_tag`
     - out
     - 2
     - core
     - Bit 0: the next slot is the on-time slot of a frame tag. Bit 1: the slot after the next one is.
       Both are low while the branch is not live. Both are high while the write side is 960 or more
       samples ahead of the reader (the hold limit), and only then.
   * - `slot_go`
     - in
     - 1
     - core
     - Consume one sample in this slot
   * - `slot_drop`
     - in
     - 1
     - core
     - The top dropped this branch: restart
   * - `br_valid`
     - out
     - 1
     - core
     - Branch output of an on-time sample
   * - `br_i`, `br_q`
     - out
     - 16 each
     - core
     - Weighted branch sample, two's complement
   * - `br_gain`
     - out
     - 16
     - core
     - Branch gain, unsigned
   * - `dec_valid`
     - in
     - 1
     - core
     - Combined decision valid
   * - `dec_i`, `dec_q`
     - in
     - 3 each
     - core
     - Decision code c, level 2c - 7
   * - `sts_live`
     - out
     - 1
     - core
     - Enabled, out of reset, and a frame tag acquired
   * - `sts_locked`
     - out
     - 1
     - core
     - At least 2^CWIN decisions since the restart, and the correlator's last peak within one lag of 0
   * - `test_mode`
     - in
     - 1
     - static
     - Test mode
   * - `scan_en`
     - in
     - 1
     - static in each mode
     - Scan shift enable
   * - `scan_in_lane`, `scan_out_lane`
     - in, out
     - 1 each
     - lane, shift mode
     - Lane chain
   * - `scan_in_core`, `scan_out_core`
     - in, out
     - 1 each
     - core, shift mode
     - Core chain

The branch takes a `slot_go` when `sts_live` is high in the cycle after the one in which `slot_go` is
high, and ignores it otherwise. A `slot_go` that the branch takes while its reader holds fewer than the
four samples of a Farrow window is an underflow. The branch then restarts as after an overrun: `sts_live`
and `slot_ready` go low three cycles after the cycle in which `slot_go` was high, the slot gives no
`br_valid`, and the branch rejoins at a later frame tag (section Resets). A `slot_go` that slot control
fires within the margin of `slot_ready` (section Slots and decisions) never underflows. One that it
fires while `slot_ready` is low can, for example in the first cycles after `sts_live` rises.

A branch whose slots stop overruns at a fixed edge. Let b be the index of the sample on which the next
slot would be centred (the frame-tagged sample plus one for each slot, with a timing step adding or
taking one). With no slots the reader reads ahead in pairs until its line holds x[b - 1] and up to nine
more samples, so its next pair starts at the first even index F at or above b + 8. The write side counts
the samples that it has stored, and the count reaches c at lane edge c + 1 after the write side's release
(section Resets). Once that count exceeds F + 1,024, the branch restarts: `sts_live` and `slot_ready` go
low at the fifth core edge after lane edge F + 1,026.

`slot_ready` is high after each core edge at which the reader holds or has requested the samples b - 1
to b + 6, with b as above. While the reader waits for the write side, it requests the pair that
completes them, and `slot_ready` rises, at the fourth core edge after lane edge G + 1, G being the first
even index at or above b + 7. `slot_ready` falls two cycles after a `slot_go` that leaves fewer samples,
and with `sts_live` at a restart. The slots in flight when `slot_go` fires move b by at most four, so
the window of every slot that slot control fires within the margin of section Slots and decisions is
held.

Slots and decisions
-------------------

A slot takes one sample from every running branch. The top raises `slot_go` for one cycle on the
branches that take part, at most every second cycle. Slots alternate between on-time and mid samples,
starting with an on-time one, and the branches count this phase themselves, so a branch starts or
joins only in an on-time slot. For an on-time slot, `br_valid` is high exactly `BR_LATENCY` cycles after
`slot_go` at the ports. The combined decision for that symbol is high on `dec_valid` exactly three
cycles after `br_valid` at the ports. Mid slots give no `br_valid`.

`br_i`, `br_q` and `br_gain` of an on-time slot always come from one whole weight, whose real and
imaginary parts come from the same update, whatever the gaps between slots.

`br_i`, `br_q` and `br_gain` are 0 whenever `br_valid` is low, and also for a symbol whose Farrow window
held a stand-in sample or was read while the correlator was steering the read offset. Such a symbol adds nothing to the combined sum or to the gain sum, and the
branch skips its loop, weight and correlator updates for it.

`slot_ready` falls while the branch is in restart or has not acquired a frame tag. It covers a `slot_go`
that reaches the port up to four cycles after `slot_ready` was high there. The top keeps a copy of every
branch's `ENABLE`, fires the first slot once every enabled branch has `sts_live` and `slot_ready` high,
and starts all of them together on their frame-tagged samples. A frame tag on the very first sample
after the write side leaves reset has no sample before it, so that branch's first symbol is a stand-in. A branch that stays unready for `DROP_TIME` cycles while it runs is dropped
with a one-cycle `slot_drop` and then restarts and acquires again.

Every branch starts on the same frame even when the enable falls between the tags of one frame on
different lanes. A branch that acquired a tag which an earlier lane had already passed waits more than
1,024 samples for the others, overruns, restarts and acquires the next tag, and the start follows on
that frame. This rests on the frame tags being more than 2,048 samples apart.

A branch that is enabled while others run (after a restart or a new enable) joins only in the on-time
slot of the running branches' next frame tag, which `slot_tag` of a running branch marks. While such a
branch waits, the top holds the running branches before that slot until the waiting branch has
`sts_live` and `slot_ready` high, and it then joins in that slot. A running branch reports the hold limit
on `slot_tag` once its write side is 960 samples ahead. The hold ends without the waiting branch as soon
as any running branch reports the limit, also one that marks the tag in a later on-time slot because its
lane's frame mark is up to `LAGS`/2 samples off, so the branch with the most backlog ends it and no
running branch overruns. After a hold has ended at the limit, the top holds at no tag until the
running branches' backlog has drained, which it takes from four falls of one running branch's
`slot_ready`, each within 15 cycles of the last. Until then the waiting branch joins at a tag only if it
is already live and ready there. A waiting branch
whose lane leads may overrun meanwhile, restart and acquire a later tag, and it joins at the first tag at
which it can. A branch that the top dropped is not waited for until it has acquired a tag again, so a
lane whose clock has stopped holds nothing. A hold shows at the output link as a gap. A hold that ends
with the join lasts at most the differential delay of the waiting lane. A hold that ends at the limit
lasts until the running branch with the most backlog is 960 samples ahead, up to 960 lane cycles.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
     - After it ends
   * - `rst_n` low
     - Resets every register of the chip. `out_clk` stops low and `out_valid` is low.
     - Each domain leaves reset on its own clock through a two-stage synchronizer. Every branch is
       disabled, so no slot fires until a packet enables branches. The first control word on lane 0
       that is accepted is the first whole lane word after the lane synchronizer releases (a word
       whose rising half met the release is dropped), and `out_clk` starts.
   * - `LANE_RESET`, `CORE_RESET`, `ENABLE` low or `slot_drop`
     - Restarts one branch. The branch leaves the combiner at once, `slot_ready`, `sts_live` and
       `br_valid` go low, the reader and the loops are held, and the write side clears its pointer
       within two lane clock edges, through a synchronizer.
     - The write side accepts the next lane word, and the reader acquires the first frame tag that
       it then holds. The branch rejoins in the on-time slot of the running branches' next frame tag
       (section Slots and decisions). Lane capture,
       the control-word FIFO and the branch registers are never touched by a branch restart.

The same restart follows both soft resets, because either one alone would leave the write and read
pointers inconsistent. In test mode no source starts a restart, so that shifting data through
`BR_CTRL` or the restart logic resets nothing. No port accepts a transfer while the logic behind it is in reset:
`slot_go` and `dec_valid` are ignored by a branch in restart, `ctl_ready` is ignored while `ctl_valid`
is low, and `cfg_wr` is accepted in every cycle from the third core edge after `rst_n` rises, because the
branch registers are reset only by `rst_n`.

First transfer after a partition reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each domain of the partition counts its own rising clock edges from the moment that `rst_n` rises, the
first being edge 1. Each reset synchronizer has two stages, so the registers of a domain leave reset
after its edge 2 and take their first input at edge 3. A release that falls within a flip-flop's recovery
time of an edge may count from the next edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - First transfer that the partition takes after `rst_n` rises
   * - `cfg_wr`, `cfg_addr`, `cfg_wdata`
     - core
     - The write presented at core edge 3. Writes at edges 1 and 2 are ignored.
   * - `ctl_ready`
     - core
     - Taken from core edge 3, like every core input. `ctl_valid` stays low until the first control word
       below has crossed the FIFO.
   * - `slot_drop`
     - core
     - Taken from core edge 3. Every branch is disabled then, so it has no effect.
   * - `lane_data`, `lane_frame` (control words)
     - lane
     - The word whose rising half is sampled at lane edge 3. The words at lane edges 1 and 2 are dropped,
       the second because its rising half met the release.
   * - `lane_data`, `lane_frame` (samples)
     - lane
     - None until the branch is enabled and its restart ends (table below)
   * - `slot_go`, `dec_valid`
     - core
     - None until the branch is enabled and `sts_live` rises

A branch restart that a `BR_CTRL` write starts (`LANE_RESET`, `CORE_RESET` or `ENABLE` low) runs on the
core edges counted from the edge that takes the write, edge C1. A restart from `slot_drop`, an overrun
or an underflow follows the same steps from the edge at which its restart register is set, which for
`slot_drop` is core edge 2 after the edge that takes it.

A `LANE_RESET`, `CORE_RESET` or `slot_drop` that would set the restart register after a restart has set
it, and before core edge 3 after the lane edge that follows the write side's release, starts no restart
of its own. The branch restarts once, on the earlier restart's edges. Only one that would set the
register on the edge at which the register clears has an effect, which is to delay the clear by one
edge, and the later steps then count from the delayed clear. One that would set the register at core
edge 3 after that lane edge or later starts a new restart. No overrun or underflow can arise in this
time, because the reader is held in reset.

When `ENABLE` is written 1 to a branch that has been disabled for longer than the first steps take, the
restart register clears at C3 of that write, and the table continues from there.

.. list-table::
   :header-rows: 1

   * - Step
     - Edge
     - At the ports
   * - Write taken
     - core edge C1
     - `cfg_wr` high in the cycle before C1
   * - `LANE_RESET`, `CORE_RESET` or `ENABLE` registered
     - core edge C2
     - Nothing changes yet
   * - Restart register set
     - core edge C3
     - `sts_live`, `slot_ready` and `sts_locked` are low from C3, and no `br_valid` follows
   * - Write side held in reset
     - lane edge 2 after C3
     - The write pointer is clear
   * - Restart register cleared
     - core edge 3 after the lane edge that puts the write side in reset, and never while `ENABLE` is low
     - Nothing visible
   * - Write side released
     - lane edge 4 after the restart register clears
     - The lane word whose rising half is sampled at lane edge 3 after the clear is stored as sample 0
   * - Reader released
     - core edge 5 after the lane edge that follows the write side's release
     - The reader scans for the first frame tag that it holds
   * - Tag acquired
     - core edge 7 after the reader's release for a tag on sample 0, later for a tag whose pair is
       written later
     - `sts_live` rises. The first `slot_go` taken is the one presented in the cycle before it rises. A tag
       on sample 0 gives a stand-in as its first symbol.

`cfg_wr` and `ctl_ready` are taken in every cycle of a branch restart, because the branch registers and
the FIFO are reset by `rst_n` alone. The exact counts of the lane steps hold for a release at least a
recovery time away from the edges of the other clock.

First transfer after reset at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each clock domain leaves `rst_n` through a two-stage synchronizer on its own clock, so the first
transfer at each pin falls on a fixed edge of that pin's clock. Edges are counted from the first rising
edge after `rst_n` rises. A release that violates a synchronizer's recovery time can be counted from the
next edge instead.

.. list-table::
   :header-rows: 1

   * - Domain
     - Interface
     - First transfer after `rst_n` rises, and none earlier
   * - `core_clk`, output
     - `out_clk`, `out_valid`
     - `out_clk` is low after rising `core_clk` edges 1 and 2 and first rises with edge 3. `out_valid`
       stays low until the first symbol of a stream, which needs a packet that enables a branch.
   * - `lane_clk0`
     - Configuration words
     - The first word taken is the one whose rising half is sampled on rising `lane_clk0` edge 3. The
       words of edges 1 and 2 are dropped, whatever they carry, so a packet whose header falls on them
       is lost with its data words.
   * - `core_clk`, parser
     - Configuration words
     - The parser takes words from rising `core_clk` edge 3, before the first word of lane 0 can reach it
       at any phase, so the `lane_clk0` rule decides.
   * - `lane_clk1` to `lane_clk3`
     - Lane samples
     - Control words are captured from rising edge 3 into FIFOs that nothing reads. No sample is stored
       before a packet enables the branch, and the first one then follows the restart rule below.

A restart written through `BR_CTRL` leaves the configuration path running, so every word on lane 0 is
taken throughout, and the stream of the other branches goes on. The restarted branch stores its samples
afresh and rejoins at the running branches' next frame tag that it holds. Its first sample follows from
the edges of both clocks, counted from the lane 0 word that carries the write's data.

.. list-table::
   :header-rows: 1

   * - Step
     - Edge
   * - Lane 0's FIFO stores the data word
     - Rising `lane_clk0` edge 2 after the one that sampled the word's rising half (edge L)
   * - The branch register takes the write
     - Rising `core_clk` edge 5 after the first one after L (edge C)
   * - The restart register is set
     - Rising `core_clk` edge C + 1
   * - The write side's reset is seen in the core domain
     - Rising `core_clk` edge 3 after rising edge 2 of the branch's lane clock after C + 1 (edge R), where
       the restart register clears
   * - The write side stores its first sample
     - The lane word whose rising half is sampled on rising edge 3 of the branch's lane clock after R

Each edge is counted in the order in which the clocks reach the registers. Where the edge that
launches a crossing and the edge that first samples it come less than about 1 ns apart at the pins,
the clock trees' insertion delays and the launching register's clock-to-output decide that order, so
the step can come one edge later than the pins' order says, and the first sample one lane word later.
The routed chip does so at both corners in one restart of the testbench's chip_reset run, where the
core edge that samples the write side's reset comes 0.56 ns after the lane edge that asserts it
(Vestry-MRC verification, section Simulation with back-annotated delays). Since the clocks are
asynchronous, a frame tag placed on the expected first sample can be lost in this way, and the branch
then rejoins at the next tag, as for a tag on the word before.

The same steps hold for `LANE_RESET` and for `CORE_RESET`. A frame tag on that first sample is held and
the branch rejoins at it, with a stand-in as its first symbol. A tag on the word before is lost, and the
running branches wait at it until the write side of the one with the most backlog is 960 samples ahead,
and the branch then joins at a later tag (section Slots and decisions).
