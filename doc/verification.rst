Vestry-MRC verification
=======================

The chip is tested at its pins by the self-checking testbench `mrc_tb`, written from the documents
Vestry-MRC interface and Vestry-MRC specification. A Python model makes the stimulus of four fading
branches and the expected symbols, and it runs the specified datapath on the same samples to find how
long the loops take to settle and how far the soft values stray. The testbench drives the lanes from the
model's files, configures the chip through packets on lane 0, and checks every byte on the output link.

Running the testbench
---------------------

You regenerate the cases with one command from the project root. The cases come from fixed seeds, so the
files are identical on every run, and the command stops with an error if the datapath model does not
settle inside the budget of a case.

.. code-block:: text

   python3 model/make_cases.py

The simulator reads `tb/files.f`, which lists the kit's cell, SRAM and pad models, the RTL and the
testbench. Each run is chosen by a plusarg, and the core period by `+period_ns` (8.51 ns by default).
The runs start from the project root, because the case files are read by relative path.

.. code-block:: text

   verilator --binary --timing -Wno-fatal --top-module mrc_tb -f tb/files.f
   obj_dir/Vmrc_tb +test=workload +period_ns=8.51

Every run prints its progress every 500 symbols. The last line is `BENCH PASS`, or `BENCH FAIL` after
the first twelve errors have been listed. A watchdog ends a run at 3 ms of simulated time, and every wait
for symbols has its own time limit.

Stimulus
--------

Each case holds a stream of square-QAM symbols (QPSK, 16-QAM or 64-QAM) at two samples a symbol with
raised-cosine pulses (roll-off 0.5). Each branch has its own path:

- a complex gain that fades slowly (10% in magnitude, 2 degrees of phase wander),
- a Doppler offset of up to 1e-5 cycles a sample and a start phase within 30 degrees,
- a fractional timing offset of up to 0.45 samples (0.15 in the 64-QAM case, where the interpolant's
  own error would dominate) and an integer delay of up to 880 samples,
- a drift of 2.5e-4 samples a sample on one branch of the delay case, and of 4e-4 on every branch of
  the single case,
- complex Gaussian noise at 22 dB (QPSK), 30 dB (16-QAM) or 32 dB (64-QAM) a branch.

The level of a symbol is 128 lane steps at unit gain, and samples are clipped to +-2047. Every lane
carries a frame tag every 2,400 samples (2,050 in the single case) on the on-time sample of the same
transmitted symbol. The generator refuses tags 2,048 samples apart or closer, and for the rejoin case it
predicts, from the acquisition and overrun rules, the frame on which the branches start. The
expected output starts at the symbol of the first frame tag after the branches are enabled.

A case folder in `tests/cases` holds these files, each readable by `$readmemh`:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - `lane0.hex` to `lane3.hex`
     - One lane word a lane cycle: I in [11:0], Q in [23:12], R in [24], F in [25]
   * - `expect.hex`
     - One transmitted symbol a line, level codes c = (level + 7) / 2, I in [2:0] and Q in [6:4]
   * - `params.hex`
     - Symbol counts, mode, settling counts, tolerances, tag positions, safe enable windows, packet table
   * - `packets.hex`
     - Control words of every packet that the runs send, in the interface guide's format

.. list-table:: Cases
   :header-rows: 1

   * - Case
     - Mode
     - Lane cycles
     - Paths
     - Register settings
   * - `workload`
     - 64-QAM
     - 6,309
     - gains 1.0, 0.8, 0.65, 0.9
     - reset values
   * - `qpsk`
     - QPSK
     - 8,208
     - gains 1.0, 0.6, 0.55, 0.5
     - `TKP` 5, `TKI` 9, `WMU` 8
   * - `packets`
     - 16-QAM
     - 7,708
     - gains 0.7, 1.0, 0.85, 0.75
     - `TKP` 5, `TKI` 9
   * - `single`
     - QPSK
     - 8,629
     - gains 1.0, drift +-4e-4, 34 dB
     - `TKP` 3, `TKI` 7, `PKP` 8, `WMU` 8
   * - `delay`
     - QPSK
     - 6,388
     - delays 0, 310, 620, 880; branch 1 tagged 2 samples late, branch 2 drifting
     - `TKP` 5, `TKI` 9, `WMU` 8, `CWIN` 7
   * - `rejoin`
     - 64-QAM
     - 8,808
     - four gains of 1.0, branch 2 delayed 300 samples, 34 dB
     - reset values

`WEIGHT_INIT` of each branch is set to its nominal gain (1,024 per unit). The QPSK and 16-QAM cases
raise the timing loop's gains because `>>>` rounds toward minus infinity. With `TKI` at 13 the timing
error of those constellations is mostly smaller than 2^13, so the integrator gains about -0.5 a symbol
and walks the sampling point away. This happens in the datapath model as well, so the reset values of
`TIMING_GAIN` suit 64-QAM at this signal level only.

Runs
----

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Case
     - What it does and checks
   * - `+test=workload`
     - workload
     - Four branches tracking at full lane rate for 2,950 symbols. Prints
       `FIGURE symbols_per_kcycle` over symbols 400 to 2,900 and fails below 212.0. Its activity is
       the one used for power.
   * - `+test=idle`
     - qpsk
     - Lane clocks run with static data and every branch disabled for 1,200 core cycles. `out_valid`
       must stay low and `out_clk` must keep running. Prints `FIGURE idle_start_ns` and
       `FIGURE idle_end_ns`. Samples then flow, the branches are enabled and 800 symbols are checked.
       Both stretches are windows of the clock-gate check (section Clock gates).
       Exact phases follow (section Exact soft values): four branches in QPSK with the NCO turning a
       quarter cycle a slot, four branches in 64-QAM with a half cycle, then each branch alone in 64-QAM
       in the order 1, 2, 3, 0. Each next branch is enabled while the previous one runs alone, so it
       must join at the tag that this one branch reports, and the previous one then leaves. Branch 3
       leaves through a drop, with its lane clock stopped, so that no packet on lane 0 voids a symbol
       while branch 0 runs alone. A branch that failed to join would leave the stream stopped there.
   * - `+test=chip_reset`
     - qpsk
     - Nine releases of `rst_n` at three phases of `lane_clk0` and three of `core_clk`, then a
       `CORE_RESET` and a `LANE_RESET` of branch 3 with lane 3's tag placed at its first sample (section
       First transfer after reset). The case then starts over.
       `rst_n` is asserted for 30 core cycles in mid-traffic. `out_clk` and `out_valid` must stay low.
       The enable packet's header goes out in the first lane cycle after lane 0's synchronizer
       releases (the third rising edge after release), and the stream must restart at frame 1. Four
       exact phases follow, each with one lane tagged a symbol late, so that its correlator must steer
       it into place, and with lone control words on that lane before the steer. Last, branch 2 runs
       alone with the correlations of two lags tied (section Correlator tie at the chip).
   * - `+test=branch_reset`
     - qpsk
     - `CORE_RESET` of branch 1 about 600 samples before the tag of frame 1, later `LANE_RESET` of
       branch 2, each in mid-traffic. The symbol stream must go on without a lost, repeated or wrong
       symbol while the branch restarts and rejoins. The lanes have no differential delay, so the hold
       at the rejoin must leave no gap longer than 100 lane cycles. A branch that never joins holds the
       others for 960 samples at every tag. In between, lane 1's clock stops with about 700 samples
       written since branch 1's restart (section Restart with a stopped lane). Last, `rst_n` restarts
       the chip twice for a hold with unequal backlog (section Hold with unequal backlog).
   * - `+test=enable`
     - qpsk
     - Branch 3 is disabled and enabled again in mid-traffic with the stream unbroken. Every branch is
       then disabled, the stream must stop within 120 core cycles with `out_clk` running, and after
       the enable it must restart at frame 2. Both pauses are windows of the clock-gate check. Four bit-exact segments follow, one for each branch alone
       (section Bit-exact segments of the chip).
   * - `+test=packets`
     - packets
     - Malformed headers (command, count 0 and 9, target, reserved bits) and a lone continuing word,
       a packet cut short by the timeout, an incomplete packet ended by a new header, addresses beyond
       the registers, a packet of eight zero words to each of targets 5 to 14, 24 control words that
       overflow the FIFOs of lanes 1, 2 and 3, and four packets back to back, each behind a packet to a
       target that names no register, the last of which disables every branch. All are sent during
       full-rate traffic.
       `core_clk` then stops while a packet on lane 0 overflows its FIFO, the enable follows the cut
       packet, and the stream must restart at frame 2. Last, `core_clk` stops again while 38 control
       words arrive on lane 0, and a disable must stop the stream (section Overflow on lane 0).
   * - `+test=delay`
     - delay
     - Differential delays across the buffer's range, one branch tagged a symbol late so that the
       correlator must steer, and one drifting branch that the timing loop follows. 2,400 symbols.
   * - `+test=pacing`
     - qpsk
     - Lane 3 runs at 20.06 ns and its clock pauses for 1 us (an underrun shorter than
       `DROP_TIME`). The output rate over symbols 1,200 to 2,400 must match lane 3's rate within
       -0.5% and +0.2%, with every symbol present. Lane 3 then pauses 16 times for 120 to 570 ns at
       different slot phases, so that branch 3 runs out of samples each time. Every symbol must come in
       order, and no gap may exceed the longest pause by more than 40 core cycles.
   * - `+test=lane_stop`
     - qpsk
     - `DROP_TIME` is written to 100 and lane 0's clock stops for 8 us, 600 samples before the tag of
       frame 1. The longest gap between symbols must lie between 16 cycles less and 64 cycles more than
       `DROP_TIME`. Branch 0 then lags by 400 samples. It acquires the tag of frame 1 after the others
       have passed it, overruns while it waits and acquires the tag of frame 2, where the others must
       hold for it: the longest gap there must lie between 6 and 10 us. Lane 1's clock then stops until
       after the tag of frame 3, with the same `DROP_TIME` check, and restarts. Two exact phases with
       `WEIGHT_INIT` below the lanes' gain follow on branches 0, 2 and 3 (section Exact soft values),
       600 symbols of QPSK at frame 4 and 600 of 16-QAM at frame 5, so that the sum passes the top
       level's threshold.
   * - `+test=single`
     - single
     - Each branch alone carries the stream for one frame (branches 1, 2, 3 and 0 in turn), each
       start on the next frame tag. With one branch, a fault in that branch's datapath, loops or
       reader shows at once, and the tolerance is 6 steps. The drift makes the timing loop step the
       reader both ways. While branch 0 is off, the branch registers are rewritten with their own
       values and every malformed header is sent (targets 5 to 14, every command but 0xA, counts 0
       and 9 to 15), each of which would stop the running branch if it were written.
   * - `+test=overrun`
     - qpsk
     - Lane 3 runs at 16 ns, so its buffer overruns after about 4,000 samples and the branch restarts.
       The other three branches carry the stream without a wrong symbol.
   * - `+test=rejoin`
     - rejoin
     - The enable falls after the first tag of lanes 0, 1 and 3 and before lane 2's, and the stream must
       start on frame 1, the frame that the case generator predicts. Four packets put their first word on
       an on-time sample of lane 0. `LANE_RESET` of branch 2 follows while the others still hold its
       300 samples of backlog, and the stream must go on with every decision exact when branch 2 rejoins.
       The longest gap is printed and must stay below 1,024 lane cycles. Then `rst_n` ends while a packet
       is on lane 0, only the enable follows, and the stream must restart at frame 3. Last, `rst_n`
       restarts the chip for a leading branch after a hold at the limit (section Hold with unequal
       backlog).

The packets whose loss or wrongful acceptance would otherwise go unseen are built to show at the pins.
A packet to a target that names no register carries zeros from address 0. Written to any branch it would
clear `BR_CTRL` and stop the stream, and written to the top it would set `MODE` to QPSK and break the
16-QAM decisions. The packet after it must still be taken, and the burst's last one is the disable.
Every malformed packet would disable all branches if it were written, so the stream would stop. The
word after the timeout would clear `TIMING_GAIN`, and a header taken as data would write 0xF001 there,
both of which throw the timing loop off within a few symbols. The incomplete packet is followed by
packets that disable and enable every branch. The back-to-back burst ends in a disable, and the enable
follows the packet cut on lane 0. Each time the stream must stop and restart at the next frame, which
shows that the packets were parsed.

In the rejoin case all four paths have the same gain, so a symbol that counted a stand-in in the gain sum
would be sliced one level high at level 7, and a branch that rejoined out of step would put a quarter of
the sum on the wrong symbols. Both break 64-QAM decisions at once. The case runs with the registers' reset
values, so no configuration follows `rst_n`. The packet cut by the release has a header that addresses
nothing, and each pair of its data words, taken as a packet of its own, would write `MODE` = 0 and slice
every later symbol as QPSK.

Overflow on lane 0
~~~~~~~~~~~~~~~~~~

The parser reads lane 0's FIFO faster than a lane fills it, so the packets run stops `core_clk` (low,
between two of its cycles) to overflow it, twice. `out_clk` pauses with `core_clk`, so its period is not
checked across the pauses. Each time, `core_clk` restarts two lane cycles after the last word that must
find the FIFO full, which is later than the synchronizer can show room for it, and the words after it
arrive while the parser makes room. The interface guide requires the FIFO to drop every continuing word
after a lost one up to the next first word, so these words must have no effect either.

The first overflow comes while every branch is disabled, and it sets `ctl_overflow`. The FIFO keeps 14
continuing words and the header and first data word of a packet of eight data words to every branch from
`PHASE_GAIN` on. Its second data word, `WEIGHT_GAIN`'s own value, finds the FIFO full, and its six later
data words follow, the last four after `core_clk` has restarted. The enable comes right after them, and
the stream must restart at frame 2. The later data words are 0x4000 each, which sets `WMU` to 0,
`WEIGHT_INIT` to 16 times its nominal value or `FREQ_INIT` to a quarter cycle a sample. A FIFO that stored
the ones that found room would have them written from `WEIGHT_GAIN` on, and the restarted stream would
lose its decisions. The first data word is its register's own value, because the parser may discard it
when `ctl_overflow` rises.

The second overflow comes in the running stream, with `ctl_overflow` already set. The FIFO keeps 14
continuing words and the first two words of a packet of four data words from `BR_CTRL` on, whose first
data word only sets `ENABLE` again. Among the 22 words that find it full, or follow a word that did, is a
packet that would disable every branch, and the last six continuing words arrive after `core_clk` has
restarted. If the FIFO showed or stored any of them, or showed a kept word twice, the packet's missing data
words would clear `TIMING_GAIN`, `PHASE_GAIN` and `WEIGHT_GAIN`, or the disable would be parsed, and the
stream would stop or lose its decisions. A disable at the end of the run must then stop the stream, which
shows that the first packet after the gap is parsed.

On the FIFO that dropped only the words that found it full (commit 05c86bb), the first overflow fails the
decisions from the 96th symbol after the restart, the first that is compared. With the first overflow
left out, the second one fails them from 15 symbols after it.

Exact soft values
~~~~~~~~~~~~~~~~~

In an exact phase the bench stops the stream, rewrites every lane from a few symbols ahead of its current
position, and starts the branches again at the next frame tag with `WEIGHT_INIT` of 2,047 k, `WMU` 15 and
`FREQ_INIT` of 0x4000 or 0x8000 (a quarter or a half cycle a slot). Each on-time sample carries 256 k d
for the transmitted level d, turned by the NCO's angle in its slot, and each mid sample is 0. The
bench's own generator writes new symbols of the phase's mode from there on. Then

- the interpolant at mu = 0 is the sample itself, and y = 8 x,
- z = 2,047 k d, the timing error is exactly 0, and the phase error and the weight update are 0 up to
  the sine table's rounding,
- br = W 2,047 k d >>> 13 and br_gain = W^2 >>> 13 for W = `WEIGHT_INIT`, so the bench knows S and G,
- every soft value is round(16 S / G), limited as the specification says.

The bench compares every soft value from 12 symbols after the start (300 when a lane is tagged late),
outside the usual windows around control words, and every decision from the first symbol. The sine
table is 6, not 0, at the quadrant angles, which turns z slightly. In QPSK this never moves a soft value.
In 64-QAM it moves the phase loop and the weight enough that levels 3 to 7 may stray by one step over a
long phase, so those alone are allowed one step, and level 1 stays exact. A slot's own sample is turned
by the angle after that slot's step, so the first on-time sample after a start is turned by
`FREQ_INIT`. The interpolant is exact only at mu = 0, so the lanes have no differential delay and the
QPSK case, whose tags are evenly spaced, serves as the base.

The lane_stop run has two exact phases with `WEIGHT_INIT` below the lanes' gain, so that S / G is about
three times the level in QPSK (k = 4) and 1.6 times the level in 16-QAM (k = 2). The weight then grows
toward the lanes' gain by a few percent in each phase, which leaves every QPSK soft value at an end of
its interval, so those are compared exactly (+-31). In 16-QAM the inner levels move with the weight, so
the phase compares decisions and intervals and counts the parts at the top level's interval end
(+-63), which must be at least 200. Branch 1 takes no part, because its lane runs 1,800 samples behind
the others after its stop.

A single branch alone puts a fault of its own straight into the soft value, where four branches would
dilute it four times. A lane tagged two samples late must be steered by its correlator, and the soft
values are exact only once it has been.

Bit-exact segments of the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The exact phases pin the soft values only at the quadrant angles, where the loops hardly act. The enable
run adds four segments of 320 symbols from the case `chip_exact`, in which each branch alone follows a
path that the phase loop and the weight must pull in, and every soft value is known from the datapath
model. As in the partition's bit-exact segments, the on-time samples are noise-free levels turned at a rate
that differs from `FREQ_INIT`, and the mid samples are 0, so mu stays at 0. The generator runs the model
with the transmitted levels as decisions and stops if the slicer would decide otherwise for any symbol, so
the model's decisions are the chip's. The soft value follows from `br` and `br_gain` by the
specification's combiner and slicer.

The bench stops the stream, writes the segment into the branch's lane around the next frame tag, writes the
branch's registers and enables that branch alone. Every lane runs at 360 ns a word from 24 words before the
tag to the segment's end, so each loop update of a symbol lands before the next symbol's slot. Slot control
then fires the two slots of each pair read back to back, and the pair is an on-time slot and its mid slot,
or a mid slot and the next on-time slot, as the tag's sample index is even or odd. In the first case the
mid slot steps the NCO with the frequency from before the symbol's updates. The pins do not show the
index, so the case holds the soft values for both orders, and a segment passes when every compared value
matches one of them. The first symbol of a segment is level (1, 1) on a sample for which every update is
zero, so that a start whose first slots come back to back gives the same outputs. The case folder holds the
segments' lane words (`lane.hex`), their symbols (`expect.hex`), each symbol's soft values for both orders
with a flag for each compared part (`soft.hex`) and the register values (`params.hex`).

A soft value is compared only where the result does not depend on what the specification leaves open:

- The first two symbols are skipped, because they may come within 32 cycles of the previous stream's gain
  sum, whose reciprocal they may use. Later symbols are compared only where the gain sums of the symbol and
  of the one before give the same value.
- Values within 2^-11 of their size plus 1/256 step of a rounding tie are skipped, since the precision of
  the reciprocal is not given. Every reciprocal of 12 bits or more lies inside this margin.
- Values that reach 16 L - 16 or 16 L + 16 for a level L are skipped (see section What is not checked).

.. list-table::
   :header-rows: 1

   * - Segment
     - Branch
     - Mode
     - Lane steps a level, start phase, offset from `FREQ_INIT`
     - `TKP`, `TKI`
     - `PKP`, `PKI`
     - `WMU`
     - `WEIGHT_INIT`
     - `FREQ_INIT`
     - `CWIN`
   * - 0
     - 1
     - 64-QAM
     - 11.5, 0, 0
     - 4, 8
     - 0, 0
     - 15
     - 92
     - 0x0456
     - 7
   * - 1
     - 2
     - 16-QAM
     - 300, 8 degrees, 1e-4 cycle a sample
     - 7, 13
     - 6, 5
     - 9
     - 2,171
     - -0x0123
     - 6
   * - 2
     - 3
     - 64-QAM
     - 200, -1 degree, -2e-5 cycle a sample
     - 3, 7
     - 10, 2
     - 10
     - 1,708
     - 0x1234
     - 6
   * - 3
     - 0
     - 64-QAM
     - 190, 1.5 degrees, 3e-5 cycle a sample
     - 5, 9
     - 8, 1
     - 10
     - 1,442
     - -0x0777
     - 8

`WEIGHT_INIT` lies a few percent off the path's own gain in segments 1 to 3, so the weight and the gain sum
move. In segment 0 the gain sum is 1, where the normalizer's low product bits reach the soft value. In
segment 1 `PKP` is below 8, so the phase loop's proportional path shifts right. In segments 1 and 2 two
lone control words replace the on-time samples of symbols 120 and 203 (segment 1) or 100 and 161
(segment 2). Each voids that symbol and the one before it (gain sum 0, soft value 0, decision level 1),
one pair starting on each parity of the symbol count. A branch that took a loop, weight or correlator
update from a voided symbol would move its later soft values away from the model's. The enable run
compares 2,176 soft values in the four segments and fails below 2,000.

Restart with a stopped lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A restart must hold the reader until the write side has been reset, and with the lane clock stopped that
takes until the clock returns. The branch_reset run stops lane 1 about 200 samples after branch 1 rejoined
at the tag of frame 1, with about 700 samples written since its restart. Slot control drops branch 1, which
restarts it while its lane is stopped. A reader released early would find the same 700 samples again,
acquire their tag, join at the next tag and run dry, which stalls the stream for `DROP_TIME`. From 300 lane
cycles after the stop until 300 after the tag of frame 2, no gap between symbols may exceed 40 lane cycles.
Lane 1 stays stopped for the rest of the run.

Hold with unequal backlog
~~~~~~~~~~~~~~~~~~~~~~~~~

A hold must end when the running branch with the most backlog reaches 960 samples, not when the one with
the least does, and in whichever on-time slot that branch reports the tag. The branch_reset run ends with
two phases on the exact stimulus in QPSK, in which lane 1 runs 600 samples ahead of lanes 2 and 3 and
lane 0 300 samples ahead. In the first, lane 3 is tagged a symbol late, and in the second lane 0, so
once its correlator has steered, that branch reports each tag one on-time slot after the others. In the
second phase branch 0, which holds the most backlog, therefore reports no slot of the hold and must end
it by its limit. Every branch starts at frame 1. `LANE_RESET` of branch 1 follows 100 samples after lane
1's tag of frame 2, so branch 1 acquires the tag of frame 3, and the others hold at frame 2. The longest
gap there must lie within 80 lane cycles below and 40 core cycles above the 660 lane cycles (1,551 core
cycles) that branch 0 takes to reach 960 samples. From then until 200 symbols after frame 4, no gap may
exceed 100 lane cycles, so branch 1 must join at frame 3 and nothing may wait at frame 4. Each phase
waits three lane 0 edges after `rst_n` before its first packet, so that no packet falls on the words
that lane 0's reset synchronizer drops.

Branch 1's `WEIGHT_INIT` is 0.8 of its lane's gain, so the exact soft values (section Exact soft values)
are 17 with branch 1 taking part and 16 without it. The others' `WEIGHT_INIT` is halved once they run, so
a running branch that overran and rejoined would change the soft values too. Each phase prints the
values that differ from the restart to frame 3 and from frame 3 on, fails on any, and fails below 2,000
compared in all. On the RTL both phases hold for 1,560 core cycles and compare 3,437 and 3,436 values,
none of which differ.

After a hold that ends at the limit, a waiting branch whose lane leads must still join. The rejoin run
ends with a phase in which lanes 0, 2 and 3 have one delay and lane 1 leads them by 600 samples, with
`MODE` at its reset value (64-QAM) and the exact stimulus on the inner points, where a `WEIGHT_INIT` away
from the lane's gain stays exact. `LANE_RESET` of branch 1 follows 160 symbols before the others reach
frame 2, after lane 1's tag, so the hold at frame 2 must end at the limit (850 to 1,000 lane cycles).
The running branches reach frame 3 about 540 samples ahead, so branch 1 overruns while it waits there,
acquires the tag of frame 4 and must join there without a hold. No gap may exceed 100 lane cycles from
the end of that hold to 200 symbols after frame 5, and the soft values must be exact with branch 1 left
out up to frame 4 and with it from frame 4 on. On the RTL the hold lasts 2,262 core cycles, the longest
later gap is 6 core cycles, and 4,913 values are compared, none of which differ.

The phase then runs again with lane 3's delay growing by a sample every 500 samples, 13 times, from 100
samples after its tag of frame 2, so that branch 3's timing loop wraps forward while the running
branches drain. A forward step takes two samples in one slot and can let `slot_ready` fall with
backlog, which must not end the block on holds. Lane 3 carries the exact symbols unturned, joined by
straight lines, at a quarter of the others' scale, with a `TIMING_GAIN` of 0x0071 and `FREQ_INIT` at 0,
so a soft value moves by at most 0.2 of a step and stays exact. The gaps are judged from the end of the
hold through frame 3 and from frame 3 through frame 5. On the RTL the hold lasts 2,258 core cycles and
both later gaps are 6 core cycles.

On the slot control and reader of run signoff-6 (commit ``91e0070``) the second branch_reset phase fails
with a 2,260-cycle hold, a running branch that restarted at frame 2 and all 1,387 values from frame 3 on
differing, and the rejoin phase fails with 846-cycle holds at every later frame and all 1,387 values from
frame 4 on differing. A copy of the new slot control that takes any single fall of `slot_ready` as the drain passes
both, and fails the rejoin phase with the drifting lane: the hold at frame 3 runs to the limit again
(842 core cycles) and all 1,387 values from frame 4 on differ. The partition's overrun run checks that `slot_tag` reports the limit 940 to 965 lane
cycles after its slots stop (960 and 961 are seen) and keeps it until `sts_live` falls. The reader of
run signoff-6 fails it.

First transfer after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface guide (section Resets) gives the edge of each clock at which each pin first takes a
transfer. The chip_reset run starts with nine releases of `rst_n`, each after every lane has been rewound to
48 words before its tag of frame 1. The releases fall at 0.1, 0.45 and 0.8 of a lane 0 word, each against
three thirds of the core period, so that both clocks are met at three phases. At every release `out_clk`
must be low after rising `core_clk` edges 1 and 2 and high after edge 3. In three of the trials lane 0
carries an enable to every branch on the words of rising edges 2 and 3, which must be dropped, and no
symbol may appear up to 300 words after the tag. In the other six the enable's header is on the word of
edge 3, the configuration follows, and the stream must start at frame 1 (130 symbols). Lanes 1 to 3 feed
FIFOs that nothing reads, so their release shows at the pins only through the enable.

Then `CORE_RESET` of branch 3 is written in the running stream, and the bench follows the edges of the
interface guide's restart steps. At the rising lane 3 edge before the first sample, it moves lane 3 so
that its tag of frame 2 is that sample. Branch 3 must hold the tag and rejoin with no gap over 100 lane
cycles. A `LANE_RESET` then puts the tag of frame 3 on the sample before the first one. Branch 3 loses it,
and the gap at that tag must lie between 850 and 1,000 lane cycles, the hold that ends when the running
branches' write sides are 960 samples ahead. A write side released one synchronizer stage late fails the
first trial, and one released without its synchronizer fails the second.

These checks were seen to fail on copies of the RTL with the lane 0 or the output reset synchronizer
bypassed, with the write side's synchronizer bypassed and with a third stage in the restart request's
synchronizer. The packets to unmapped targets failed the packets run where the parser accepted targets 5
to 14 and the bus decoded only three target bits.

Correlator tie at the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification takes the lowest of equal lags as the correlator's peak (section Delay correlator). The
chip_reset run ends with branch 2 alone from the tag of frame 6 on a lane of level (1, 1), 1,024 at every
on-time sample and 0 at every mid sample, with `CWIN` 4, `PHASE_GAIN` 0, `WMU` 15 and `FREQ_INIT` 0.
Every decision is (1, 1), so C(-1) and C(+1) are 0 and C(-2) equals C(0) in every window that starts
clear of a steer, and the first window must end in a steer by -2. The outputs of a lone branch are zero
while its steer is in progress, which gives G = 0 and soft values (0, 0) at the pins, where every other
symbol is near (16, 16). The window after a steer meets the steer's stand-ins at lag -2 and keeps p at 0,
and the third window ties and steers again. The bench requires the first zero symbol 16 to 26 symbols
after the start and the next 32 to 44 symbols after it, that is two windows of 16 decisions and the same
latency as the first. At commit 0fe9d8d the steers begin at symbols 24 and 65, as in the partition's own
tie.

A zero output decodes to level 1, so the decisions are still compared there, and the soft values of the
tie are not. On a copy of the RTL whose correlator always counts its unit 1 (lags 0 and +1), the run
fails with one steer at symbol 24 and none after it. The decisions that such a unit counts from the last
window's drain raise C(0) above C(-2), so every window from the third on locks. The same tie on branch 0
did not fail with a correlator that accumulates the held sample in every cycle, because the held on-time
sample adds alike to both tied lags.

Clock gates
~~~~~~~~~~~

The sign-off runs the chip testbench on a flattened netlist, where the gate wrappers' names do not exist,
so the clock gates are checked by a project check beside it (`make check-clock-gates`). The harness
`clock_gate_tb` instantiates the chip testbench and counts the rising edges on both sides of each gate
wrapper: the top's `u_clock_gate_combine` and `u_clock_gate_format` and each partition's lane and core
gates. The testbench marks three kinds of window. In idle (no branch enabled, the pipeline drained, in the
idle run's 1,200 cycles and in the enable run's last 200 cycles with every branch disabled) no gate may pass
an edge, and `out_clk` must rise at least once in every two core cycles. With four branches running
(symbols 100 to 800 of the idle run's stream) every gate must pass every edge of its clock. With branch 3
disabled in the enable run, its two gates must pass none and all others every edge. The check runs the idle
and enable runs on the RTL and passed at commit 48078d4. With the top datapath gate held open it fails in
both runs (`make check-clock-gates-bad`).

Checks at the pins
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Output clock
     - `out_clk` has a period of two core periods and a high time of one, within 20 ps, and its edges
       come with rising `core_clk` edges. It never pauses for 8 core cycles outside `rst_n`, and it
       stays low during `rst_n`
   * - Output timing
     - `out_data` and `out_valid` change only within 2.5 ns after a falling edge of `out_clk`
   * - Byte pairing
     - Bytes are taken on the rising edge. `out_valid` never falls after an I byte, so the first byte
       after a gap is I
   * - Decisions
     - The level of each part, 2 floor(soft / 32) + 1 limited to the mode, equals the transmitted
       level for every symbol after the settling count (96 symbols after each start)
   * - Soft values
     - Each part lies within the tolerance T of 16 times the transmitted level, from 256 symbols after
       each start (384 in the single case)
   * - Soft-value interval
     - Wherever decisions are compared, each part is 0 or lies in 16 L - 15 to 16 L + 15 for its
       transmitted level L
   * - Order
     - Symbols match the transmitted sequence one by one, so a lost or repeated symbol fails at once.
       A restart is accepted only after at least 48 `out_clk` cycles without a byte
   * - Stop
     - After every branch is disabled, no symbol may appear later than 120 core cycles
   * - Exact soft values
     - In the exact phases, each soft value equals round(16 S / G) for the known S and G (one step for
       levels 3 to 7 in 64-QAM), and at least 3,000 (idle) and 1,500 (chip_reset) are compared
   * - Rejoin gap
     - With lanes of equal delay, a restarted branch rejoins with no gap longer than 100 lane cycles
   * - Bit-exact soft values
     - In the bit-exact segments, every compared soft value equals the model's for one order of the
       slots in a pair, and at least 2,000 are compared
   * - Drop and hold
     - A stopped lane holds the others for `DROP_TIME` (16 cycles less to 64 more). A dropped branch
       restarted with its lane stopped adds no gap over 40 lane cycles, and one that comes back 400
       samples late is waited for at its next tag (a gap of 6 to 10 us)
   * - Short pauses
     - A lane pause shorter than `DROP_TIME` adds a gap of at most the pause plus 40 core cycles
   * - First transfer after `rst_n`
     - `out_clk` first rises with rising `core_clk` edge 3, lane 0's words of rising edges 1 and 2 are
       dropped and the word of edge 3 is taken
   * - First sample after a soft reset
     - A tag on the first sample is held and the branch rejoins at it (gap under 100 lane cycles). A tag
       on the sample before is lost, and the running branches wait 850 to 1,000 lane cycles
   * - Correlator tie
     - With branch 2 alone and C(-2) equal to C(0), the zero soft values of a steer begin 16 to 26 symbols
       after the start and again 32 to 44 symbols after that

Soft values are not compared for the symbols from 4 before to 12 after one whose samples were replaced
by a control word, and for a short time after a branch leaves. Such a symbol, or a change in the set of
running branches, changes the gain sum G at once, while the reciprocal of G may lag it by up to 32
cycles (about 8 symbols at full rate). Decisions are still compared there, since the slicer uses G
itself.

Soft-value tolerance
--------------------

A branch sample after derotation is z = 1,024 g d + n in derotated units, for a path gain g, a level d
and noise n. With weights h equal to g, the soft value is 16 S / G = 16 (d + e), and the error e has
these parts, each in level units:

.. list-table::
   :header-rows: 1

   * - Part
     - Size
   * - Noise
     - sigma = sqrt(sum g_i^2 s_i^2) / sum g_i^2, with s_i the noise of branch i a part in level units,
       at the faded minimum of every gain. T takes 6 sigma.
   * - Residual phase
     - sqrt(2) L phi for the largest level L and phi = 1.5 degrees
   * - Residual gain
     - 3% of L for weights that lag the fading
   * - Residual timing
     - 1% of L for jitter of the sampling point
   * - Interpolant
     - The cubic interpolant's own error at the branch's offset, weighted by g_i^2 / sum g_i^2. The
       model computes it without noise from the case's symbols. At two samples a symbol and roll-off
       0.5 it reaches about 12% of L at a half-sample offset and 5% at 0.15. A drifting branch takes
       the half-sample value
   * - Rounding
     - 1.5 output steps
   * - Reciprocal lag
     - With fading alone G changes by less than 0.1% in 32 cycles, well under one step. Larger steps
       of G are excluded by the windows above
   * - Restarted branch
     - In runs where a branch restarts, 2 x 16 L g_r^2 / sum g_i^2 for the largest restarting gain g_r,
       which covers both the step of G and a branch that rejoins out of step with the others

T = 16 (6 sigma + L (sqrt(2) phi + 0.04) + e) + 1.5 with the interpolant term e, rounded up. The model
computes T for each case and checks that the datapath model stays inside it after the soft settling
count, with the phase and loop updates applied 4, 6 and 10 slots after their symbol. The model gives a
symbol whose Farrow window holds a stand-in no output and no loop, weight or correlator update, as the
partition does, and the rejoin case runs it with the stand-ins of its four packets.

.. list-table::
   :header-rows: 1

   * - Case
     - sigma (level)
     - T
     - T with a restart
     - Worst error of the datapath model
   * - workload
     - 0.067
     - 22
     - 22
     - 13
   * - qpsk
     - 0.052
     - 10
     - 19
     - 7
   * - packets
     - 0.041
     - 13
     - 13
     - 4
   * - delay
     - 0.047
     - 9
     - 9
     - 6
   * - single, one branch
     - 0.022
     - 7
     - 7
     - 5
   * - rejoin
     - 0.051
     - 17
     - 101
     - 13

The 64-QAM tolerance is above the 16 steps to the nearest decision boundary, because the residual
terms scale with the largest level. Decisions are compared exactly, so the soft check is a bound on gross
scaling faults there, not a measure of accuracy.

Partition testbench
-------------------

The partition `mrc_branch` has a testbench of its own, `mrc_branch_tb`, which plays the chip's part at the
partition ports. It drives one lane in DDR with each half centred between the clock edges, writes the
branch registers over the configuration bus, and acts as slot control and as the decision register. With
one branch on its own, a fault in the datapath, the loops or the reader shows at once in `br_i`, `br_q` and
`br_gain`, where four-way combining at the chip pins would hide it. The chip testbench runs around the
partition as an extra bench of the partition's sign-off, so faults are caught at both levels.

You build and run it the same way as the chip testbench, from `tb/mrc_branch_files.f`:

.. code-block:: text

   verilator --binary --timing -Wno-fatal --top-module mrc_branch_tb -f tb/mrc_branch_files.f
   obj_dir/Vmrc_branch_tb +test=basic +period_ns=8.51

All twelve runs take about two seconds together (2.13 s in the sign-off bench check at commit 5d40a90),
most of it in the bit-exact segments' slowed lane. Twelve is the most that the sign-off allows. A watchdog
ends a run at 1.5 ms of simulated time. The clock-gate bench (section Clock gates) runs three of them
again.

How the testbench drives the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slots follow the rules of the interface guide. A slot fires at most every second cycle, the first one is
on-time and only once `sts_live` and `slot_ready` are both high, and the slots then alternate between
on-time and mid. By default a slot fires on `slot_ready` as it was four cycles earlier, which is the margin
that the interface guide gives. The basic run also fires on the latest `slot_ready` with random gaps.

The decisions are the transmitted symbols, not slices of the branch's own output. `dec_valid` is high
exactly three cycles after each `br_valid`, with the code of the symbol that the k-th on-time slot after the
start stands for, which is the frame-tagged symbol plus k. This is what the combined decision of aligned
branches would be, and it lets the delay correlator see a branch that is a symbol off. While `dec_valid`
is low, `dec_i` and `dec_q` carry random codes, and so do `cfg_addr` and `cfg_wdata` while `cfg_wr` is low.

Each start is on the first frame tag that the lane carries after the bench enabled or restarted the branch,
and the bench expects the frame-tagged symbol as the first output.

Partition cases
~~~~~~~~~~~~~~~

The same command writes the partition cases into `tests/cases/branch_*`. Each holds one lane (`lane0.hex`),
the transmitted symbols (`expect.hex`), the expected `br_gain` of every symbol (`gain.hex`, 128 \|g\|^2 for the
path gain g at its on-time sample) and `params.hex` with the register values, settling counts, tolerance,
frame tags and gain steps. Frames are 2,050 samples long. The generator runs the datapath model with the
known decisions from every start, and stops with an error if it does not settle or leaves the tolerance.

.. list-table::
   :header-rows: 1

   * - Case
     - Mode
     - Path
     - Register settings
   * - `branch_qpsk`
     - QPSK
     - gain 1.0, 0.3 sample offset, 24 dB, 8 frames
     - `TKP` 5, `TKI` 9, `PKP` 12, `PKI` 4, `WMU` 8
   * - `branch_late`
     - QPSK
     - drift +1e-3 sample a sample, odd tags, 30 dB
     - `TKP` 3, `TKI` 7, `PKP` 8, `WMU` 8
   * - `branch_early`
     - QPSK
     - drift -1e-3 sample a sample, 30 dB
     - `TKP` 3, `TKI` 7, `PKP` 8, `WMU` 8
   * - `branch_steer`
     - QPSK
     - every tag two samples late, 24 dB
     - `TKP` 5, `TKI` 9, `WMU` 8, `CWIN` 5
   * - `branch_pullin`
     - QPSK
     - Doppler 1e-3 cycle a sample, start phase 30 degrees, no fading
     - `PKP` 13, `PKI` 6, `WMU` 15, `FREQ_INIT` 0
   * - `branch_doppler`
     - QPSK
     - Doppler -3e-3 cycle a sample, start phase -30 degrees, no fading
     - `WMU` 15, `FREQ_INIT` -197
   * - `branch_fade`
     - 16-QAM
     - gain steps to 0.55, 1.27 and 0.89 of the nominal gain, 32 dB
     - `TKP` 5, `TKI` 9, `WMU` 8
   * - `branch_qam64`
     - 64-QAM
     - gain 1.0, 34 dB
     - reset values

`WMU` 15 holds the weight almost at `WEIGHT_INIT`, so that the weight cannot take over the phase and the
phase loop alone must follow the Doppler. In `branch_pullin` the integrator has to find the frequency, and
a loop without it would leave about 30 degrees of phase error (the proportional gain is 0.025 a symbol
against 0.0126 radian a symbol of Doppler). In `branch_doppler` the NCO must advance by `FREQ_INIT` from
the start.

Runs of the partition testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Case
     - What it does and checks
   * - `+test=basic`
     - branch_qpsk, branch_exact
     - Full-rate slots with the four-cycle ready margin, then random gaps with the shortest margin. Control
       words in mid-traffic, each of whose stand-ins must give a zero output. One sample of the reserved code
       on I and Q, which must not give a zero output. Writes to addresses beyond the registers. Last, the
       three bit-exact segments (section Bit-exact segments).
   * - `+test=restart`
     - branch_qpsk
     - `LANE_RESET`, `CORE_RESET`, `ENABLE` low, `slot_drop` and both soft resets at once, each in mid-traffic.
       Each `BR_CTRL` write must clear `sts_live` and `slot_ready` at the third core edge after the edge that
       takes it, and not at the second. A slot and a decision are sent into each restart. While disabled,
       control words must still pass and a new `WEIGHT_INIT` is written, which the first `br_gain` after the
       restart must show. Last, the exact lane of section Weight published whole with slots at random gaps
       of 0 to 4 cycles.
   * - `+test=overrun`
     - branch_qpsk
     - Slots stop twice, and `sts_live` must fall between 1,000 and 1,060 lane cycles later. Slots at half
       the lane rate must also end in an overrun. Each restart rejoins on the next tag. Last, an underflow
       (section Underflow).
   * - `+test=control`
     - branch_qpsk
     - Ten packets of 1 to 9 words, some without a first word, with `ctl_ready` random and also high while
       nothing is shown. Three overflows then cut a packet (section Packets cut by an overflow), the first
       of which sets `ctl_overflow`. After the first, sixteen words with `ctl_ready` low fill the FIFO, five
       more must be dropped, and `ctl_overflow` must stay set after the FIFO is emptied. `rst_n` in
       mid-traffic must clear it and leave the branch disabled. Last, six releases of `rst_n` at chosen
       phases of both clocks (section Release of rst_n), six enables with a tag on sample 0 (section
       Sample 0 after an enable) and six overruns at their exact edge, the last three with the lane stopped
       one lap ahead of the reader (section Overrun at its edge).
   * - `+test=test_mode`
     - branch_qpsk
     - `test_mode` is raised in mid-traffic and `LANE_RESET`, `CORE_RESET` and both together are written. The
       stream must go on without a restart. After `test_mode` falls, `LANE_RESET` restarts the branch. Two
       exact phases follow, as in the chip's exact soft values: k = 4 with `FREQ_INIT` 0x4000, then k = 1 with
       0x8000, 600 outputs each. Then three exact lanes with the tag moved later (section Late tags on an
       exact lane), an exact lane that the weight follows sample by sample (section Weight published
       whole), and last `ENABLE` low in test mode (section ENABLE low in test mode).
   * - `+test=steer`
     - branch_steer
     - Every start is a symbol late and the correlator must steer it into place. After a restart with `CSTEER`
       clear, at least 48 of the outputs 60 to 119 must match the following symbol instead. Last, a lane
       that ties two lags (section Correlations tied between lags).
   * - `+test=fade`
     - branch_fade
     - The weight must follow three gain steps, with `br_gain` within 10% of the path outside 384 symbols
       after each step.
   * - `+test=late`, `+test=early`
     - branch_late, branch_early
     - Drift in each direction makes mu wrap, so the reader advances by two samples or by none.
   * - `+test=pullin`, `+test=doppler`
     - branch_pullin, branch_doppler
     - The phase loop alone follows the Doppler, with `br_gain` within 5% of the initial weight's.
   * - `+test=qam64`
     - branch_qam64
     - Every level code enters the weight, the phase detector and the timing detector.
   * - `+test=weight_gaps`
     - branch_qpsk
     - Not in the sign-off list, because the restart run now ends with the same phase. After 300 outputs of
       the case, the exact lane of section Weight published whole runs with slots at random gaps of 0 to 4
       cycles instead of every third cycle (longer gaps can overrun the buffer). The gaps come from the
       bench's fixed generator seed, so every run repeats exactly. At commit d761b3e it failed on symbol
       1,515 (`br_gain` 9,071 where 8,184 was due, 10.8% off). It passes since the weight unit's change at
       commit 2cdd280. With the weight unit from before that commit the restart run fails too, at symbol
       6,390 (`br_gain` 7,955 where 8,184 is due).

Packets cut by an overflow
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each overflow of the control run fills the FIFO with `ctl_ready` low, with a packet and then the first
words of the packet to be cut, 16 words in all. The cut packet's next words find the FIFO full. Two lane
cycles after the last of them `ctl_ready` goes high, and the packet's other ten continuing words arrive
while the pops make room, followed at once by a complete packet of four words. The words shown must be the
16 stored ones and then the complete packet, and at least four words must have been popped before the cut
packet's last word arrived, so that the FIFO had room for longer than its synchronizer may hide it.

.. list-table::
   :header-rows: 1

   * - Overflow
     - Words of the cut packet stored
     - Words that find the FIFO full
     - `ctl_overflow` before it
   * - 1
     - header and 9 continuing words
     - 2 continuing words
     - low
   * - 2
     - header
     - 1 continuing word
     - set
   * - 3
     - none
     - header
     - set

On the FIFO that dropped only the words that found it full (commit 05c86bb), each of the three overflows
fails, because that FIFO shows the cut packet's last seven words ahead of the complete packet.

Checks at the partition ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Latency
     - `BR_LATENCY` is measured at the first on-time slot (11 cycles) and every on-time slot must give
       `br_valid` exactly that many cycles later. A mid slot gives none.
   * - Zero outputs
     - `br_i`, `br_q` and `br_gain` are 0 whenever `br_valid` is low. A zero output with `br_valid` high is
       allowed only within three symbols of a stand-in and before the settling count, and every stand-in
       must give one.
   * - Initial weight
     - The first `br_gain` after every start equals `WEIGHT_INIT` ^ 2 >>> 13.
   * - Exact outputs
     - In the exact phases, `br_gain` equals `WEIGHT_INIT`^2 >>> 13 and `br` lies within 2 LSB plus 0.5% of
       `WEIGHT_INIT` 2,047 k d >>> 13 for every output, which leaves room for the sine table's rounding. No
       zero output may appear there.
   * - Bit-exact outputs
     - In the bit-exact segments, `br_i`, `br_q` and `br_gain` of every symbol equal the model's.
   * - Whole weight
     - On the turned exact lane, `br_gain` is within 1% of W^2 >>> 13 for W = `WEIGHT_INIT` and `br` sliced against
       it gives the transmitted level, for 400 outputs.
   * - Decisions
     - From the settling count (128 symbols, 288 in the steer case), `br` sliced against `br_gain` gives the
       transmitted level.
   * - Soft values
     - From 256 symbols (640 in the steer case), \|br - br_gain d\| is within the tolerance T below, in units
       of `br_gain`.
   * - Gain
     - From 512 symbols, `br_gain` is within 10% (plus 2) of 128 \|g\|^2, or within 5% of the initial weight's
       gain where `WMU` is 15.
   * - Status
     - `sts_live` never falls without a cause, and falls with `slot_ready` and `br_valid` within five cycles
       of one. `sts_locked` is low before 2^CWIN decisions and high from 2^(CWIN+1) + 64.
   * - Restart
     - After each restart every output stays cleared until the branch rejoins, and the first symbol after
       it is the symbol of the next frame tag.
   * - Control words
     - `ctl_valid` is never high in two cycles running, words arrive in order with their first-word flag,
       a pop takes place only when `ctl_ready` and `ctl_valid` are both high, and `ctl_overflow` is low
       until a word finds the FIFO full. After a dropped word no continuing word is shown before the next
       first word.

With the weight tracking the path, br / br_gain = z / h = d + e, so the soft-value tolerance follows the
chip's derivation in level units, for one branch at the lowest gain of its path (the faded minimum times
the smallest gain step):

T = 256 (6 s + L (sqrt(2) phi + 0.04) + e) + 16, in 1/256 level,

with s the noise of a part in level units, L the largest level, phi = 1.5 degrees (4 degrees in the
pull-in and Doppler cases, where the phase loop alone tracks) and e the interpolant's error at the path's
offset. The 16 covers the rounding of `br`. The generator checks the datapath model against T.

.. list-table::
   :header-rows: 1

   * - Case
     - s (level)
     - T (1/256 level)
     - Worst error of the datapath model
     - Worst error seen
   * - branch_qpsk
     - 0.070
     - 169
     - 96
     - 125
   * - branch_late, branch_early
     - 0.035
     - 121
     - 64
     - 64
   * - branch_steer
     - 0.070
     - 162
     - not run
     - 120
   * - branch_pullin
     - 0.050
     - 138
     - 112
     - 104
   * - branch_doppler
     - 0.050
     - 142
     - 128
     - 120
   * - branch_fade
     - 0.113
     - 262
     - 128
     - 116
   * - branch_qam64
     - 0.102
     - 370
     - 224
     - 212

The model slices its own decisions when the tag is late, so it cannot settle the steer case, and its
counts come from the testbench alone.

Bit-exact segments
~~~~~~~~~~~~~~~~~~

The case `branch_exact` holds three segments of 400 symbols, one in each mode, and the datapath model's
output for every symbol of each, bit for bit. The model follows the arithmetic of the specification's
section Datapath (the NCO step before the slot's derotation, the quarter-wave table, the shifts, rounding
and saturation of the phase loop, the weight and the branch output) and does every update of a symbol
before the next slot. Its results hold only where the specification fixes them exactly, so the generator
stops if mu leaves 0, if the correlator would steer, or if a peak could move with the few decisions that a
window may gain or lose at its ends.

Each segment's on-time samples are noise-free levels of 300, 180 or 1,000 lane steps, turned at a rate
that differs from `FREQ_INIT` (0x0123, -0x0456 and 0x2345) by 1e-4 to 3e-4 cycles a sample, from a start
phase of 25 to 60 degrees. Mid samples are 0, so the timing error is 0 and mu stays at 0, where the
interpolant is x[b] itself. The phase loop must then pull in with its integrator, the weight follows
(`WMU` 8 to 11), and the NCO's bits below the table address carry. The register values differ in every
segment:

.. list-table::
   :header-rows: 1

   * - Segment
     - Mode
     - `TKP`, `TKI`
     - `PKP`, `PKI`
     - `WMU`
     - `WEIGHT_INIT`
     - `CWIN`
   * - 0
     - 16-QAM
     - 7, 13
     - 10, 5
     - 9
     - 2,400
     - 5
   * - 1
     - 64-QAM
     - 4, 8
     - 9, 3
     - 11
     - 1,440
     - 7
   * - 2
     - QPSK
     - 3, 7
     - 12, 4
     - 8
     - 8,000
     - 5

The basic run writes each segment around the next frame tag, enables the branch one lane cycle later for
each segment than for the one before (so the tag falls on samples of both parities), and slows the lane to
360 ns a word from 24 words before the tag. Slots are then at least 40 core cycles apart. The phase loop's
correction arrives within 21 cycles of `slot_go`, and the bench takes the timing loop's update and the
weight's publication to land within the same 40 cycles, which the specification's rules for them allow.
At full rate the symbol at which each update first acts depends on the slot schedule, so no bit-exact
result is defined there.

Late tags on an exact lane
~~~~~~~~~~~~~~~~~~~~~~~~~~

The test_mode run moves the tag of an exact QPSK lane (k = 4, `WMU` 15, `PKP` 9, `PKI` 3, `CWIN` 5,
`TKP` and `TKI` 15) later by two samples, twice, and then by one sample:

- Two samples late, every on-time window reads a symbol's sample, one symbol ahead before the steer and in
  place after it. An output with `br` 0 and a gain would be a window read off the symbol grid that was not
  treated as a stand-in, and fails. The steer must show as one run of one to three zero outputs, and from
  8 symbols after it the decisions must be right. The second phase fires a slot every third cycle, so that
  the first window after the steer decision is an on-time one.
- One sample late, the correlator's peak is at -1, which the specification leaves to the timing loop. No
  steer may follow, so no zero output may appear in the first 80 symbols. `FREQ_INIT` is 0 here, because a
  half cycle a slot would turn the lag -1 sum negative and leave a tie of zeros for the peak.

Weight published whole
~~~~~~~~~~~~~~~~~~~~~~

The weight updates its real and imaginary parts in turn, and a slot must never meet a weight of which
one part is updated and the other is not. The test_mode run checks this on an exact QPSK lane (k = 4,
`FREQ_INIT` 0, `PHASE_GAIN` 0, `WMU` 1) whose on-time samples are each turned by their own angle, drawn
from -20 to +20 degrees. With `WMU` 1 every update sets h to z conj(d) / 2, whose size stays 2,047 k
whatever the angle, so `br_gain` stays at W^2 >>> 13 (W = `WEIGHT_INIT`) whichever update a sample meets. A
weight with one part from each of two updates has another size, up to 12% off for these angles. Slots
come every third cycle, so each on-time sample reaches the weight six cycles after the one before, close
behind the update. The restart run then fires them at random gaps, so that some samples reach the
weight between the updates of its two parts. At commit d761b3e that found a weight published half new,
and both phases pass since commit 2cdd280, each with a worst deviation of 9 LSB over 400 outputs.

A weight published in every free cycle (the `load` mutants of the weight's publication flag at commit
40bc182) failed here at once, with `br_gain` of 7,898 where 8,184 was due.

Release of rst_n
~~~~~~~~~~~~~~~~

The interface guide fixes the first transfer that each port takes after `rst_n` rises (section First
transfer after a partition reset). The control run ends with six releases. Each asserts `rst_n` in
mid-traffic, holds a write of `WEIGHT_INIT` (twice its reset value) on the configuration port through the
first two core edges after the release, and changes it to a write of `ENABLE` for the third. The lane
carries control words at the first four lane edges after the release. The two later words must be shown
in order and the two earlier ones never. The branch must then start on a frame tag that the bench writes
40 lane cycles after the release, and its first `br_gain` must come from the reset `WEIGHT_INIT` of 0x0400.
A synchronizer one stage short takes the second write, and a bypassed one also the first, so either
changes the first `br_gain` and shows a dropped control word.

.. list-table::
   :header-rows: 1

   * - Release
     - Phase in the lane period
     - Phase in the core period
   * - 1
     - 0.17
     - 0.15
   * - 2
     - 0.50
     - 0.50
   * - 3
     - 0.83
     - 0.85
   * - 4
     - 0.17
     - 0.49
   * - 5
     - 0.50
     - 0.84
   * - 6
     - 0.83
     - 0.19

The phases are measured from each clock's rising edge, as the control run prints them at commit
1397675. The run fails unless each third of both periods holds a release.

Sample 0 after an enable
~~~~~~~~~~~~~~~~~~~~~~~~

The interface guide gives the steps of a branch restart with their edges (section First transfer after a
partition reset). The control run then disables the branch six times and enables it again, each time at
another phase of the core clock against the lane clock (the write is presented at the first falling
core edge 0.3 to 7.4 ns after a lane edge). From the edge that takes the write the bench counts the
steps itself: the restart register clears at C3, the word sampled at lane edge 3 after that becomes
sample 0, the write side leaves reset at lane edge 4, and the reader at core edge 5 after lane edge 5.
The bench writes a frame tag on that word. `sts_live` must rise exactly at the seventh core edge after
the reader's release, and the first output must be a stand-in, because the tag has no sample before it.
A tag one word late would give a normal first output, and one word early would be lost. At commit
4d1bba0 all six enables acquire at that edge. With the datapath's reset synchronizer bypassed, in a trial
on an altered copy of the RTL, two of the six acquired one edge early, because the reader then sees the
write count of the first pair one edge sooner.

Overrun at its edge
~~~~~~~~~~~~~~~~~~~

The interface guide gives the edge at which a branch whose slots stop overruns (section Branch partition
ports). The control run ends with six more enables, again with a tag on sample 0, so that the base of
every slot is known at the ports. `TIMING_GAIN` is 0xFF there, so that the timing loop takes a single
step, one sample back, early in each run. The bench fires 40, 57, 74, 91, 108 and 125 slots, stops
them, and requires `sts_live` to fall at the fifth core edge after the write side's lane edge F + 1,026,
F being the first even index at or above b + 8. With that step, b is s - 1 for s slots fired, so the
bench takes F as the first even index at or above s + 7. At commit 532dceb all six fall on that edge.

The last three overruns stop the lane clock low after lane edge F + 1,025, where the write count is
F + 1,024, and then fire two more slots. The reader must fetch the pair at F for them, and sample
F + 1,024, which will overwrite the word of sample F, is not stored yet. That word must therefore still
carry its own stamp, so the branch must stay live for 40 core cycles after the second slot, and with
the lane running again it must overrun at the edge that the rule gives for b + 2 (F + 2). At commit
e8ca797 all three stay live and then fall on that edge. An even SRAM written on the falling lane edge,
in a trial on an altered copy of the RTL, stores sample F + 1,024 as the lane clock stops, and the
branch restarts on the stamp of the pair at F in all three.

Underflow
~~~~~~~~~

The overrun run disables the branch, writes a frame tag into the lane 60 cycles ahead, raises `slot_go` in
every cycle and enables the branch. The `slot_go` that the edge at which `sts_live` rises takes is the
first that the branch may take, and the window then holds fewer than four samples. `slot_ready` must be
low in that cycle, `sts_live` must stay high one more cycle and be low with `slot_ready` from the second,
and no `br_valid` may follow in 20 cycles. The branch must then rejoin on the next frame tag of the case.

Correlations tied between lags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The steer run ends with a lane of level (1, 1) at 4 x 256 at every on-time sample and 0 at every mid
sample, `CWIN` 4, `PHASE_GAIN` 0 and `WMU` 15, and every decision is (1, 1). C(-1) and C(+1) are then 0
and C(-2) equals C(0) in every window that starts clear of a steer. The specification takes the lowest of
equal lags, so the first window must end in a steer by -2 with `sts_locked` low. The bench requires the
first zero output (the steer) within 2^CWIN to 2^CWIN + 10 outputs, no `sts_locked` before it, and over 80
outputs at least two steers with `sts_locked` rising and falling between them. The window after a steer
counts the skipped windows as zero at lag -2, so it locks, and the next ties again. At commit 7059dcf the
steers begin at outputs 24 and 65 and `sts_locked` is high from output 44 to 63. A peak search that took
the highest of equal lags would lock at the first window and never steer.

ENABLE low in test mode
~~~~~~~~~~~~~~~~~~~~~~~

In test mode no restart resets anything, but an `ENABLE` low write still sets the restart register, and
the specification's table of gate edges (section Clock gates) lets the core gate pass C4 and hold from
C5. The output registers are behind that gate, so the ports keep what edge C4 left in them. The
test_mode run ends by raising `test_mode` again, stopping the slots after a mid slot, and firing one
on-time slot by hand at core edge k once the last `br_valid` has passed. The `ENABLE` low write is taken
at C1 = k + 8, so that with `BR_LATENCY` of 11 the slot's `br_valid` is due at C4. `br_valid` must be low
at the falling edges before C4 and high at the 20 falling edges from C4 on. After `test_mode` falls, the
restart register still set must clear `br_valid`, `sts_live` and `slot_ready` within 10 cycles. At commit
5d40a90 `br_valid` is high at all 20. A core gate without its settling term, in a trial on an altered
copy of the RTL, closes at C3 and leaves `br_valid` low at all 20.

Clock gates
~~~~~~~~~~~

The specification fixes the edges at which each of the partition's two gated clocks stops and starts
(section Clock gates). The partition's own bench may not reach inside the design, so a second bench,
`mrc_branch_gate_tb`, instantiates it and binds a probe into the kit's clock-gate cell, which reports the
gated clock of `u_write_clock_gate` and `u_datapath_clock_gate` by instance name. It follows `rst_n`, the
`BR_CTRL` writes and `sts_live` at the ports, and half a nanosecond after every core and lane edge it
checks that the gated clock passed the edge or held it as the specification's table says. Edges whose
outcome depends on the phase of the two clocks are not checked. A wrong edge is reported with `$error`.
The partition's sign-off runs it on the restart, control and overrun runs. You build it with
`tb/mrc_branch_gate_tb.sv` added after `tb/mrc_branch_tb.sv` in the file list and `--top-module
mrc_branch_gate_tb`. It prints its counts every 20,000 core edges, and by 170 us the restart run has
checked 19,997 core edges (444 held) and 4,197 lane edges (190 held) (commit 44a3cd4).

Simulation with back-annotated delays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make timing-sim`` (``flow/timing_sim.mk``) runs the chip testbench on the hand-off netlists of the chip
and its four partitions with the kit's cell, I/O and SRAM models, their specify blocks and timing
checks. The delays come from SDF that the router writes from each routed database with the sign-off
command's parasitics of the corner: the slow corner's maximum delays in one run and the fast corner's
minimum delays in another. Each partition instance takes the partition's SDF at its own scope, and
the chip's SDF the rest. The simulator can't apply the chip's wires into a partition instance's pins
(220 of them, up to 98 ps at the slow corner on the layouts of signoff-7), so
``scripts/fold_port_wires.py`` adds each one's delay to the partition's own wires from that port, in a
copy of the partition's SDF for that instance, and fails if one finds no such wire. Run ``make handoff`` first.

The testbench's ``+timed`` switch changes what it holds the pins to. Without it, which is how the
sign-off command runs it, every `out_clk` edge must fall on a rising `core_clk` edge and the high time
must equal a core period. With it, each kind of `out_clk` edge must keep the delay after `core_clk` of
its first occurrence after reset within 50 ps, the high time may differ from a core period by up to
1 ns (the output pad's rise and fall differ by about 0.4 ns at the slow corner), the pins may lag
`rst_n` by two core periods, and `out_data` and `out_valid` must change within 2.5 ns of the falling
edge either way, as the specification states. The period of two core periods and every functional
check stay as they are.

``scripts/check_timing_sim.py`` passes a run when the testbench prints BENCH PASS, the simulator exits
0, and every timing check that fired is of one of these kinds. It came in the first 30 ns, while
`rst_n` is still low and the registers settle from unknown values. Or it is on the first stage of a
synchronizer that takes an asynchronous clock's data (the partitions' write counts, control FIFO
pointers and flags, restart handshake, and every reset synchronizer). Or it is on either stage of a
reset synchronizer at its own reset's edges: a recovery or removal check as the reset releases, when
the second stage takes the first stage's output, which still holds the reset value, or any check
within 2 ns of the synchronizer's output falling as the reset asserts, when the second stage clears
just after its clock edge. Or it is on a register that its
reset holds at that time, or released at most 2 ns before: when a branch is disabled or restarts, its
reset asserts at once, the drivers of its registers change in mid-cycle, and the cell models check
their data pins although the registers are held. Or it is on a clock gate whose enable comes only from
registers that are held in that way, found by tracing the gate's enable back through the netlist's
combinational cells: `rst_n` then changes the enable in mid-cycle as it asserts. A second top, ``tb/timing_probe.sv``, records every
reset synchronizer's output as VCD, and the script traces each register's reset pin back through the
netlist's buffers, inverters and multiplexers to those outputs. ``make timing-sim-bad`` feeds it a
violation on a running datapath register, one on a synchronizer's second stage, a setup check on a
reset synchronizer's second stage away from its reset, a recovery check on a running datapath
register, one on the combiner's
clock gate in mid-workload, a run whose testbench failed, a run output without its exit line, a probe
that recorded no reset and a scan check whose limit is not D's, and feeds the folding a chip wire into
a partition pin that the partition's SDF has no wire from. It fails unless each of them fails.

``make timing-sim`` runs every one of the testbench's twelve runs and the scan shift at both corners,
three at a time with four threads each. On the layouts of run signoff-7 all 26 pass (commit ``027b1f7``).
That run took 39 minutes two at a time, while the chip's second sign-off ran on the same machine, so its
time does not compare with earlier runs. The largest soft errors equal those without delays, such as 13
against a tolerance of 22 in the workload run, 8 against 19 in chip_reset and branch_reset, 11 against 19
in lane_stop and 15 against 101 in rejoin. The two hold phases of the branch_reset run compare 3,436 and
3,437 soft values exactly at the slow corner and 3,437 each at the fast one, and the two leading rejoin
phases of the rejoin run 4,913 each at both corners, none of which differ. At both corners the holds last
1,556 and 1,560 core cycles in branch_reset and 2,262 in each phase of rejoin. The verdict allowed these
violations:

.. list-table::
   :header-rows: 1

   * - Run
     - Slow corner: in the first 30 ns, on first synchronizer stages, on reset synchronizers, on
       registers held in reset
     - Fast corner: the same, and on clock gates
   * - workload
     - 869, 264, 0, 0
     - 21, 89, 0, 0, 0
   * - idle
     - 869, 446, 0, 30
     - 21, 156, 0, 0, 0
   * - chip_reset
     - 869, 940, 11, 412
     - 21, 312, 0, 655, 0
   * - branch_reset
     - 869, 1,130, 2, 98
     - 21, 387, 0, 42, 0
   * - enable
     - 869, 357, 0, 45
     - 21, 129, 0, 0, 0
   * - packets
     - 869, 289, 0, 60
     - 21, 101, 0, 0, 0
   * - delay
     - 869, 256, 0, 0
     - 21, 86, 0, 0, 0
   * - pacing
     - 869, 362, 0, 0
     - 21, 122, 0, 0, 0
   * - lane_stop
     - 869, 509, 0, 36
     - 21, 172, 0, 0, 0
   * - overrun
     - 869, 313, 0, 6
     - 21, 102, 0, 0, 0
   * - single
     - 869, 97, 0, 13
     - 21, 32, 0, 0, 0
   * - rejoin
     - 869, 1,417, 3, 751
     - 21, 477, 0, 124, 0

No clock gate fired. Nearly all first-stage violations are on the write counts' synchronizers, and the
rest on the control FIFO's pointers, the restart handshake and the first stages of reset synchronizers. In
chip_reset at the fast corner one of the nine releases of `rst_n` reaches the first stages of the top's
core and output reset synchronizers at a core clock edge (34,710.2 ns), as recovery violations, which
count with the first stages. No release reaches a second stage at either corner. At the slow corner, as
`rst_n` asserts or a restart starts, the second stages of `u_branch3`'s write-side reset synchronizer
(seven times in chip_reset, twice in branch_reset and three times in rejoin), and in chip_reset those of
`u_branch1`'s datapath reset synchronizer and the top's core and output reset synchronizers, see setup
violations within 2 ns of their outputs falling, which the verdict allows. On the layouts of signoff-6
a release reached instead the second stage of `u_branch1`'s core reset synchronizer (14,124.5 ns in
chip_reset), and on those of signoff-5 that of `u_branch1`'s lane reset synchronizer, 32.1 ns into
every run at the fast corner.

The scan shift runs the scan testbench of the project's scan check (Vestry-MRC project checks, section
Scan shift) on the same netlists, with SDF written in mode shift, every clock pin at 25 MHz in phase,
and `scan_en` and `test_mode` at 1. The chains' lengths come from the hand-off netlists. Its verdict
needs SCAN PASS, so that every chain shifts its length unchanged, and allows past the first 30 ns only
checks on a scan flop's D pin, which `scan_en` deselects. The kit's scan flop model checks D's setup
and hold whatever SCE is, and the simulator's report names no pin, so the verdict tells D by the
check's limit, which must match D's limit in the SDF and no other pin's. All eight chains pass at both
corners. Past 30 ns, on the layouts of signoff-7, 3,204 checks fired on D at the slow corner and 4,014
at the fast one, all on the partitions' control FIFO read registers, which take the lane domain's FIFO
words at D while the lane chains shift. At each corner another 79 on those registers have a limit
that SCD's matches too.
These are allowed on such crossing registers and counted apart, because, as measured on an earlier
layout with release 1.0's partition, their data events come 1.05 to
1.09 ns after the tester's edge, when the lane-domain words change, while SCD changes only after the
core clock has reached the chain's previous flop, 1.18 ns or more after the edge.

The first timed runs of the other nine, with the testbench and verdict of commit ``1e7a60d`` and without
the chip's wires into the partitions, failed chip_reset at both corners and rejoin at the slow one, for
three causes:

- The testbench measured an `out_clk` period from a rise that reached the pin after `rst_n` had
  fallen, which the output pad's delay allows, and failed the first period after the release (212.75 to
  365.93 ns). Such a rise now starts no period. Without delays a rise during `rst_n` still fails.
- At the fast corner the combiner's clock gate had a setup violation 3 ns after `rst_n` fell. All 65
  registers that drive its enable are reset from `rst_n` through the core and output reset
  synchronizers, so the verdict now allows it, as described above.
- chip_reset's first restart trial (`CORE_RESET` of branch 3 with lane 3's tag on the first sample)
  lost the tag, and the second trial's hold then ended after 7.2 us instead of about 19.2. The reset
  probe, in these runs and in a run of the same netlists without delays, shows why. Without delays the
  write side's reset asserts on a lane edge 0.56 ns before the core edge that samples it. With delays,
  at both corners, that core edge reaches its register too early, so the handshake moves by one core
  edge, the write side's release by one lane edge (100,502.7 ns without delays, 100,525.0 ns at the slow
  corner and 100,523.6 ns at the fast one) and the first stored sample by one word. The interface guide
  now says that its restart steps count edges at the registers (Vestry-MRC interface, section First
  transfer after reset at the pins). With ``+timed`` the two trials print their gaps without a
  verdict, and on the layouts of signoff-7 they give 19,233 ns and 34 ns at both corners. Without
  delays, where the testbench's edge order is exact, they still decide.

Glitch power was estimated once, outside ``make timing-sim``, on release 1.0's layouts. The activity of
the idle-power check's idle window (0.58 to 10.79 us of the idle run) and of a 1 us load window (30 to
31 us of the workload run) was taken from runs with these delays, each corner with its own SDF, and
the check's power script read it. With activity recorded, these runs are slow: the idle windows took 7
minutes, and the load window 70 minutes at the fast corner and 111 at the slow one, so the check's
10 us load window was not run so. The same 1 us window without delays gives a load within 0.4% of the
check's.

.. list-table::
   :header-rows: 1

   * - Corner
     - Idle
     - Load without delays
     - Load with delays
     - Ratio without and with delays
   * - slow
     - 7.152 mW
     - 70.023 mW
     - 91.677 mW
     - 10.21% and 7.80%
   * - fast
     - 10.943 mW
     - 105.262 mW
     - 138.654 mW
     - 10.40% and 7.89%

Glitches add about 31% to the load's standard-cell power and nothing measurable in idle, where only
clocks toggle, so the check's figures without delays are the higher ratios. This estimate is not a
check of its own: its runs are not in any make target.
The glitch-power runs and the first timed runs above came before the chip's wires into the partition
pins were folded in, so those wires had no delay there (at most 84 ps, 5 ps at the median).

What is not checked
-------------------

- The partition testbench under a simulator that follows the standard's scheduling. Its tasks
  start_run and start_planted clear `out_index` with a non-blocking assignment, and wait_outputs reads
  it in the same time step. Verilator, which the sign-off command runs, executes that assignment as a
  blocking one, so every run waits for the outputs it means to. A simulator that lets the new value land
  after the time step reads the old count, and six of the thirteen runs (basic, restart, control,
  overrun, steer and test_mode) then fail. Probe runs on a copy of the bench at commit 7d6e002 showed
  that a blocking assignment on those two lines makes all thirteen pass under both simulators, with the
  partition's port traces unchanged under Verilator. The bench is not changed yet.
- The partition testbench with generator seeds other than its own. In the same probe, 47 of 48 seeded
  Verilator runs (six tests, eight seeds) passed, and the test_mode run with seed 0x55555555 missed its
  tolerance (186/256 of a level against 169). That miss was not traced.
- Scan shift. `scan_en` and `scan_in` stay low in every run, and `test_mode` is raised only in the
  test_mode run, with functional traffic.
- The 14-cycle bound of the phase loop, which the RTL asserts itself. The testbench sees only the pins.
- Whether the parser writes the words queued ahead of an overflow's gap. The interface guide lets it
  discard them when `ctl_overflow` rises, so the packets cut on lane 0 carry their registers' own values
  there. Lane 0's FIFO overflows at the pins only with `core_clk` stopped, so the chip's overflows
  are provoked only in that way.
- A tag that reaches the reader's line too late to be reported, which happens in no case. A hold that
  ends at the 960-sample limit happens only at the tag that the chip_reset run makes branch 3 lose, in
  the branch_reset run's hold phases and in the rejoin run's leading rejoin phase.
- Acquisition from the starts of the specification's section Loop details on the RTL. The ranges come
  from the reference model (run acquisition-1). In that model, updates that reach an odd slot after their
  symbol (3 or 5) lost about half the 64-QAM starts, which the RTL's full-rate runs do not show. That
  difference was not traced.
- The rejoin after a hold at the limit with a lead other than 600 samples, and leads from 500 to
  860 samples, which the same rule covers, were not run.
- The drain rule rests on the timing loop's integral limit of a sixteenth of a sample a symbol. Four
  forward wraps within about 11 symbols from a transient of the proportional term, which would end the
  block early, were neither run nor ruled out by a proof.
- Forward steps during the drain come in the testbench from one drifting lane at a time, a sample every
  500 samples. The bench does not count the steps at the pins. A probe with internal signals saw 13
  forward steps and 7 falls of `slot_ready`, the block ending only at a backlog of about 0.
- The internal effect of an overrun, of steering and of register writes with no visible outcome. At the
  chip they show only through the decisions and soft values. The partition's bit-exact segments pin
  `FREQ_INIT`, `PHASE_GAIN`, `WEIGHT_GAIN` and `CORR_CTRL` values other than the cases' own.
- `DROP_TIME` below 16, writes in the same cycle as a slot, and a `WEIGHT_GAIN` write between the real and
  imaginary parts of a weight update.
- The exact arithmetic of the partition at mu other than 0 and at full slot rate. The specification fixes
  the interpolant only within 2 LSB of y there, and the symbol at which each loop update first acts
  depends on the RTL's own cycle delays. A fault of a few LSB in the Farrow filter at mu other than 0, or
  one that moves an update by a cycle, stays unseen. The bit-exact segments of both testbenches pin the
  rest of the datapath at mu = 0 on slowed slots, and the chip's exact phases only at the four quadrant
  angles.
- The exact value of an inner level at an end of its decision's interval. The specification and the
  normalizer hold the soft value inside 16 L - 15 to 16 L + 15 for level L, which keeps
  2 floor(soft / 32) + 1 equal to the decision. The bench checks that interval wherever it compares
  decisions, and the lane_stop run compares the outer QPSK limit exactly and the outer 16-QAM limit by
  count, but the bit-exact segments skip every value that reaches 16 L - 16 or 16 L + 16 before the
  limit.
- The combiner's clock enable term, which matters only when a symbol enters the combiner after the last
  branch has left and no on-time slot followed it within 12 cycles. The bench cannot place the disable
  in that window.
- The first window with the base moved by a steer. The specification leaves free whether it is a
  stand-in, so the late-tag checks allow it either way.
- The exact moment of an overrun in the case's own traffic, where timing steps move the base. The overrun
  run allows 1,000 to 1,060 lane cycles there, and the control run pins the edge only with the timing
  loop held still.
- `ctl_start` while `ctl_valid` is high. A FIFO that reloaded it in every cycle with a word waiting
  would load the flag of the word shown, because that word is popped only in the cycle after it is shown.
- The steps of a soft restart between the restart register's set and its clear, which pass the write
  side's reset into the core domain and back. The bench checks the steps from the clear on only after an
  enable, where the clear falls at a fixed edge.
- Faults that change only timing inside a restart and show at no pin, such as the core domain's or the
  core datapath's reset synchronizer skipped, which releases logic that has nothing to do for many cycles
  yet, and registers whose every use is qualified by a valid bit from a reset register. A clock gate that
  stays open longer is seen only by the project's clock-gate check, which the sign-off's mutants do not
  run.
- A reader underflow at the chip. Slot control never fires a slot into a branch that has not reported `slot_ready`,
  so the reader's own underflow restart cannot be reached from the pins, and the pacing run checks only
  that the stream waits for a short branch. The partition's overrun run drives it at the partition's ports.

Both testbenches together reach 97.6% of the partition's lines and 97.3% of its branches (sign-off
coverage, commit 101abbf). The chip testbench reaches 97.9% of the chip's lines and 96.9% of its branches
(sign-off coverage, commit c1ca82a). Its twelve runs, the sign-off's limit, take 18.4 s of simulation
together (sign-off bench, commit 0fe9d8d), so new checks go into the existing runs. What stays unreached is mostly saturation (the Farrow output, the derotator, the weight
and both loop integrators), `CWIN` above 8, a `WEIGHT_INIT` of 0x8000 or more, and steering forward, which
4 lags cannot ask for.

Mutants that survive
~~~~~~~~~~~~~~~~~~~~

The chip's draw holds mutants of every partition instance as well as of the top. The exact phases, the
rejoin gap, the join that one running branch reports, the steered late lanes and the overflow on lane 0
raised the catch to 20 of 30. The chip's bit-exact segments, the restart with a stopped lane and the
dropped branch 0 raised it further, as the table shows (bars 26 of 30 and 14 of 20). The chip's sign-off
runs the chip testbench alone. The partition's sign-off runs both testbenches, and its figures did not
change with these tests.

.. list-table::
   :header-rows: 1

   * - Level and draw
     - All modules
     - Control logic
     - Run
   * - Chip, default draw, before
     - 20 of 30
     - 14 of 20
     - sign-off mutants, default draw, commit 4d7969c
   * - Chip, default draw
     - 24 of 30
     - 14 of 20
     - sign-off mutants, default draw, commit c1ca82a
   * - Chip, default draw, branch 2's segment with lone control words
     - 24 of 30
     - 15 of 20
     - sign-off mutants, default draw, commit 3532b3f
   * - Chip, default draw, before the reset, packet and pause checks
     - 24 of 30
     - 15 of 20
     - sign-off mutants, default draw, commit 2cdd280
   * - Chip, default draw, with the reset, packet and pause checks
     - 24 of 30
     - 15 of 20
     - sign-off mutants, default draw, commit c099426
   * - Chip, default draw, sixth round (correlator tie)
     - 25 of 30
     - 15 of 20
     - sign-off mutants, default draw, commit 0fe9d8d
   * - Chip, default draw, after the hold-limit changes
     - 25 of 30
     - 15 of 20
     - whole sign-off, run signoff-7, commit e6e305d
   * - Chip, `--seed 2`, before
     - 20 of 30
     - 13 of 20
     - sign-off mutants, `--seed 2`, commit 1bcda8c
   * - Chip, `--seed 2`
     - 26 of 30
     - 14 of 20
     - sign-off mutants, `--seed 2`, commit c1ca82a
   * - Chip, `--seed 2`, before the reset, packet and pause checks
     - 26 of 30
     - 14 of 20
     - sign-off mutants, `--seed 2`, bench of commit 2cdd280
   * - Chip, `--seed 2`, with the reset, packet and pause checks
     - 26 of 30
     - 14 of 20
     - sign-off mutants, `--seed 2`, commit a91b51f
   * - Chip, `--seed 2`, sixth round (correlator tie)
     - 26 of 30
     - 14 of 20
     - sign-off mutants, `--seed 2`, commit 0fe9d8d
   * - Partition, default draw, before
     - 21 of 30
     - 12 of 20
     - sign-off mutants, default draw, commit 4d7969c
   * - Partition, default draw
     - 24 of 30
     - 13 of 20
     - sign-off mutants, default draw, commits 101abbf and e970968
   * - Partition, `--seed 2`
     - 28 of 30
     - 19 of 20
     - sign-off mutants, `--seed 2`, commits 101abbf and e970968
   * - Partition, default draw, with the FIFO change
     - 23 of 30
     - 14 of 20
     - whole sign-off, commit cd968d5
   * - Partition, default draw, with the whole-weight check
     - 24 of 30
     - 15 of 20
     - sign-off mutants, default draw, commit 40bc182
   * - Partition, `--seed 2`, with the whole-weight check
     - 28 of 30
     - 19 of 20
     - sign-off mutants, `--seed 2`, commit 40bc182
   * - Partition, default draw, with the weight unit's change, before the fifth round
     - 23 of 30
     - 14 of 20
     - sign-off mutants, default draw, commit 2cdd280
   * - Partition, default draw, fifth round
     - 25 of 30
     - 17 of 20
     - sign-off mutants, default draw, commit 532dceb (24 and 15 by the partition's own bench alone)
   * - Partition, default draw, sixth round
     - 26 of 30
     - 17 of 20
     - sign-off mutants, default draw, commit e8ca797 (25 and 15 by the partition's own bench alone)
   * - Partition, default draw, sixth round with `ENABLE` low in test mode
     - 26 of 30
     - 17 of 20
     - sign-off mutants, default draw, commit 5d40a90 (26 and 15 by the partition's own bench alone)
   * - Partition, `--seed 2`, sixth round
     - 29 of 30
     - 19 of 20
     - sign-off mutants, `--seed 2`, commit 5d40a90 (28 and 18 by the partition's own bench alone)
   * - Partition, default draw, after the hold-limit changes
     - 27 of 30
     - 17 of 20
     - whole sign-off, run signoff-7, commit e6e305d (27 and 15 by the partition's own bench alone)

The chip meets both bars on `--seed 2`. On its default draw it meets the bar for control logic and misses
the one for all modules by one. The partition's check that the weight is published whole (section Weight
published whole) catches both mutants of the weight's publication flag, which the sign-off names after
the phase filter's `load` input that shares its net. With it the partition meets the bar for control
logic on its default draw and misses the one for all modules by two. Every survivor of those draws is
listed below with the reason that no test of the documented behaviour shows it, so tests alone cannot
raise them to the bars.

These mutants were first caught by the new tests of the chip:

- The bit-exact segments: the proportional shift of branch 2's phase loop with one bit inverted, which
  acts only for `PKP` below 8, NCO theta bit 4 of branch 0 stuck at 1, the reciprocal's remainder bit 9
  stuck at 0, a lane sample's bit 3 in branch 1, a phase error bit and a sine table bit of branch 3, a
  normalizer product bit that reaches the soft value only at a gain sum of 1, and branch 3's decision
  record read at a fixed index, which shows at the lone control words.
- The restart with a stopped lane: branch 1's restart request cleared without waiting for the write
  side. A normal restart then succeeds after a few tries, but with the lane stopped the reader restarted
  on the samples that it had already read.
- The dropped branch 0: its `lost` flag never cleared, so the others did not wait for it, and its drop
  port stuck at 0, so it was never restarted and joined 400 samples out of step.
- The lone control words of bit-exact segment 1: branch 2's decision match flagging the decisions of
  voided symbols as valid. Its weight and loops then update from a stand-in's window, and 157 and 166 of
  segment 1's compared soft values differ from the model. Lone control words on a late lane in the exact
  phases had not shown it.

The fifth round of chip tests aimed at the survivors by class: the first transfer at each pin after
`rst_n` and after a soft reset, packets to targets that name no register, short lane pauses that leave a
branch without samples, and the clock gates. It caught no mutant of the default draw, whose survivors at
commit c099426 are the same as at commits 2cdd280 and 3532b3f. The new checks do fail on faults of their
own classes (section First transfer after reset), but the drawn mutants of these classes change no pin:
the accepted unmapped target selects nothing, the underflow term is never reached, and the bypassed
synchronizer is the correlator's. The clock-gate check runs beside the sign-off, so it cannot catch a
mutant there.

The sixth round of chip tests takes up the correlator tie, which the specification now settles (section
Delay correlator). The tie on branch 2 alone (section Correlator tie at the chip) catches the mutant that
always counts unit 1 of branch 2's correlator, in the chip_reset run, so the default draw is caught 25 of
30 and 15 of 20 at commit 0fe9d8d. The other five survivors of the draw were read again against the
specification, and none of them changes a pin in any sequence that the documents allow. The chip's
default draw leaves these survivors at commit 0fe9d8d:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Reason it is left
   * - Parser, the target check's `header_ok = 0` inverted
     - A header with a target of 5 to 14 that is accepted selects no register, and its data words are
       consumed either way, so no write differs. The bus then raises no `cfg_wr` and changes only
       `cfg_addr` and `cfg_wdata`, which no branch takes without it, and the parser treats continuing words
       alike whether it discards the packet or has closed it. The packets run drives such packets with zero
       data and a packet right behind each, which shows a misrouted write or a lost next packet, not this one
   * - Branch 2 `dec_valid` port register stuck at 1
     - Every use is also qualified by the branch's own `br_valid` delayed to its decision. The combiner
       returns a decision three cycles after every `br_valid` of a branch in the symbol's mask, and the top
       asserts that no branch gives `br_valid` outside the mask, so the branch never has a symbol without
       its decision
   * - Farrow saturation test, bit 9 of `y_4` stuck at 0
     - `y_4 > 32767` does not depend on bit 9 for any 19-bit value (all 2^19 values were compared), so no
       input, full scale on branch 1 included, can show it
   * - Reader `underflow`, `filled[3]` stuck
     - Slot control never fires a slot into a line that has not reported `slot_ready`. The pacing run's
       16 short pauses leave branch 3 without samples at different slot phases, and the slots wait each
       time, so the term is never needed
   * - Datapath reset synchronizer bypassed where it drives branch 2's correlator reset
     - The logic behind it leaves a restart two core edges early, with nothing to count or read yet. At the
       partition ports the same bypass moved the acquisition of a tag on sample 0 by one core edge at two
       of six phases, and at the chip such a shift shows only as a hold that ends one core cycle early. The
       specification does not fix the latency from `sts_live` to the output
       pins, so no pin check follows from it. On a copy of the RTL with the datapath synchronizer bypassed
       in all four branches, the twelve runs of commit 0fe9d8d all pass. The synchronizers whose release
       shows at a pin (`out_clk`, lane 0's words, a restarted branch's first sample) are checked to the edge
   * - Branch 0 `win_ontime` loaded outside slots (control)
     - Equal to the loaded value while slots are at least two cycles apart, which slot control guarantees
   * - Branch 1 tag from the odd word at line position 9 (control)
     - Moves a tag by one sample only when a tagged odd word lands in the last line position and the line
       shifts in the next cycle, and shows only if branch 1's report then decides a join. No run reaches
       that
   * - Correlators of branch 0 accumulating in every cycle and of branch 3 shifting its I decisions on
       other cycles (control, two)
     - The peak does not move. A sample held for several cycles scales every lag alike, and the Q half of
       the decisions still finds the peak. The chip's tie, moved to branch 0 in a copy of the testbench,
       still steered at symbols 24 and 65 with branch 0's fault
   * - Branch 2 timing filter step during a steer (control)
     - Needs a mu wrap during a steer. The exact phases and bit-exact segments hold mu at 0, and no
       run is known to wrap mu during a steer

The seventh round (commit 1f9f0fa's RTL and testbench, which release 1.0 signed off) asked whether any
input at all shows the five survivors, and added the project's own proofs for two of them:

- Pin traces. The sign-off's mutant bench of release 1.0 was rebuilt from the build command that the
  sign-off command left beside it, with one change to a copy of the testbench: a line that prints
  every change of `out_data` and `out_valid` with its time. All twelve runs were repeated with no mutant
  and with each of survivors 0, 2, 12 and 15. Every run passed, and each survivor's trace equals the
  trace without a mutant in every value and every time step. A probe run added to that copy restarted
  branch 2 by `CORE_RESET` twice, with lane 2's tag of frames 1 and 2 on the first sample that its write
  side stores, which is where survivor 15 moved the acquisition at the partition's ports. Its trace
  also equals the one without a mutant. The copy of the testbench and these runs are not in the
  repository, because they read the sign-off command's mutated netlist.
- Proofs, ``make proofs`` (``flow/proofs.mk``, ``tests/formal``), in CI. For survivor 0 a miter holds
  the packet parser and a copy with the survivor's change, each feeding the configuration bus and four
  copies of the branch registers behind port registers, as in the partition. From a start of zeros,
  under every sequence on the control-word inputs, the prover (SymbiYosys with ABC's PDR) shows that
  `ctl_ready`, the top registers, the branch enables and every branch register output stay equal (57 s).
  For survivor 11, Yosys's equivalence passes prove the interpolator with bit 9 of `y_4` stuck at 0 in
  its upper clamp equal to the interpolator, register by register (2 s). The same proof also holds with
  bit 15 in place of bit 9, so no input brings `y_4` between 32,768 and 65,535. ``make proofs-bad``
  runs both proofs on changes that do alter the outputs, a parser that also rejects target 4 and a
  clamp at 1,000, and passes only when the first ends with a counterexample and the second with
  unproven cells. The times are those of ``make proofs`` on this machine at the round's commit.

No proof was attempted for survivors 2, 12 and 15. Each rests on the top and a partition together:
the combiner's answer to every `br_valid`, slot control's timing against the reader's line, and the
restart's sequence against the lane's sample rate. Nothing in the seventh round catches a survivor, so
the chip's default draw stays at 25 of 30.

The sign-off command's own proof, which would replace a mutant that changes no output, runs on the whole
flattened chip with a limit of 20 s of processor time a mutant. In release 1.0's run the proofs of all
five survivors left empty logs, which is how a proof stopped by that limit ends, while the one that
replaced mutant 9 printed its verdict. A probe run of the chip's mutant check with the configuration's `patience` raised to 10
(commit ``1e7a60d``, stopped once the proofs had started) showed the same 20 s limit on every proof, so
that setting does not give them more time, and it was not kept.

The chip's `--seed 2` draw leaves the same survivors at commits c1ca82a, 2cdd280, a91b51f and 0fe9d8d:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Reason it is left
   * - Branch 3 timing filter, `win_valid` inverted in the step's `applied` flag
     - Changes only when a timing step is added back to mu, which the bit-exact segments never do (mu
       stays at 0) and which elsewhere moves the interpolant by a few LSB, inside the tolerance
   * - Branch 2 Farrow `valid_3` without reset
     - The datapath's reset is released two clocked cycles late, and in those cycles `valid_3` loads 0
       from the reset stage before it
   * - Branch 2 timing detector, bit 2 of the Q decision change stuck at 0
     - The timing error acts only through mu. The bit-exact segments' mid samples are 0, so the product is
       0 either way, and elsewhere the wrong weight of some transitions moves the sampling point slightly,
       inside the tolerance
   * - Combiner clock enable without the combiner's own term
     - Matters only when a symbol enters the combiner after the last branch has left and no on-time slot
       followed within 12 cycles, a window of about three cycles that the bench cannot aim a disable at.
       It is not a power-only enable: the gate would close on the symbol, which would come out at the
       start of the next stream. The clock-gate check does not see it, because slots keep the gate open
       in its windows
   * - Branch 1 derotator flags loaded outside valid samples (control)
     - A sample's flags are the same in its I and Q cycles, and the register loads them in the I cycle
   * - Branch 3 weight, level power loaded in every cycle (control)
     - The decision port holds its value until the next decision, at least four cycles later
   * - Branch 1 reader, odd word not taken at line position 2, branch 3 reader, one position's odd word
       not taken, branch 1 read address loaded outside issue cycles, branch 0 `steer_valid` inverted
       (control, four)
     - Not traced to an input sequence. The odd-word faults act only where a pair lands in a nearly
       empty line, and the read address differs only for pair reads in consecutive cycles, which appear
       to come only while the reader scans for a tag, whose samples are discarded

The partition's bit-exact segments were the first to fail for NCO theta bit 12 stuck at 0 and for the
even word never taken into line position 3 (a tag on an even sample then leaves a stand-in in the first
two windows). The exact lanes with late tags were the first to fail for a steer's end flag stuck on the
timing side, which leaves the window that takes the last step unskipped, and for steering on a peak of
-1. The survivors of the default draw (commit 40bc182) are:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Reason it is left
   * - Datapath clock enable without its settling term, write clock enable kept on (three)
     - Power only. The logic behind the gate is held in reset while the gate differs, and the datapath's
       reset still lasts two clocked cycles after the release
   * - `dec_q` port register and stored correlator decisions without reset, first weight update stage
       without reset
     - Every use is qualified by a valid bit that is reset (`dec_valid`, the stored decision's flag), and the
       first clocked cycle loads the register from a reset source
   * - Correlator reset synchronizer bypassed
     - The correlator leaves reset two cycles before the rest of the datapath, with nothing to count
   * - Control FIFO's read pointer synchronizer without reset
     - The lane side's reset is released through its own two-stage synchronizer, and by then the stages
       have taken the read pointer, which is held at 0
   * - Even SRAM written on the falling lane edge
     - The word is written half a cycle earlier, and the reader takes a pair only after the write count
       shows both words
   * - `ctl_start` reloaded while `ctl_valid` is high
     - It reloads the flag of the word shown, which is popped only in the cycle after it is shown
   * - Overrun one lane cycle late (`lag` bit 0)
     - The index of the next sample that the reader fetches, which sets the moment, is not seen at the ports,
       and the one overwritten word that the reader may fetch fails the stamp check

On `--seed 2` (commit 40bc182) the partition's survivors are a bit of the Farrow's first product term, 2^-16 of a
sample in y, far inside the 2 LSB that the specification allows, the write clock gate enabled throughout,
which changes power only, and the clear of a stored correlator decision's flag made unconditional, which
clears only the entry that the next on-time sample overwrites.

The partition's tests have come in six rounds: the exact phases, the late lanes, the bit-exact segments
against the branch model, the whole weight, a fifth round aimed at the classes of survivors that the
specification had left open, and a sixth aimed at the mutants named after the phase filter's `load`
input, which ended with the stopped lane at the overrun edge and `ENABLE` low in test mode. For the
fifth round the specification and the interface guide now fix the
edges at which the gated clocks stop and start, the first transfer of each port after `rst_n` and the
steps of a branch restart, the lag that a correlator tie picks, and what an underflow does at the ports.
The round adds the clock-gate bench (section Clock gates), the releases of `rst_n` at six phases (section
Release of rst_n), the enables with a tag on sample 0 (section Sample 0 after an enable), the overruns
at their exact edge (section Overrun at its edge), the underflow (section Underflow), the tie (section
Correlations tied between lags) and the exact clear of the outputs at each `BR_CTRL` restart. The weight unit's change at commit 2cdd280
moved the draw's survivors only in name. With thirteen runs the design check failed, so the random-gap
weight phase moved into the restart run and the list is back to twelve.

The clock-gate bench caught all three of the draw's clock-enable mutants: the datapath enable without its
settling term, which stops the core gated clock while `rst_n` is low, and both forms of the write enable
kept on, which leave the lane gated clock running while the branch is disabled. Each fails in the control
run at the first edge that the specification's table fixes. The sign-off counts an extra bench only
outside a release. The enables with a tag on sample 0 caught the datapath's reset synchronizer bypassed
inside the restart (control), which acquired one core edge early at two of the six phases. The overruns
at their exact edge caught the overrun one lane cycle late (`lag` bit 0), whose first overrun fell three
core edges after the edge due. The partition's own bench alone therefore catches 24 and 15. The release,
underflow and tie checks each failed on an altered copy of the RTL outside the project (a reset
synchronizer of one stage, no underflow term, a peak search that keeps the highest of equal lags), and
none of those faults is in the default draw. The survivors of the default draw at commit 532dceb are:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Reason it is left
   * - Control FIFO's read pointer synchronizer without reset
     - The lane side's reset is released through its own two-stage synchronizer, and by then the stages
       have taken the read pointer, which is held at 0. No port shows the stages before that.
   * - `dec_q` port register, stored correlator decisions and the first weight update stage without reset
       (one of them control)
     - Every use is qualified by a valid bit that is reset (`dec_valid`, the stored decision's flag), and the
       first clocked cycle loads the register from a reset source
   * - The weight's publication request (named after the phase filter's `load` input that shares its
       net) stuck at 1 or inverted (one of them control)
     - Since commit 2cdd280 no weight is published in the cycle between its two updates, so a request held
       in every cycle only publishes the same whole weight again in free cycles and no output differs. The
       proof did not finish in the time that the sign-off allows.
   * - Even SRAM written on the falling lane edge
     - The word is written half a cycle earlier, and the reader takes a pair only after the write count
       shows both words
   * - `ctl_start` reloaded while `ctl_valid` is high (control)
     - It reloads the flag of the word shown, which is popped only in the cycle after it is shown

The sixth round aimed at the two mutants that the sign-off names after the phase filter's `load` input,
stuck at 1 and inverted. If that input alone were faulty, the frequency register would be reloaded with
`FREQ_INIT` in every cycle and the phase loop would become first order. In the netlist that the sign-off's
mutants check builds (commit 9d98270), however, the faulty term feeds only the set of the weight's
publication request (`load || update_3` in the weight unit). The frequency register and the weight's
accumulators read the load register itself. Neither mutant can therefore change the phase loop, and
both stay for the reason in the table below. A first-order loop was tried on an altered copy of the RTL
(the frequency register loaded from `FREQ_INIT` in every cycle). It fails the basic run from output 1
of bit-exact segment 0 (1,180 errors) and the pullin run from symbol 278 (2,762 errors), which leaves
the loop's integrator checked by the bit-exact segments and the pull-in case. The doppler run passes
there, because its `FREQ_INIT` equals the Doppler. A weight held at `WEIGHT_INIT` in the same way fails
the basic run at symbol 662 and the fade run at symbol 1,684.

The round adds two checks. The first stops the lane one lap ahead of the pair at F in three of the
exact overruns (section Overrun at its edge). It catches the even SRAM written on the falling lane edge
in the control run, so the partition's default draw meets both bars (26 of 30 and 17 of 20 at commit
e8ca797, against 25 and 17 at commit 9d98270). The partition's own bench alone then catches 25 and 15.
The second writes `ENABLE` low in test mode (section ENABLE low in test mode) and catches the core gate
without its settling term in the test_mode run, which before only the clock-gate bench caught. The own
bench alone then catches 26 and 15 (commit 5d40a90), which meets both bars also at a release, where the
sign-off counts the own bench alone. Outside a release the check passes from commit e8ca797 on, and the
sign-off requires a pending row under which nothing fails to be removed, so the pending list no longer
holds the partition's mutants. Both forms of the write gate kept on stay caught by the clock-gate bench
alone. In test mode the write side is not reset, but the reader is held with the core gate, and leaving
test mode restarts both, so no port shows the samples written meanwhile. On `--seed 2` at commit
5d40a90 the survivors are the Farrow's product bit and the unconditional clear of a stored correlator
decision's flag, both for the reasons given for commit 40bc182. The survivors of the default draw at
commit 5d40a90 are:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Reason it is left
   * - Control FIFO's read pointer synchronizer without reset
     - The stages shift in every lane cycle, also in reset, and the first control word reaches the FIFO
       at lane edge 5 after the release (edge 3 in test mode). By then two edges have loaded the read
       pointer, which is held at 0, so the stale stages never meet a write
   * - `dec_q` port register, stored correlator decisions and the first weight update stage without reset
       (one of them control)
     - Every use is qualified by a valid bit that is reset (`dec_valid`, the stored decision's flag), and the
       first clocked cycle loads the register from a reset source
   * - The weight's publication request stuck at 1 or inverted (one of them control)
     - A publication is blocked in the cycle of the imaginary update, in every cycle in which a sample
       reaches the multipliers or is one cycle away, and in the gain turn after a publication. A request
       held in every cycle therefore only publishes the same whole weight again in free cycles, and the
       first publication after each update falls in the same cycle. The inverted form also misses the
       request of the load cycle and publishes one cycle later, long before the first sample
   * - `ctl_start` reloaded while `ctl_valid` is high (control)
     - A word is popped only in the cycle after it is shown, so while `ctl_valid` is high the read pointer
       stands still and the reload takes the flag of the word shown
