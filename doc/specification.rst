Vestry-MRC specification
========================

Vestry-MRC aligns and combines four fading troposcatter branches in one packaged part. The front-end
FPGA sends each branch on its own lane of 12-bit I/Q samples at 50 Msps, as DDR on a forwarded clock.
Each lane enters its own branch partition. There an elastic buffer in two SRAMs absorbs the lane rate
and the differential delay, a timing loop and a phase loop align the branch to the combined decisions, a
delay correlator steers the buffer's read offset, and an MRC weight scales the branch. The top adds the
four weighted branches, slices the sum and sends soft symbols to the decoder FPGA on an 8-bit
source-synchronous link. The process is IHP SG13G2 and the core clock is 117.5 MHz (8.51 ns).

What you see at the pins, at the partition's ports and in the registers is given in the Vestry-MRC
interface. This document gives the arithmetic, the structure and the physical plan behind it, and derives
every size and margin that the implementation must meet.

Levels and names
----------------

The design has two levels. You harden `mrc_branch` once and place it four times. `mrc_top` is the whole
chip, with its pad ring, seal ring and fill.

.. list-table::
   :header-rows: 1

   * - Item
     - Names
   * - Levels
     - `mrc_top` (chip), `mrc_branch` (partition, instances `u_branch0` to `u_branch3`)
   * - Modes
     - `func`, `shift`
   * - Chip clocks (the SDC name equals the port)
     - `core_clk`, `lane_clk0` to `lane_clk3`, `out_clk` (generated on its output port)
   * - Partition clocks
     - `core_clk`, `lane_clk`
   * - Chip ports
     - as listed in the Vestry-MRC interface, section Chip pins
   * - Partition ports
     - as listed in the Vestry-MRC interface, section Branch partition ports
   * - Sign-off configurations
     - `signoff/mrc_top.toml` and `signoff/mrc_branch.toml`, each with its own limits file

Branch partition
----------------

The partition has two clock domains. The lane domain captures the lane and writes the buffer. Everything
after the buffer runs on the core clock.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Domain
   * - Lane capture
     - DDR capture of 12 data bits and the frame bit on both edges, frame decode, stand-in samples,
       write side of the control-word FIFO
     - lane
   * - Elastic buffer
     - Word assembly, write pointer and arrival stamp, two `RM_IHPSG13_2P_512x32_c2_bm_bist` SRAMs,
       Gray pointer crossing, frame-tag acquisition, read at a steered offset
     - lane write, core read
   * - Timing loop
     - Cubic Farrow interpolator, decision-directed timing error detector, PI filter, interpolation
       control
     - core
   * - Phase loop
     - NCO with sine and cosine table, derotator, decision-directed phase detector, second-order loop
       filter
     - core
   * - Delay correlator
     - `LAGS` complex correlators of branch samples against decisions (default 4, range 4 to 16), peak
       search, read-offset steering
     - core
   * - MRC weight
     - Channel estimate from the branch sample and the decision, conjugate weight, gain output for
       normalization
     - core
   * - Branch registers
     - Configuration registers of this branch, written over the configuration bus
     - core

Lane capture and the control-word FIFO are reset only by `rst_n` and are never clock-gated, so packets
still arrive while every branch is disabled. The FIFO crosses into the core domain with Gray pointers.

Each SRAM is written on the lane clock and read on the core clock. The reader reads only words that the
synchronized write pointer shows as written, so a word is never read near the cycle in which it is
written.

The reader keeps the next samples of the Farrow window in registers, filled ahead of the slots by pair
reads (one word from each SRAM in the same cycle). A slot therefore never waits for the SRAM's read, and
the SRAM's output goes straight into registers beside its pins (section Budgets). The pipeline of an
on-time sample, counted from `slot_go` at the port, is:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Running total
   * - `slot_go` port register
     - 1
     - 1
   * - Window select (advance by 0, 1 or 2 samples as mu wraps)
     - 1
     - 2
   * - Farrow sub-filters v0 to v3
     - 1
     - 3
   * - Horner evaluation, one multiply-add by mu a cycle
     - 3
     - 6
   * - Scale, round and saturate into y (derotator input register)
     - 1
     - 7
   * - Derotator complex multiply
     - 2
     - 9
   * - MRC weight multiply, partition output register (`br_valid` at the port)
     - 2
     - 11

The RTL holds the total as its parameter `BR_LATENCY`, and the testbench takes the value from there. The
stages up to the derotator input register are planned depths and can change at synthesis. The stages from
the derotator on belong to the phase loop and are fixed (section Phase loop budget). Mid samples take the
same path up to the derotator and give no `br_valid`.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - Pad ring
     - sg13g2 I/O cells behind pad wrappers, with supply pads on every side
   * - Slot control
     - Fires a slot at most every second core cycle when every enabled, live branch is ready, drops a
       branch that stays unready for `DROP_TIME` cycles, and holds the running branches at their next
       frame tag while an enabled branch waits to join
   * - Combiner
     - Four-way complex sum of the weighted branches, each masked by its own enable and live flag, and the
       sum of the branch gains
   * - Normalization
     - Reciprocal of the gain sum, computed in the background, and the multiply for the soft output
   * - Slicer
     - Square-QAM decision (QPSK, 16-QAM, 64-QAM) against thresholds scaled by the gain sum
   * - Decision register
     - One register at die center, broadcast to all four partitions
   * - Parser and registers
     - Parses packets from the control-word FIFO of `u_branch0`, writes the top registers and drives the
       configuration bus
   * - Output formatter
     - Two bytes a symbol (soft I, then soft Q), `out_valid`, and the divide-by-two for `out_clk`
   * - Reset and test
     - A reset synchronizer for each domain, the test-mode reset bypass

The slicer compares the unnormalized sum against thresholds scaled by the gain sum, so normalization stays
off the phase loop. The top's pipeline for an on-time symbol continues from the partitions' output
registers:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - Combiner input register at die center
     - 1
   * - Four-way sum of `br_i`, `br_q` and `br_gain`
     - 1
   * - Slicer into the decision register (`dec_valid` at the partition ports)
     - 1
   * - Soft value, the sum times the reciprocal, rounded and saturated
     - 2 (planned)
   * - Formatter queue and output register, loaded in the cycle in which `out_clk` falls
     - 1 or more, waiting for the link

The output registers run on `core_clk` and load only in the cycle in which the divider takes `out_clk`
low. The divider register is the clock's phase at the boundary, so the data and its clock leave the chip
from the same edge of `core_clk`.

Datapath
--------

This section fixes the arithmetic of a branch and of the combiner. Sample formats are two's complement,
and `>>>` is an arithmetic shift that rounds toward minus infinity. Saturation clamps to the format's
range.

Elastic buffer word
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [11:0]
     - I, lane sample
   * - [23:12]
     - Q, lane sample
   * - [24]
     - Frame tag
   * - [31:25]
     - Arrival stamp, lane cycle count divided by 16, modulo 128

Sample n (the n-th lane word after the write side left reset) is stored in SRAM n mod 2 at address
(n / 2) mod 512. The reader reads sample pairs, one word from each SRAM in the same cycle. The
reader restarts the branch (overrun) when the synchronized write count runs more than 1,024 samples
ahead of the next sample that it fetches, and also when a word that it reads does not carry exactly the
stamp of its own index.

Interpolation and timing loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slot, the reader presents the window x[b-1], x[b], x[b+1], x[b+2] around the base index b, with
12-bit I and Q. The interpolant at b + mu, with mu a 16-bit fraction in [0, 1), is the cubic Lagrange
polynomial in Farrow form:

.. code-block:: text

   v0 = x[b]
   v1 = -x[b-1]/3 - x[b]/2 + x[b+1] - x[b+2]/6
   v2 = x[b-1]/2 - x[b] + x[b+1]/2
   v3 = -x[b-1]/6 + x[b]/2 - x[b+1]/2 + x[b+2]/6
   y  = ((v3 * mu + v2) * mu + v1) * mu + v0

y is scaled by 8 into 16 bits (three fraction bits) and saturated. The coefficients are held with 15
fraction bits, and products are rounded to the output scale only at the end. The model and the RTL
must agree within 2 LSB of y.

After each decision, the timing error of the mid sample between symbols k-1 and k is

.. code-block:: text

   e_t = Re{ m(k-1) * conj(d(k-1) - d(k)) }     (m: derotated mid sample, d: decision level)

The PI filter and the fractional delay are

.. code-block:: text

   acc_t = acc_t + (e_t >>> TKI)                (24 bits, saturating)
   mu    = mu + (e_t >>> TKP) + acc_t           (mu in units of 2^-16 sample)

e_t is negative when the mid sample is late, so a late sampling point moves earlier. When mu reaches 1
it drops by 1 and the reader advances one sample more in the next slot. When mu falls below 0 it rises
by 1 and the reader advances one sample less. The symbol phase of slots is unchanged by either step.
acc_t is limited to +-2^12 (a drift of 1/16 sample a symbol).

Phase loop
~~~~~~~~~~

The NCO phase theta is 24 bits for one cycle. The derotator multiplies y by exp(-j theta), with sine and
cosine of 12 bits (amplitude 2,047) from a quarter-wave table of 256 entries addressed by theta[23:14],
and gives z in 16 bits (the product shifted right by 11, saturated). After each on-time sample's
decision d:

.. code-block:: text

   e_p   = Im{ z * conj(d) } = zq * di - zi * dq
   freq  = freq + e_p * 2^(PKI - 8)      (24 bits, saturating, units of 2^-24 cycle a sample)
   theta = theta + e_p * 2^(PKP - 8)     (applied once, at a fixed cycle delay)

and in every slot theta = theta + freq. Products with a negative power of two are arithmetic shifts.
freq starts at FREQ_INIT x 2^8. The phase correction reaches the derotator at most 14 core cycles after
the on-time sample entered the derotator's input register, and the RTL asserts this bound for every
on-time sample.

Weight
~~~~~~

The channel estimate h is complex, 16 bits each part, with 8 more fraction bits held in the
accumulator. It starts at (WEIGHT_INIT, 0). After each on-time sample's decision d:

.. code-block:: text

   eps   = z - h * d
   h_acc = h_acc + eps * conj(d) * 2^(8 - WMU)     (h = h_acc >>> 8)

The branch output for an on-time sample is

.. code-block:: text

   br      = conj(h) * z >>> 13,   saturated to 16 bits
   br_gain = |h|^2 >>> 13,          saturated to 16 bits unsigned

Delay correlator
~~~~~~~~~~~~~~~~

For each decision d(k) of on-time sample n(k), the correlator adds Re{ z[n(k) + l] * conj(d(k)) } into
accumulator C(l), for l from -`LAGS`/2 to `LAGS`/2 - 1, over z of both on-time and mid samples. After
2^CWIN decisions it finds the lag p of the largest C(l) and clears the accumulators. With CSTEER set
and \|p\| of 2 or more, it steers the read offset by 2 x round(p/2) samples (whole symbols), one sample a
step, by the step rules of section Loop details, so that each sample takes at least two slots. Smaller
offsets are left to the timing loop. The windows from the one that takes up the steer's first step to
the last one before the first window on the last step's base are stand-ins. Whether that first window
on the moved base is a stand-in too is free.

Where two or more lags share the largest C(l), the lowest of them is taken as p, and the steer follows
from that p by the same rule. A window in which C(-2) equals the largest value therefore steers by -2
whatever the other lags hold, and a window in which every C(l) is equal (all zero, for example) does
too.

Loop details
~~~~~~~~~~~~

These rules fix what the equations above leave open.

- A step pulse in cycle t is taken up by the first window that reaches the datapath in cycle t + 2 or
  later, and the window after it is the first with the moved base. Until then the interpolator adds
  the step back to mu, and only one step is in flight at a time.
- mu is held in [-1, 2) and wraps only when no step is in flight. The interpolator uses mu limited to
  [0, 1 - 2^-16].
- acc_t is limited to +-4,096, and the mu update uses the acc_t of the same decision.
- The phase correction is added modulo 2^24.
- The quarter-wave table holds round(2047 sin(2 pi (i + 0.5) / 1024)) for i from 0 to 255, so each
  of the 1,024 phase steps is sampled at its middle, and sine is 6, not 0, at a phase of 0.
- In each slot the NCO first steps theta by freq, and the slot's own sample is derotated with the
  stepped theta.
- h and freq take WEIGHT_INIT and FREQ_INIT x 2^8 in the first cycle after the branch leaves reset, and
  mu, acc_t, theta and every other loop register, the correlator's sums and window count among them,
  start at 0. WEIGHT_INIT of 0x8000 or more acts as 0x7FFF.
- The timing loop updates mu four core cycles after the partition registers the decision, one cycle
  after the phase loop's NCO register, so both loops depend on the slot schedule. h is updated at the
  same fixed delay, the real part one cycle before the imaginary part, and each part reads `WMU` in its
  own cycle. A `WEIGHT_GAIN` write can therefore apply to the imaginary part of one update alone. The
  branch multiplies by a published copy of h. Each new h is published whole in the first cycle after
  its imaginary part is written in which no on-time sample starts its weight multiply, no sample leaves
  the derotator in the next cycle, and no later update has its real part written but not its imaginary
  part. An update that a later one overtakes before such a cycle is published with it. The symbol at
  which a new h first acts therefore depends on the slot schedule. br and br_gain of one symbol always
  come from the same published h.
- The correlator takes z shifted right by 8 (one bit more for each step of CWIN above 8) into 20-bit
  sums. A window holds 2^CWIN decisions of symbols that were not skipped. Decision j enters the sums
  when the on-time sample of symbol j + 2 reaches the correlator. The first ceil(`LAGS`/4) decisions
  after a restart never enter, so at `LAGS` = 4 the first window starts with decision 1.
  After a window's last decision k, the next `LAGS`/2 decisions are not counted, and the sums are then
  searched for `LAGS` cycles, during which entering decisions are not counted either. Between windows
  2 or 3 decisions are therefore left out at `LAGS` = 4 (3 when slots come every second cycle), and at
  most `LAGS`/2 + floor((`LAGS` + 1)/4) in general. The peak is registered for the steer `LAGS` + 2
  cycles after the correlator takes the on-time sample of symbol k + `LAGS`/2 + 2, and `sts_locked`
  follows one cycle later. An odd peak p is rounded away from zero. While a steer is in progress,
  windows are treated as stand-ins: their outputs are zero and they change no loop, weight or
  correlator state.
- The integrators shift with rounding toward minus infinity, so acc_t settles where the mean of e_t
  is about 2^(TKI - 1). The timing point then sits up to 0.14 sample early.

The loops acquire only from a start near lock. The table gives, for each constellation and its gains,
the starts from which all of 192 random starts acquired on the reference model in run acquisition-1,
and the most symbols any of them took until every later decision was exact in one of the four quarter
turns. Those starts had timing offsets within 0.15 sample, Doppler within 1e-5 cycle a sample after
`FREQ_INIT`, noise of 5 lane units a part and `WEIGHT_INIT` at 0x0400, and their loop updates reached
the sixth slot after their symbol, as at full lane rate. h settles at 8 times a lane's level, so the
levels are those near `WEIGHT_INIT` / 8 = 128. A start phase is counted from the nearest quarter turn.

.. list-table::
   :header-rows: 1

   * - Constellation
     - TKP, TKI, PKP, PKI
     - Level (lane units)
     - Start phase
     - Symbols
   * - QPSK
     - 3, 9, 13, 7
     - 101 to 160
     - any
     - 10
   * - 16-QAM
     - 5, 9, 9, 3
     - 101 to 160
     - within 15 degrees
     - 7
   * - 64-QAM
     - 5, 10, 10, 3
     - 101 to 160
     - within 20 degrees
     - 1,411
   * - 64-QAM
     - 7, 13, 9, 3 (reset)
     - 115 to 145
     - within 8 degrees
     - 430

Other starts are not supported. With the reset gains QPSK loses its timing, and outside the table
16-QAM and 64-QAM can lock at a wrong phase or level and stay there: 15 of 192 64-QAM starts with the
reset gains, levels of 101 to 160 and each branch's phase within 30 degrees never acquired. Write each branch's
`WEIGHT_INIT` as 8 times its lane's level and the table's gains before `ENABLE`. Where the start phase
of a 16-QAM or 64-QAM link can lie further off, start it with QPSK symbols on the constellation's inner
points under `MODE` 0 and the QPSK gains, and write `MODE` and the constellation's gains before the
transmitter changes over, which acquired from every start phase in the same run.

Combiner and slicer
~~~~~~~~~~~~~~~~~~~

For each on-time slot the top adds the br values and the br_gain values of the running branches:

.. code-block:: text

   S = sum(br)        (complex, 18 bits a part)
   G = sum(br_gain)   (18 bits unsigned)

Each part of S is sliced against the thresholds 2kG, k from -3 to 3, to the nearest odd level, and
limited to +-1 for QPSK, +-3 for 16-QAM and +-7 for 64-QAM. With G = 0 the decision is the smallest
positive level and the soft value is 0. The soft value is 16 S / G rounded to the nearest integer, held
inside its decision's interval (16L - 15 to 16L + 15 for level L, so that it never decodes to the
neighbouring level) and to -127 to 127. It is computed with a truncated 13-bit reciprocal of G that is
updated in the background and may lag G by up to 32 cycles. The truncation makes the quotient up to
0.33% small, so a quotient that lies exactly halfway between two integers can round down.

Because of that lag, the symbols of the first 32 core cycles of a stream (up to eight) can use the
previous stream's reciprocal. Their decisions are exact, but their soft values are scaled by the old gain
sum. After `rst_n` that reciprocal is 0, so the first symbols of the first stream leave at the inner edge
of their intervals (33 for a level of 3, -1 for a level of -1). A decoder that weights soft values should
treat the first eight symbols of a stream as erasures.

Soft value tolerance
~~~~~~~~~~~~~~~~~~~~

The testbench compares decisions exactly, after the loops have settled, and soft values within a
tolerance T of the transmitted level times 16. T covers noise, residual loop error, and the reciprocal's
lag. With the test cases' noise and fading it is derived in section Verification.

Throughput
----------

Each branch accepts one complex sample every two core cycles, which is 58.75 Msps of capacity against
lanes of 50 Msps. Slot control fires a slot at most every second cycle. At full lane rate a new sample
arrives every 117.5 / 50 = 2.35 core cycles on average, and slot control follows that pace.

With two samples a symbol, the block emits at most one symbol every four cycles (29.4 Mbaud, or 250
symbols per 1,000 core cycles). At full lane rate it emits 25 Mbaud, which is 212.8 symbols per 1,000 core
cycles. The workload run of the testbench measures this figure, and sign-off requires at least 212.

The output link carries one byte in each `out_clk` cycle (58.75 MHz) and two bytes a symbol, which is
exactly the peak symbol rate. The link therefore never throttles the combiner. At 25 Mbaud the link is
busy in 85% of `out_clk` cycle pairs, and `out_valid` drops for one pair in about seven.

Phase loop budget
-----------------

The phase loop must close within 14 core cycles. The loop is counted from an on-time sample in the
derotator's input register to the derotator's first use of the phase that this sample's decision moved.
Every stage adds to the loop's delay, so the loop cannot be pipelined further than the table below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Running total
   * - Derotator complex multiply
     - 2
     - 2
   * - MRC weight multiply, partition output register
     - 2
     - 4
   * - Wire to the combiner input register at die center
     - 1
     - 5
   * - Four-way sum
     - 1
     - 6
   * - Slicer into the decision register
     - 1
     - 7
   * - Broadcast into the partition's decision register
     - 1
     - 8
   * - Phase error, a shift-and-add by the 3-bit decision
     - 1
     - 9
   * - Loop filter
     - 1
     - 10
   * - NCO phase register
     - 1
     - 11
   * - Sine and cosine table into the derotator
     - 1
     - 12

Two cycles remain as margin. The RTL asserts the 14-cycle bound on every on-time sample, and the workload
run fails on the first violation.

The phase correction is applied in the cycle in which it is ready, at a fixed cycle delay, and not at a
fixed count of samples. A delay counted in samples has to be 7 samples to cover the 12 cycles at the peak
slot rate of one slot every second cycle. At full lane rate slots come every 2.35 cycles on average, and
the same 7 samples then take about 16.5 cycles, which breaks the bound. At a fixed cycle delay the
correction always arrives 12 cycles after its sample. The sample that the correction first reaches then
depends on the slot schedule, and so do the soft values. The testbench compares decisions exactly and
soft values within the tolerance of section Datapath.

Clocks and clocking
-------------------

Core clock
~~~~~~~~~~

`core_clk` enters at the middle of the south edge and runs up the channel between `u_branch1` and
`u_branch3` to die center. From there short branches of about 150 um feed the clock port at each
partition's corner and the roots of the top's own subtrees. A trunk continues up the channel between
`u_branch0` and `u_branch2` to the output strip under the north pads.

A partition register is clocked about 4.5 ns after the pad, and a top register at die center would be
clocked at about 2.4 ns. Every top subtree therefore gets a delay at its root (up to about 2.1 ns at the
slow corner) so that its registers land within 0.7 ns of the partitions' registers. Without this delay the
chip-wide skew is about 2 ns, and hold from the decision register into a partition fails by about 1.5 ns.
Build the root delay from the same buffers as the partitions' trees, so that it follows them across
corners. The routed partition's tree (run route-1) came out shorter than this budget: its core
registers are clocked 1.43 to 1.51 ns after its `core_clk` port at the slow corner (0.62 to 0.66 ns
fast), and its lane registers 1.08 to 1.23 ns after its `lane_clk` port. Partition registers therefore
land about 3.7 ns after the chip's pad, and the top's root delay is about 1.1 ns rather than 2.1 ns. The kit's Liberty gives a fast-to-slow delay ratio of 0.51 for `sg13g2_buf_4` and 0.45 for
`sg13g2_dlygate4sd3_1`, so 2.1 ns of delay cells would come out about 0.12 ns short at the fast corner.

Lane clocks
~~~~~~~~~~~

Each `lane_clkN` enters on its lane's edge, in the middle of its data pads, and feeds only its own
partition. Inside the partition the clock splits at once into two capture clocks (section Lane input
timing). The rising-edge capture clock passes one `sg13g2_dlygate4sd3_1` (the `delay_line` wrapper), and
the falling-edge capture clock passes one `sg13g2_inv_2` (the `clock_invert` wrapper), because the kit has
no falling-edge flip-flop. The write side, both SRAM write clocks and the FIFO write side hang from the
rising-edge branch.

Both capture clocks arrive about 0.6 ns after the lane's other registers at the slow corner, which alone
exceeds the lane skew limit. After the tree is built, each branch of the lane tree that leaves the paths
to the two capture cells therefore gets `sg13g2_buf_4` cells at its root, until its registers are clocked
at most 0.2 ns before the rising-edge capture registers. The capture registers' own timing is unchanged,
and the data they launch into the write side gains the same time for setup.

Output clock
~~~~~~~~~~~~

`out_clk` is `core_clk` divided by two (58.75 MHz) in a divider register in the north strip. It leaves
through the same pad type as the data and is defined as a generated clock on its output port. The divider
is reset by `rst_n` and never gated, so `out_clk` stops low in reset and runs at all other times.

Clock gates
~~~~~~~~~~~

Each clock gate is a `sg13g2_slgcp_1` behind the `clock_gate` wrapper, kept with dont_touch, at the root
of the subtree that it gates. The cell is marked dont_use in the kit's Liberty, so synthesis never infers
it. In test mode `scan_en` enables every gate through its SCE pin.

.. list-table::
   :header-rows: 1

   * - Gate
     - Gates
     - Enable
     - Left ungated beside it
   * - Lane gate, one a partition (`u_write_clock_gate`, gated clock `write_clk`)
     - Word assembly, write pointer, arrival stamp, Gray write pointer, both SRAM write clocks
     - Closed once the restart request, synchronized into the lane domain, has held for a lane edge
     - Capture registers, FIFO write side, lane reset synchronizers, restart handshake
   * - Core gate, one a partition (`u_datapath_clock_gate`, gated clock `datapath_clk`)
     - Reader, pointer synchronizer, Farrow, both loops, correlator, weight, output registers, both SRAM
       read clocks
     - Closed one core edge after the branch is disabled and its restart register set
     - Branch registers, FIFO read side, core reset synchronizers, restart sequencer
   * - Top datapath gates, `u_clock_gate_combine` (`combine_clk`) and `u_clock_gate_format` (`format_clk`)
     - `combine_clk`: combiner, slicer, decision register, reciprocal and normalization. `format_clk`:
       symbol queue and the formatter's Q byte register
     - Both gates share one enable: some branch running in the slots, an on-time slot still in the
       branches' pipeline, or a symbol still in the combiner, normalization, queue or Q byte register
     - Slot control, parser and top registers, `out_clk` divider and output registers, reset synchronizers

In idle, with no branch enabled and the pipeline drained, every gate of the chip is closed: `combine_clk`,
`format_clk`, and the lane and core gates of all four partitions. Only the ungated registers switch, and
`out_clk` keeps running with `out_valid` low. A branch that is enabled but has not yet started takes no
slot, so the top gates stay closed until the first slot fires. While a stream runs, the top gates and the
gates of every running branch pass every edge of their clock, and the gates of a disabled branch stay
closed. The idle-power limit of section Budgets rests on these rules, and the project's clock-gate check
counts the edges at each gate wrapper in the testbench's idle and load windows.

The partition's idle power rests on its two gated subtrees. Both stop while the branch is disabled, the
lane subtree also stops in every branch restart, and both run while the branch runs. Both also run while
`rst_n` is low, so that a two-state simulator, which sees no edge on a reset that starts low, still loads
their reset values. The gates open and close at fixed edges of their own clocks. Core edges are counted
from the edge that takes a `BR_CTRL` write (C1), the restart register is set at C3, and lane edges are
counted from the core edge named.

.. list-table::
   :header-rows: 1

   * - Event
     - Core gated clock
     - Lane gated clock
   * - `rst_n` low
     - Runs from the second core edge after `rst_n` falls
     - Runs from the second lane edge after `rst_n` falls
   * - `rst_n` released (`ENABLE` is 0)
     - Passes core edges 1 to 3 after the release, held from edge 4
     - Passes lane edges 1 to 5 after the release, held from edge 6
   * - `ENABLE` written 1
     - Held up to C3, runs from C4
     - Runs from lane edge 3 after C3
   * - `ENABLE` written 0
     - Last edge C4 (C3 while the branch was already restarting), held from C5
     - Last edge is lane edge 3 after C3, held from lane edge 4
   * - Restart with `ENABLE` high (`LANE_RESET`, `CORE_RESET`, `slot_drop`, overrun, underflow)
     - Runs throughout
     - Passes lane edges 1 to 3 after the restart register is set, held at lane edge 4, runs again
       before the write side leaves reset
   * - Branch running (`sts_live` high)
     - Runs
     - Runs

A later event overrides an earlier one from its own first edge, so an `ENABLE` written right after the
release can keep the lane gate from closing at all. The core gate closes only with `ENABLE` low, so it
stays open through a restart with `ENABLE` high.

Insertion and skew
~~~~~~~~~~~~~~~~~~

Insertion delay is measured from the clock's pad. Core skew is taken over every core register of the chip,
top and partitions together. Lane skew is taken over every register of one lane clock. The limits are
shared out as follows (figures in ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Pad
     - Top
     - Partition
     - Margin
   * - `core_clk` insertion
     - 5.9
     - 0.7
     - 1.5
     - 2.5
     - 1.2
   * - `core_clk` skew
     - 0.7
     - none
     - 0.3
     - 0.3
     - 0.1
   * - `lane_clkN` insertion
     - 3.5
     - 0.9
     - 0.3
     - 1.8
     - 0.5
   * - `lane_clkN` skew
     - 0.5
     - none
     - none (one net)
     - 0.4
     - 0.1

The pad figures come from the kit's Liberty, slow corner. The `core_clk` pad rises in 0.13 ns at a light
load and in 0.37 ns at 0.24 pF, and the budget of 0.7 ns also covers its falling edge (0.68 ns). A lane
clock's slow path is its falling edge, 0.73 ns in the pad at the board driver's 0.29 ns slew plus 0.04 ns
in the inverter, against 0.9 ns. The top and partition figures are estimates until clock tree synthesis.
The top's figure for `core_clk` covers the trunk of about 1.6 mm from the south pads to die center. The
partition's covers its clock gate (0.19 ns at the slow corner) and the tree from the port corner to the
far corner of a 920 x 1,380 um core.

Lane input timing
-----------------

Data and frame are valid at the pins from 2.5 ns before to 2.5 ns after each lane clock edge. Each of the
13 inputs has two capture registers, one on each edge, which makes 26 capture points a lane.

The input pad is much faster on a rising edge than on a falling one. The kit's Liberty gives:

.. list-table::
   :header-rows: 1

   * - Input pad `sg13g2_IOPadIn`, 0.024 pF load
     - Slow corner
     - Fast corner
   * - Rise, at 0.12 ns input slew
     - 0.13 ns
     - 0.05 ns
   * - Fall, at 0.12 ns input slew
     - 0.68 ns
     - 0.30 ns
   * - Fall minus rise
     - 0.55 ns
     - 0.25 ns
   * - Fall minus rise, at the board driver's slew (`sg13g2_buf_4` into the pad's 0.22 pF)
     - 0.60 ns
     - 0.25 ns

The falling-edge capture clock passes the pad's falling edge and an inverter, and the rising-edge capture
clock passes its rising edge. Uncorrected, the falling-edge registers would be clocked about 0.65 ns
later than the rising-edge ones. The data-minus-clock values of a bit's I and Q registers would then differ
by that much before any wire or tree skew, which alone exceeds the skew budget.

The rising-edge capture clock therefore passes a matched delay equal to the pad's fall minus its rise plus
the inverter. One `sg13g2_dlygate4sd3_1` matches it at both corners:

.. list-table::
   :header-rows: 1

   * - From the pad's edge
     - Slow corner
     - Fast corner
   * - Rising-edge clock, pad rise plus `sg13g2_dlygate4sd3_1`
     - 0.13 + 0.58 = 0.71 ns
     - 0.05 + 0.26 = 0.31 ns
   * - Falling-edge clock, pad fall plus `sg13g2_inv_2`
     - 0.73 + 0.04 = 0.77 ns
     - 0.30 + 0.02 = 0.32 ns
   * - Residual
     - 0.06 ns
     - 0.01 ns

All 13 data inputs get equal delays placed beside their capture registers. Two `sg13g2_dlygate4sd3_1`
(1.16 ns at the slow corner and 0.53 ns at the fast corner) centre the data in the capture window, as
shown below. This count is an estimate and is set again from the routed lane tree. Each data, frame
and clock pad drives one buffer placed beside it, so that every pad sees the same small load. The pad's
delay grows by 1.2 ns/pF on a rising edge and 1.8 ns/pF on a falling edge at the slow corner, so pad
loads that match within 0.01 pF keep that term under 0.02 ns.

The per-lane skew figure takes 26 values, one for each capture register and its clock edge. Each value is
the data's arrival at D minus that edge's clock arrival at CK, both measured from the pads. The figure is
computed once for the latest arrivals and once for the earliest, and each spread must be at most 0.6 ns at
both corners. The data's own rise and fall difference is common to all 26 values of one computation and
does not enter the spread. The budget is:

.. list-table::
   :header-rows: 1

   * - Part of the spread
     - Budget
   * - Clock arrival over the 26 capture registers, with the matched-delay residual
     - 0.25 ns
   * - Data path mismatch over the 13 inputs (pad load, wire, delay cells)
     - 0.20 ns
   * - Margin
     - 0.15 ns

A capture register is a scan flip-flop (`sg13g2_sdfrbp_1`, setup 0.38 ns and hold -0.25 ns at the slow
corner, 0.15 ns and -0.11 ns at the fast corner). With the setup uncertainty of 0.6 ns and the hold
uncertainty of 0.05 ns, data-minus-clock must stay between -2.70 ns and +1.52 ns at the slow corner and
between -2.56 ns and +1.75 ns at the fast corner, before OCV. The estimate below takes 2.1 ns of lane tree
after the matched delay at the slow corner (the budget of section Clocks and clocking), half of that at the
fast corner, and 0.1 ns of wire on each data input.

.. list-table::
   :header-rows: 1

   * - Data minus clock (estimate)
     - Slow corner
     - Fast corner
   * - Earliest, without data delays
     - -2.64 ns
     - -1.27 ns
   * - Earliest, with two delay cells
     - -1.48 ns
     - -0.74 ns
   * - Latest, with two delay cells and the whole 0.6 ns spread
     - -0.22 ns
     - +0.12 ns
   * - Hold margin, setup margin, before OCV
     - 1.22 ns, 1.74 ns
     - 1.82 ns, 1.63 ns

Without data delays the hold margin at the slow corner is 0.06 ns, and the 5% OCV on a clock path of
nearly 3 ns removes it.

Output link timing
------------------

`out_data` and `out_valid` must change within 2.5 ns of the falling edge of `out_clk` at the pins, into
10 pF. All ten outputs leave through `sg13g2_IOPadOut30mA` from registers in the north strip, clocked by
one subtree, on the `core_clk` edge at which the divider takes `out_clk` low. The pad is then the only
large term. The kit's Liberty gives, into 10 pF:

.. list-table::
   :header-rows: 1

   * - Output pad `sg13g2_IOPadOut30mA`
     - Slow corner
     - Fast corner
   * - Rise
     - 4.11 ns
     - 1.83 ns
   * - Fall
     - 3.91 ns
     - 1.46 ns
   * - Data rise against clock fall
     - 0.20 ns
     - 0.37 ns

With 5% OCV on both pads the difference at the slow corner grows to 0.60 ns. The registers, their clock
and the short wires to the pads add at most 0.2 ns, so the outputs change within about 0.8 ns of the
clock's falling edge against 2.5 ns. The decoder samples on the rising edge, 8.51 ns later.

Resets
------

`rst_n` resets the whole chip. Each branch can also be restarted on its own, and every source of a
restart gives the same sequence, because a reset of one clock domain alone would leave the write and read
pointers inconsistent. The outcome at the ports is given in the Vestry-MRC interface, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Effect
   * - `rst_n`
     - Chip pin, asynchronous assertion
     - Every register of the chip, each domain released by its own two-stage synchronizer
   * - Lane reset of a branch
     - `LANE_RESET` pulse, written over the configuration bus
     - Branch restart
   * - Core reset of a branch
     - `CORE_RESET` pulse, written over the configuration bus
     - Branch restart
   * - Disable
     - `ENABLE` low
     - Branch restart, held while `ENABLE` is low, and both branch clock gates closed
   * - Drop
     - `slot_drop` from slot control after `DROP_TIME` cycles unready
     - Branch restart
   * - Overrun
     - The writer runs more than one lap ahead of the reader (section Datapath)
     - Branch restart

A lane reset or a core reset alone would break the buffer. After a lane reset alone the write pointer
would jump to 0 while the reader went on, and the reader would read up to a lap of old samples again.
After a core reset alone the reader would restart at an arbitrary fill. Both therefore restart the whole
branch. After `rst_n` every branch is disabled. A lane domain whose clock is not running stays in reset
until its clock runs. An enabled branch whose lane clock does not run is waited for at each frame tag of
the running branches, up to the 960-sample limit. Only a branch that slot control dropped is not waited
for.

A branch restart runs as follows:

1. A restart register in the core domain is set. From the same cycle the branch's output registers are
   cleared, `slot_ready`, `sts_live` and `br_valid` are low, and `slot_go` and `dec_valid` are ignored.
   The combiner drops the branch because its live flag is low.
2. The restart register asserts the reset of the core datapath (reader, pointer synchronizer, loops,
   correlator and weight) at once. It also asserts the reset of the write side asynchronously through
   the write side's reset synchronizer, so the write pointer is clear by the next lane clock edge, even
   with the lane clock stopped.
3. The write side's reset is synchronized back into the core domain. The restart register clears once
   that synchronized reset has been seen and its source has ended.
4. The write side leaves reset on the second lane edge after that and stores the next lane word as
   sample 0. The reader and its pointer synchronizer leave reset on the second core edge and count from
   pointer 0.
5. The reader acquires the first frame tag that it holds, `sts_live` rises, and the branch joins in the
   on-time slot of the running branches' next frame tag (section Joining running branches).

Lane capture, the control-word FIFO and the branch registers are never touched by a restart. The SRAMs
keep their contents, but the reader never reads a word that was written before the restart. The write
enable and address registers of each SRAM are cleared by the write side's reset, which a restart
asserts from a register on the lane clock, so they change only just after lane clock edges and the
timer checks their setup and hold at the SRAM pins. Only `rst_n` changes them at an arbitrary moment,
and no word written before `rst_n` is ever read.

A branch whose lane clock has stopped stays in step 4 with `sts_live` low. Unless slot control dropped
it, the running branches wait for it at each of their frame tags, up to the 960-sample limit (section
Joining running branches). A running branch whose lane clock stops becomes unready, and slot control
drops it after `DROP_TIME` cycles.

Joining running branches
~~~~~~~~~~~~~~~~~~~~~~~~

The running branches drain the backlog that a later lane gave them as soon as that lane's branch leaves.
They read 58.75 Msps against 50 Msps arriving, so 300 samples drain in about 34 us. A branch that joined
them at the next on-time slot after its own tag would be paired with the symbols that the others read at
that moment, 150 symbols off for a path 300 samples later. Slot control therefore lets a branch join only
in the on-time slot that reads the running branches' next frame tag, and it holds them before that slot
until every enabled branch that is not running has `sts_live` and `slot_ready` high. The hold starts
again at every tag until the branch has joined, except after a hold that ended at the limit (below). A
hold that ends with the join adds to the running branches' buffers at most the differential delay of the
waiting lane, below 880 samples.

The reader carries the tag bit of every sample through its line. An on-time slot takes the tag bits of the
first three samples (x[b-1] to x[b+1]), so each tag is reported for exactly one slot, which is within one
sample of the symbol that the tag marks. `slot_tag[0]` reports that the next slot is that slot and
`slot_tag[1]` that the slot after the next one is, seen through the step that the next slot applies. Of
two consecutive slots only one is on time, so the two bits are never set together for a tag. Slot
control reads `slot_tag` straight from the partition's output register, without a register of its own,
so that a slot fired two cycles earlier is the only one not yet seen at the port. It then uses bit 1, and
bit 0 otherwise. The path from the partition's output register through the hold logic into `slot_go` is
one cycle and stays within the top's share of 5.5 ns (section Budgets). A tag whose samples reach the line
only after the report is not reported at all. The hold is then missed and the branch joins at a later
tag, because a branch that waits longer than the buffer holds overruns and acquires the next tag.

The hold must end if the waiting branch never brings its tag. A running branch sets both bits of
`slot_tag` while its write side is 960 or more samples ahead of its reader, which is above the largest
differential delay and below an overrun, and it reports no tag then. Slot control ends the hold in the
first cycle in which any running branch reports this limit, in whichever on-time slot that branch reports
the tag. The branch with the most backlog therefore ends the hold before it can overrun, and a hold that
ends at the limit lasts until that branch's write side is 960 samples ahead. A branch that slot control
dropped is not waited for until it acquires a tag again, because its lane clock may have stopped.

After a hold that ended at the limit, the running branches are still up to 960 samples ahead at their
next tags, since they drain their backlog at 8.75 Msps at most. A waiting branch whose lane leads theirs
would wait at such a tag for their backlog plus its lead and could overrun before they arrive, and a hold
there would run to the limit again, at every tag. Slot control therefore holds at no tag from the limit
until the backlog has drained. It takes the drain from the `slot_ready` of each running branch, counting
falls that come within 15 cycles of the one before, and the fourth such fall of one branch ends the
block. A drained branch at full lane rate lets `slot_ready` fall every 5 to 9 cycles, because it waits
for each pair of samples. With backlog, `slot_ready` falls for one cycle only when a slot takes a forward
step, which takes two samples, and not for every such slot. With `LAGS` = 4 the correlator steers only
backward, so forward steps come from timing wraps alone, one for each sample of drift. Four falls within
15 cycles of each other would need four wraps within about 11 symbols, a drift far beyond the timing
loop's integral limit of a sixteenth of a sample a symbol. A lane whose clock stops gives one long fall
and a drop. Until the block ends, a waiting branch joins only at a tag where it is already live and
ready. A leading branch that overruns while it waits acquires a later tag and joins at the first one at
which the running branches' backlog plus its lead is below 1,024 samples. Once the backlog has drained, a
hold for a branch that acquired the held tag ends with the join, with no running branch more than the
differential delay ahead, so below the limit. A hold reaches the limit only when the waiting branch has
acquired a later tag than the held one, or lost its tag.

Frame marks may differ by up to `LAGS`/2 samples between lanes, so once its correlator has steered, a
branch can report each tag one on-time slot before or after the others. Slot control therefore takes
the first on-time slot that any running branch reports as the tag slot, holds there and lets a waiting
branch join there.

Before the start there is no running branch to hold. When the enable falls between the tags of one frame
on different lanes, the branches of the earlier lanes acquire the next frame's tag and the later ones this
frame's. A later branch then waits the tag spacing less the differential delay, more than
2,048 - 880 = 1,168 samples, overruns after 1,024 and acquires the next tag, so every branch starts on
the same frame.

Test and scan
-------------

Shift mode runs every clock pad at 25 MHz with `test_mode` and `scan_en` high. There are 8 chains:

.. list-table::
   :header-rows: 1

   * - Chain
     - Contents
     - Clock
   * - 0 to 3
     - Lane chain of `u_branch0` to `u_branch3`
     - `lane_clk0` to `lane_clk3`
   * - 4 to 7
     - A segment of top core registers, a lockup latch, then the core chain of `u_branch0` to
       `u_branch3`
     - `core_clk`

The lockup latch (`sg13g2_dllrq_1`) at each join is open while the top segment's clock is low. It passes
the top's last bit on only after that clock falls, which gives the partition's first register half a
cycle of hold margin against the skew between the delayed top subtrees and the partition trees.

The falling-edge capture registers lead their lane chain. A falling-edge register placed after a
rising-edge one would copy its predecessor within the same cycle and could never hold a bit of its own. No
chain ends on the first stage of a synchronizer.

The tester may change `scan_in` up to 20 ns after a rising edge of the 25 MHz clock, which is the falling
edge at which the first register of a lane chain captures. That register alone would have no setup time.
The layout flow therefore places a lockup latch (`sg13g2_dllrq_1`, open while `lane_clk` is low) between
the chain's input and its first register. The latch closes at the rising edge and holds the bit through
the high phase, and the first register takes it at the next falling edge. A bit that the tester applies
after rising edge k reaches the first register at the falling edge of cycle k + 1. The latch holds no bit
of its own, so a lane chain still takes one shift cycle for each register, and the tester sees the same
chain length and the same `scan_out` as without it. The figures below are the kit's Liberty at the
smallest slew and load, before wires and tree skew.

.. list-table::
   :header-rows: 1

   * - Check
     - Slow corner
     - Fast corner
   * - Latch setup at the rising edge: 20 ns less the latch's setup (0.15 and 0.06 ns)
     - 19.8 ns
     - 19.9 ns
   * - Latch hold at the rising edge: the input budget's 0.2 ns less the latch's hold (-0.13 and -0.04 ns)
     - 0.33 ns
     - 0.24 ns
   * - First register's setup at the next falling edge, 40 ns after `scan_in` settles: 40 ns less the
       latch's D to Q (0.29 and 0.13 ns) and the register's setup (0.35 and 0.14 ns)
     - 39.4 ns
     - 39.7 ns
   * - First register's hold at the falling edge, as the latch opens again: the latch's gate to Q (0.24 and
       0.11 ns) less the register's hold (-0.22 and -0.09 ns) and the inverter that clocks the register
       later (0.04 and 0.02 ns)
     - 0.42 ns
     - 0.18 ns

Setup has at least half a period to spare at both places, so the latch meets the case. The hold at the first
register is a race at the falling edge between the latch's opening and the register's capture, and 0.18 ns
at the fast corner is what skew between the two clock pins may take. The latch must therefore sit beside
the first register, on the same lane clock branch. The margin with the real wires, the pads and the
tester's window needs the routed chip in shift mode, which is not built yet, so the check is left to the
chip's shift-mode sign-off (setup and hold in mode `shift` at both corners).

In test mode every reset synchronizer is bypassed by `rst_n`, and every clock gate is enabled by
`scan_en`. The branch restart is blocked in test mode whatever its source. Shifting through the registers
of `BR_CTRL`, the restart register or slot control therefore resets nothing.

Floorplan
---------

Array
~~~~~

The four partitions form a 2 by 2 array, each orientation chosen so that the port corner faces die
center:

.. list-table::
   :header-rows: 1

   * - Instance
     - Position
     - Orientation
     - Lanes
   * - `u_branch0`
     - north-west
     - R0
     - lane 0, west edge
   * - `u_branch1`
     - south-west
     - MX
     - lane 1, west edge
   * - `u_branch2`
     - north-east
     - MY
     - lane 2, east edge
   * - `u_branch3`
     - south-east
     - R180
     - lane 3, east edge

The partitions in each row are at most 60 um apart, and the channels between them are plain routing.
A horizontal band of 240 um between the rows holds the top's own logic. The combiner, the slicer and the
decision register sit at die center, about 150 um (Manhattan) from each partition's port corner. A strip
under the north pads holds the output registers and the `out_clk` divider, and a strip above the south
pads holds the reset synchronizers.

Partition
~~~~~~~~~

The partition's core is sized as (standard-cell area + 2 x 150,650 um2) / 0.52, close to 1 by 1.5 and
taller than wide. The SRAM's area of 150,650 um2 (685.49 x 219.77 um) comes from the kit's Liberty and
LEF. The first estimate of the standard-cell area is about 358,900 um2, which is 17,000 cells at about
21 um2 each. That gives 1,269,600 um2, or 920 x 1,380 um. At RTL freeze the routed standard cells of
run signoff-3 (394,803 um2) replace the estimate. With both SRAMs (301,300 um2) they give 1,338,660 um2,
or 944.7 x 1,417.0 um, which is 944.64 x 1,417.50 um on the site and row grid. That core is now fixed
in the flow's settings, so it no longer moves with each synthesis. A 3.84 um and 3.78 um margin on each
side gives a die of 952.32 x 1,425.06 um (1,357,111 um2).

In the partition's own frame (R0), one SRAM lies along the north edge unrotated (R0), and the other lies
along the south edge mirrored (MX). The SRAM's signal pins lie along one long edge (its south edge in
R0), so both pin rows face the middle band of 1,417.5 - 2 x 219.77 = 978 um, where the logic sits. The
SRAMs sit against the west edge. The 944.6 - 685.49 = 259 um beside the south SRAM's east end hold the port
corner. The capture registers cluster at the west edge beside the lane ports. The datapath flows from the
read side in the middle toward the port corner. In R0 the lane ports sit on the west edge, centred on the
lane's pads, and every other port sits at the south-east corner.

Die and pads
~~~~~~~~~~~~

The kit's ring takes 320 um on each side (a 70 um seal-ring offset, a 70 um bond pad and the 180 um I/O
cell). The I/O cell is 80 um wide in the kit's LEF, which sets the pad pitch.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
     - Result
   * - Die width
     - 2 x 320 ring + 2 x 55 core ring and margin + 2 x 952.32 partitions + 60 channel, rounded up
     - 2,715 um
   * - Die height
     - 2 x 320 ring + 2 x 105 north and south strips + 2 x 1,425.06 partitions + 240 band, rounded up
     - 3,941 um
   * - Pad sites, north and south
     - (2,715 - 2 x 320) / 80
     - 25
   * - Pad sites, west and east
     - (3,941 - 2 x 320) / 80
     - 41

.. list-table::
   :header-rows: 1

   * - Edge
     - Signals
     - Supplies
     - Used of sites
   * - South
     - 20 (`core_clk`, `rst_n`, `test_mode`, `scan_en`, 8 scan inputs, 8 scan outputs)
     - 4 (one each of core VDD, core VSS, I/O VDD, I/O VSS)
     - 24 of 25
   * - West
     - 28 (lanes 0 and 1, 14 each)
     - 8 (two each)
     - 36 of 40
   * - East
     - 28 (lanes 2 and 3, 14 each)
     - 8 (two each)
     - 36 of 40
   * - North
     - 10 (`out_data[7:0]`, `out_valid`, `out_clk`)
     - 8 (two each)
     - 18 of 25

Each lane's clock pad sits in the middle of its 13 data and frame pads, and the lane's four supply pads
sit at the ends of its group. The north edge gets eight supply pads because its ten 30 mA drivers switch
together into 10 pF.

Power grid
----------

Each partition has Metal1 rails, Metal5 straps and TopMetal1 straps, and its TopMetal1 straps are its
supply pins. Metal5 crosses each SRAM's supply pins, which are on Metal4. Partitions route signals on
Metal1 to Metal5. The top has a core ring and TopMetal2 straps, with connections down to the partitions'
TopMetal1 pins, and routes signals up to TopMetal1. Core and I/O supply pads sit on every side.

Static IR drop is limited to 3% on each rail. The drop at a partition's cell is the top's drop from the
pads to the partition's pins plus the partition's own drop from its pins to the cell. The limit is
therefore shared out as 1.0% for the partition and 2.0% for the top (12 mV and 24 mV at the nominal
1.2 V), and each level is signed off against its own share.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget and derivation
   * - SRAM read
     - Clock-to-output is 6.6 ns at the slow corner (the kit's Liberty, 0.06 to 0.11 ns clock slew,
       5 to 10 fF load), and 6.93 ns, about 7.0 ns, with 5% OCV. The period of 8.51 ns less 0.26 ns of setup
       uncertainty, 6.93 ns and the 0.38 ns setup of the capture register leaves 0.94 ns. The wire and
       the OCV on the unshared clock paths take about 0.2 ns, which leaves about 0.7 ns for skew between
       the SRAM's read clock and its capture registers. `B_DOUT` therefore goes straight into registers
       beside the pins.
   * - SRAM hold
     - The kit's Liberty, slow corner, requires 1.03 ns of hold on write data, 0.85 ns on address and
       about 0.45 ns on the enables (0.39 ns, 0.34 ns and 0.24 ns at the fast corner). A launching
       register gives 0.33 ns at the slow corner with OCV. A data or address pin therefore needs up to
       about 0.85 ns more, which is two `sg13g2_dlygate4sd3_1` (1.1 ns with OCV) placed at the pin, and
       an enable pin needs one. This applies to 86 write-side pins (32 data, 9 address and 2 enables on
       each SRAM) and 22 read-side pins (9 address and 2 enables on each), about 210 delay cells a
       partition. The SRAM's setup on data and address is negative and the write side has a 20 ns
       period, so the delay costs no setup margin.
   * - Decision broadcast
     - About 150 um from die center to each partition's port corner, in one cycle of 8.51 ns, so setup
       has several ns of margin. Hold is met once the top's subtrees land within 0.7 ns of the partitions'
       registers (section Clocks and clocking), with hold repair in the band for the rest.
   * - Lane inputs
     - Data valid 2.5 ns either side of each edge, both skew spreads at most 0.6 ns (section Lane input
       timing).
   * - Output
     - Change within 2.5 ns of `out_clk`'s falling edge into 10 pF, about 0.8 ns used (section Output link
       timing).
   * - Core insertion
     - 0.7 ns pad, 1.5 ns top, 2.5 ns partition, against 5.9 ns, with the top's leaves delayed to match
       (section Clocks and clocking).
   * - Lane insertion
     - 0.9 ns pad on the falling edge, 0.3 ns top, 1.8 ns partition, against 3.5 ns.
   * - Cells
     - About 17,000 a partition and about 12,000 of the top's own, so 4 x 17,000 + 12,000 = 80,000 as
       placed and 29,000 unique (estimates). The first synthesis of the partition gave 23,684 cells with
       `LAGS` = 4, 25,086 with 8 and 27,238 with 16 (buffers included), so `LAGS` is 4, the value
       nearest the planned size. With 4 lags the correlator sees -2 to +1 samples, so it steers a
       branch that is a whole symbol early but leaves one that is a symbol late to the timing loop.
   * - Idle power
     - Standard-cell power with the lane clocks running, every branch disabled and no samples, at most
       15% of the power with four branches tracking, from testbench activity. In idle only the ungated
       registers and the trunks up to the gates switch. A partition keeps about 540 registers ungated
       (mostly the 384 bits of the FIFO on the 50 MHz lane clock) against about 3,600 at full load, which
       is about 9% of its clock-pin load weighted by frequency. The datapath's switching, which stops in
       idle, adds to full load only. Leakage is at most a few nW a cell in the kit's Liberty, well under
       1 mW for the chip. The idle figure is therefore estimated at 5 to 10%. The register counts are
       estimates until the first synthesis.

Rules the front end must follow
-------------------------------

The design relies on the front end for the following. The exact form of each rule at the pins is in the
Vestry-MRC interface, sections Lane word and Configuration packets.

- Every lane runs at 50 MHz at most and meets the input window of section Lane input timing.
- All four lanes carry the same average sample rate, from one sample clock in the front end. Slots take
  one sample from every running branch, so a lane that runs faster fills its buffer until it overruns.
- The frame tag marks the same transmitted frame position on every lane within `LAGS`/2 samples, because
  acquisition aligns the branches on their tags and the correlator tracks only within that window.
- Frame tags are more than 2,048 samples apart, twice the buffer's depth. A branch that acquired a tag
  that another lane lost before the enable then overruns before the next tag arrives (section Joining
  running branches).
- The differential delay between the earliest and the latest lane stays below about 880 samples
  (17.6 us). The earliest branch holds that many samples more than the latest, and while slot control
  waits `DROP_TIME` cycles for an unready branch (109 samples at the default of 256 cycles) it must not
  overrun its 1,024 samples. A larger `DROP_TIME` shortens this range.
- Packets are sent on lane 0 as consecutive lane words, and a stand-in never falls inside the Farrow
  window of a frame tag.

Verification
------------

The self-checking testbench is written from this specification and the Vestry-MRC interface, and the
Vestry-MRC verification plan lists its runs and checks. The tolerance T of section Datapath depends on the
test cases' noise and fading, so its value and derivation for each case are given in the verification
plan.

The sign-off command checks timing, power grid, layout and the testbench. The project's own scripts check
the figures that it does not measure:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - Floorplan check script
     - Pad sites per edge, partitions inside the core, channel widths, utilization, macro orientation,
       pin sides, routing layers
     - section Floorplan
   * - Per-lane skew script
     - Latest and earliest spread of the 26 data-minus-clock values of each lane, both corners
     - 0.6 ns
   * - Flat timing and clock insertion and skew script
     - Setup and hold across the hierarchy, insertion and skew of every clock, both corners, both modes
     - section Clocks and clocking
   * - Idle-power script
     - Idle standard-cell power against four-branch load, both corners, from testbench activity
     - 15%
   * - Clock-gate check
     - Edges that each clock gate passes in the testbench's idle and load windows, on the RTL
     - none in idle, every edge at load (section Clocks and clocking)
   * - Scan shift simulation
     - A pattern shifted through every chain and out unchanged
     - no bit lost
   * - Cell count at first synthesis
     - Cells of the partition and of the top, with the chosen `LAGS`
     - section Budgets

The design review's findings and the run that covers each are listed in the Vestry-MRC design review.
