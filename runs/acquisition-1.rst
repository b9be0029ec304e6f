Acquisition-1: the starts from which the loops acquire
======================================================

The specification gave the loop gains for each constellation but no range of starts from which the
decision-directed loops acquire. A four-branch 64-QAM link with every register at reset, levels of 160,
135, 118 and 128 lane units, start phases of -0.20 to -0.52 radian and timing offsets up to 0.15 sample
had been seen on the RTL never to acquire, and about 7% of random starts in similar ranges did the same.
This run measured the ranges on the reference model, whose loops follow the specification's equations,
and the specification's section Loop details now gives them.

What was run
------------

The driver below calls the reference model's ``receive``, which runs the four branches' datapath and
loops in lockstep slots and applies each symbol's loop updates a fixed number of slots after it. Each
row draws 192 starts (seeds 0 to 191). A start draws for each branch a level in lane units a level,
uniform in the row's range, a timing offset within 0.15 sample, a Doppler within 1e-5 cycle a sample
with `FREQ_INIT` at 0, and a start phase within the row's range, one for all four branches ("common")
or one for each ("own"). Noise is 5 lane units a part, there is no fading, and `WEIGHT_INIT` is 0x0400.
A start has acquired when, in one of the four quarter turns, every decision from some symbol to the
6,000th is exact and at least the last 1,000 are. The symbols column gives that first symbol, the 95th
percentile and the largest over the starts that acquired. The driver ran from the repository's root on
seven processes at commit ``c050fc0``, and the table is its output. It is kept here rather than in the
tree, since this run changed only documents.

.. code-block:: python

   """Acquisition from random starts, on the reference model (run acquisition-1)"""
   import math, sys
   from multiprocessing import Pool
   import numpy as np
   sys.path.insert(0, "model")
   from mrc_model import Gains, Path, lane_index_of, lane_samples, random_levels, receive

   LEAD, SYMBOLS, CLEAN, NOISE = 150, 6000, 1000, 5.0
   ENERGY = {0: 2.0, 1: 10.0, 2: 42.0}
   GAINS = {"reset": Gains(), "qpsk": Gains(tkp=3, tki=9, pkp=13, pki=7), "qam16": Gains(tkp=5, tki=9),
            "qam64": Gains(tkp=5, tki=10, pkp=10, pki=3)}

   # One start: each branch's level, phase, timing offset and Doppler drawn from the row's ranges
   def start(args):
       seed, mode, gains, levels, phase, common, delay = args
       rng = np.random.default_rng(seed)
       data = random_levels(rng, SYMBOLS + LEAD + 400, mode)
       phases = np.full(4, rng.uniform(-phase, phase)) if common else rng.uniform(-phase, phase, 4)
       lanes, tags = [], []
       for branch in range(4):
           level = rng.uniform(*levels)
           path = Path(gain=level / 128.0, fade_depth=0.0, phase_wander_deg=0.0, phase_deg=phases[branch],
                       fraction=rng.uniform(-0.15, 0.15), doppler=rng.uniform(-1e-5, 1e-5),
                       snr_db=10 * math.log10(ENERGY[mode] * level ** 2 / (2 * NOISE ** 2)))
           xi, xq, _ = lane_samples(rng, data, 2 * (SYMBOLS + LEAD + 400), path, 0.5)
           lanes.append((xi, xq))
           tags.append(lane_index_of(path, LEAD))
       try:
           decisions, _, _ = receive(lanes, tags, [1024] * 4, GAINS[gains], mode, SYMBOLS, delay, lags=4)
       except IndexError:
           return SYMBOLS
       got = np.array([complex(i, q) for i, q in decisions])
       want = data[LEAD:LEAD + SYMBOLS]
       # Symbols until every later decision is right, in the best quarter turn
       return min(int(np.nonzero(got != want * 1j ** k)[0][-1]) + 1 if np.any(got != want * 1j ** k) else 0
                  for k in range(4))

   def row(mode, gains, levels, phase, common, delay=6, count=192):
       with Pool(7) as pool:
           taken = sorted(pool.map(start, [(seed, mode, gains, levels, phase, common, delay) for seed in range(count)]))
       ok = [t for t in taken if t <= SYMBOLS - CLEAN]
       print("%-6s %-6s levels %3d-%3d phase %2d %-6s delay %2d: %3d of %d acquired, symbols p95 %s max %s" % (
           ["qpsk", "qam16", "qam64"][mode], gains, levels[0], levels[1], phase,
           "common" if common else "own", delay, len(ok), count,
           ok[int(0.95 * len(ok)) - 1] if ok else "-", ok[-1] if ok else "-"), flush=True)

   if __name__ == "__main__":
       for args in [(0, "qpsk", (101, 160), 45), (0, "reset", (101, 160), 45),
                    (1, "qam16", (101, 160), 15), (1, "qam16", (101, 160), 45),
                    (2, "qam64", (101, 160), 20), (2, "qam64", (101, 160), 45),
                    (2, "reset", (115, 145), 8), (2, "reset", (101, 160), 8), (2, "reset", (101, 160), 30)]:
           for common in (True, False):
               row(*args, common)
       for args in [(0, "qpsk", (101, 160), 45), (1, "qam16", (101, 160), 15), (2, "qam64", (101, 160), 20),
                    (2, "reset", (115, 145), 8)]:
           for delay in (3, 4, 5):
               row(*args, True, delay)

A start phase is counted from the nearest quarter turn, so 45 degrees covers every start. A branch
whose timing slips so far that it runs off its lane (``IndexError``) counts as not acquired. At full
lane rate the phase correction reaches its sample's sixth slot (12 cycles at 2 to 2.35 cycles a slot,
section Phase loop budget of the specification), so 6 slots is the main count. The case generator
runs the model at 4, 6 and 10 slots.

Results
-------

The whole run took 24 minutes.

.. code-block:: text

   qpsk   qpsk   levels 101-160 phase 45 common delay  6: 192 of 192 acquired, symbols p95 0 max 10
   qpsk   qpsk   levels 101-160 phase 45 own    delay  6: 192 of 192 acquired, symbols p95 0 max 0
   qpsk   reset  levels 101-160 phase 45 common delay  6:   0 of 192 acquired, symbols p95 - max -
   qpsk   reset  levels 101-160 phase 45 own    delay  6:   0 of 192 acquired, symbols p95 - max -
   qam16  qam16  levels 101-160 phase 15 common delay  6: 192 of 192 acquired, symbols p95 0 max 7
   qam16  qam16  levels 101-160 phase 15 own    delay  6: 192 of 192 acquired, symbols p95 0 max 0
   qam16  qam16  levels 101-160 phase 45 common delay  6: 108 of 192 acquired, symbols p95 2897 max 4776
   qam16  qam16  levels 101-160 phase 45 own    delay  6: 177 of 192 acquired, symbols p95 57 max 967
   qam64  qam64  levels 101-160 phase 20 common delay  6: 192 of 192 acquired, symbols p95 404 max 1411
   qam64  qam64  levels 101-160 phase 20 own    delay  6: 192 of 192 acquired, symbols p95 112 max 636
   qam64  qam64  levels 101-160 phase 45 common delay  6: 185 of 192 acquired, symbols p95 550 max 2394
   qam64  qam64  levels 101-160 phase 45 own    delay  6: 190 of 192 acquired, symbols p95 476 max 882
   qam64  reset  levels 115-145 phase  8 common delay  6: 192 of 192 acquired, symbols p95 286 max 430
   qam64  reset  levels 115-145 phase  8 own    delay  6: 192 of 192 acquired, symbols p95 324 max 427
   qam64  reset  levels 101-160 phase  8 common delay  6: 191 of 192 acquired, symbols p95 274 max 4791
   qam64  reset  levels 101-160 phase  8 own    delay  6: 192 of 192 acquired, symbols p95 319 max 515
   qam64  reset  levels 101-160 phase 30 common delay  6: 158 of 192 acquired, symbols p95 1286 max 5000
   qam64  reset  levels 101-160 phase 30 own    delay  6: 177 of 192 acquired, symbols p95 425 max 2829
   qpsk   qpsk   levels 101-160 phase 45 common delay  3: 192 of 192 acquired, symbols p95 11 max 19
   qpsk   qpsk   levels 101-160 phase 45 common delay  4: 192 of 192 acquired, symbols p95 0 max 5
   qpsk   qpsk   levels 101-160 phase 45 common delay  5: 192 of 192 acquired, symbols p95 11 max 27
   qam16  qam16  levels 101-160 phase 15 common delay  3: 179 of 192 acquired, symbols p95 640 max 4594
   qam16  qam16  levels 101-160 phase 15 common delay  4: 192 of 192 acquired, symbols p95 0 max 7
   qam16  qam16  levels 101-160 phase 15 common delay  5: 181 of 192 acquired, symbols p95 2000 max 4944
   qam64  qam64  levels 101-160 phase 20 common delay  3:  97 of 192 acquired, symbols p95 1976 max 4885
   qam64  qam64  levels 101-160 phase 20 common delay  4: 191 of 192 acquired, symbols p95 351 max 660
   qam64  qam64  levels 101-160 phase 20 common delay  5:  95 of 192 acquired, symbols p95 1599 max 4317
   qam64  reset  levels 115-145 phase  8 common delay  3: 117 of 192 acquired, symbols p95 4301 max 4947
   qam64  reset  levels 115-145 phase  8 common delay  4: 192 of 192 acquired, symbols p95 294 max 385
   qam64  reset  levels 115-145 phase  8 common delay  5: 118 of 192 acquired, symbols p95 4073 max 4947

With the reset gains QPSK never holds its timing at these levels. In one start, acc_t ran down to
-1,198 and mu wrapped backward 31 times in 4,000 symbols. The timing integrator rounds toward minus
infinity, and QPSK's detector output at 101 to 160 lane units does not reach the mean of about
2^(TKI - 1) = 4,096 that balances it (section Loop details). With its own gains QPSK acquires from every
start phase within 27 symbols.

16-QAM acquires within 15 degrees. Over every start phase it loses 84 of 192 common starts. An
exploratory run of 96 starts (levels 115 to 145, not kept) lost 36, every one at 21 degrees or more,
where the decisions lock a wrong phase.

64-QAM with its own gains acquires within 20 degrees from levels of 101 to 160. From every start phase it
loses 7 of 192 common starts. With the reset gains it needs start phases within 8 degrees and levels
near `WEIGHT_INIT`: at 101 to 160 one start took 4,791 symbols, and exploratory runs of 96 starts lost 38
of them at levels of 101 to 115 (8 degrees). An `h` that starts above the lanes' level widens the
slicer's thresholds, the decisions then fall inward, and the weight update can settle there. The starts
of the RTL runs named above (reset gains, 101 to 160 lane units, own phases within 30 degrees) lose 15
of 192 here, close to the 7% seen on the RTL.

Counts of 3 and 5 slots lose half the 64-QAM starts even within the ranges above, and 16-QAM loses 11 to
13. At an odd count the model applies a symbol's updates between the two samples of a later symbol, which
the case generator never does. In the RTL the updates land at a fixed cycle, so at full lane rate they
meet both parities, and the chip testbench's full-rate 64-QAM runs and the RTL starts above acquire far
more often than that. The odd counts were therefore not taken as the part's behaviour. The cause in the
model was not traced, and the specification gives the ranges at 4 and 6 slots.

Start in QPSK
-------------

A second driver, a copy of ``receive``'s slot loop, ran a link that starts with QPSK symbols on the
constellation's inner points under the QPSK gains, every start phase (common, within 45 degrees) and
levels of 115 to 145, and changes to 16-QAM or 64-QAM at symbol 2,000 with the same level spacing. The
slicer's limit and the branches' gains change at the write's symbol, some symbols before or after the
transmitter's change, 6 slots, 192 starts. A start counts when every decision from 30 symbols after the
change to the 6,000th is exact in one quarter turn.

.. code-block:: text

   qam16, written -100 symbols from the change: 192 of 192 exact from 30 symbols after it, the last from 0
   qam16, written  -20 symbols from the change: 192 of 192 exact from 30 symbols after it, the last from 0
   qam16, written   +0 symbols from the change: 192 of 192 exact from 30 symbols after it, the last from 0
   qam16, written  +20 symbols from the change: 192 of 192 exact from 30 symbols after it, the last from 0
   qam64, written -100 symbols from the change: 192 of 192 exact from 30 symbols after it, the last from 0
   qam64, written  -20 symbols from the change: 192 of 192 exact from 30 symbols after it, the last from 0
   qam64, written   +0 symbols from the change: 192 of 192 exact from 30 symbols after it, the last from 0
   qam64, written  +20 symbols from the change: 185 of 192 exact from 30 symbols after it, the last from 1725

QPSK symbols on the inner points are decided right by the 16-QAM and 64-QAM slicers, so a write ahead of
the change costs nothing. A write after it leaves the QPSK slicer on 64-QAM symbols, and the weights
drift, as the interface guide warns for `MODE`.

Not run
-------

- The RTL. The ranges are the reference model's. The partition's bit-exact segments hold the RTL to the
  model's equations, but the chip's slot schedule, in which the update lands 5 or 6 slots after its
  symbol, was not run from these starts.
- `WEIGHT_INIT` other than 0x0400, fading, gains other than the four sets, slot counts other than those
  above, and the time of a real `MODE` write against the transmitter's change.
