"""Vestry-MRC reference model"""

import math
from dataclasses import dataclass, field

import numpy as np

LEVEL_LIMIT = {0: 1, 1: 3, 2: 7, 3: 7}
SYMBOL_SPAN = 10
LEVEL_AMPLITUDE = 128.0


# Stimulus

@dataclass
class Path:
    gain: float = 1.0
    fade_depth: float = 0.1
    fade_period: float = 40000.0
    fade_start: float = 0.0
    phase_deg: float = 0.0
    phase_wander_deg: float = 2.0
    doppler: float = 0.0
    delay: int = 0
    fraction: float = 0.0
    drift: float = 0.0
    snr_db: float = 30.0
    tag_error: int = 0
    gain_steps: tuple = ()


def random_levels(rng, count, mode):
    limit = LEVEL_LIMIT[mode]
    codes = rng.integers(0, limit + 1, size=(count, 2))
    levels = 2 * codes - limit
    return levels[:, 0] + 1j * levels[:, 1]


def raised_cosine(t, rolloff):
    t = np.asarray(t, dtype=float)
    out = np.sinc(t)
    denominator = 1.0 - (2.0 * rolloff * t) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    out = out * np.cos(np.pi * rolloff * t) / safe
    return np.where(singular, np.pi / 4.0 * np.sinc(1.0 / (2.0 * rolloff)), out)


def sample_time(path, n):
    """Transmit time in samples of lane sample n."""
    return (n - path.delay - path.fraction) - path.drift * n


def lane_index_of(path, symbol):
    """Lane sample whose transmit time is closest to the on-time point of symbol."""
    target = 2.0 * symbol + path.delay + path.fraction
    n = target / (1.0 - path.drift)
    return int(math.floor(n + 0.5))


def channel_gain(path, n):
    fade = path.gain * (1.0 + path.fade_depth * np.sin(2 * np.pi * (n / path.fade_period + path.fade_start)))
    wander = math.radians(path.phase_wander_deg) * np.sin(2 * np.pi * (n / (1.7 * path.fade_period) + 0.3))
    phase = math.radians(path.phase_deg) + 2 * np.pi * path.doppler * n + wander
    for start, factor in path.gain_steps:
        fade = fade * np.where(n >= start, factor, 1.0)
    return fade * np.exp(1j * phase)


def lane_samples(rng, levels, count, path, rolloff):
    n = np.arange(count, dtype=float)
    t = sample_time(path, n) / 2.0
    base = np.floor(t).astype(int)
    signal = np.zeros(count, dtype=complex)
    for offset in range(-SYMBOL_SPAN, SYMBOL_SPAN + 1):
        k = base + offset
        inside = (k >= 0) & (k < len(levels))
        pulse = raised_cosine(t - k, rolloff)
        signal += np.where(inside, levels[np.clip(k, 0, len(levels) - 1)] * pulse, 0.0)
    gain = channel_gain(path, n)

    # Scale noise to the mean symbol energy at the path's mean gain
    energy = np.mean(np.abs(levels) ** 2) * (LEVEL_AMPLITUDE * path.gain) ** 2
    sigma = math.sqrt(energy / 10 ** (path.snr_db / 10.0) / 2.0)
    noise = rng.normal(0.0, sigma, count) + 1j * rng.normal(0.0, sigma, count)
    x = LEVEL_AMPLITUDE * gain * signal + noise
    xi = np.clip(np.round(x.real), -2047, 2047).astype(int)
    xq = np.clip(np.round(x.imag), -2047, 2047).astype(int)
    return xi, xq, sigma


def interpolation_error(levels, fraction, rolloff):
    """Largest error of the cubic interpolant at the on-time points, in level units, without noise."""
    count = 2 * len(levels)
    n = np.arange(count, dtype=float)
    t = (n - fraction) / 2.0
    base = np.floor(t).astype(int)
    signal = np.zeros(count, dtype=complex)
    for offset in range(-SYMBOL_SPAN, SYMBOL_SPAN + 1):
        k = base + offset
        inside = (k >= 0) & (k < len(levels))
        signal += np.where(inside, levels[np.clip(k, 0, len(levels) - 1)] * raised_cosine(t - k, rolloff), 0.0)
    on_time = np.arange(SYMBOL_SPAN, len(levels) - SYMBOL_SPAN)
    b = 2 * on_time - (1 if fraction < 0 else 0)
    mu = fraction % 1.0
    xm, x0, x1, x2 = signal[b - 1], signal[b], signal[b + 1], signal[b + 2]
    v1 = -xm / 3.0 - x0 / 2.0 + x1 - x2 / 6.0
    v2 = xm / 2.0 - x0 + x1 / 2.0
    v3 = -xm / 6.0 + x0 / 2.0 - x1 / 2.0 + x2 / 6.0
    y = ((v3 * mu + v2) * mu + v1) * mu + x0
    error = y - levels[on_time]
    return float(max(np.max(np.abs(error.real)), np.max(np.abs(error.imag))))


# Lane and packet words

def lane_word(i, q, rising=0, falling=0):
    return (i & 0xFFF) | ((q & 0xFFF) << 12) | (rising << 24) | (falling << 25)


def control_word(value, first):
    return lane_word(value & 0xFFF, (value >> 12) & 0xFFF, 0 if first else 1, 1)


def header(count, target, address, command=0xA, reserved=0):
    return (command << 20) | ((count & 0xF) << 16) | ((target & 0xF) << 12) | ((reserved & 0xF) << 8) | (address & 0xFF)


def packet(target, address, values, command=0xA, count=None, reserved=0):
    words = [control_word(header(len(values) if count is None else count, target, address, command, reserved), True)]
    words += [control_word(value & 0xFFFF, False) for value in values]
    return words


# Receiver

def shift(value, amount):
    return value << amount if amount >= 0 else value >> -amount


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def farrow(x, base, mu):
    xm, x0, x1, x2 = (x[base - 1], x[base], x[base + 1], x[base + 2])
    v1 = -xm / 3.0 - x0 / 2.0 + x1 - x2 / 6.0
    v2 = xm / 2.0 - x0 + x1 / 2.0
    v3 = -xm / 6.0 + x0 / 2.0 - x1 / 2.0 + x2 / 6.0
    m = mu / 65536.0
    y = ((v3 * m + v2) * m + v1) * m + x0
    return saturate(int(math.floor(8.0 * y + 0.5)), 16)


# Quarter-wave table sampled at the middle of each of the 1,024 phase steps
QUARTER_WAVE = [int(math.floor(2047 * math.sin(2 * math.pi * (i + 0.5) / 1024) + 0.5)) for i in range(256)]


def sine_cosine(address):
    quadrant, index = address >> 8, address & 0xFF
    rising, falling = QUARTER_WAVE[index], QUARTER_WAVE[255 - index]
    sine, cosine = (falling, rising) if quadrant & 1 else (rising, falling)
    if quadrant & 2:
        sine = -sine
    if (quadrant ^ (quadrant >> 1)) & 1:
        cosine = -cosine
    return sine, cosine


def derotate(yi, yq, theta):
    sine, cosine = sine_cosine((theta >> 14) & 0x3FF)
    zi = (yi * cosine + yq * sine) >> 11
    zq = (yq * cosine - yi * sine) >> 11
    return saturate(zi, 16), saturate(zq, 16)


@dataclass
class Gains:
    tkp: int = 7
    tki: int = 13
    pkp: int = 9
    pki: int = 3
    wmu: int = 10
    cwin: int = 8
    csteer: int = 1
    freq_init: int = 0

    def registers(self):
        return {
            1: self.tkp | (self.tki << 4),
            2: self.pkp | (self.pki << 4),
            3: self.wmu,
            5: self.freq_init & 0xFFFF,
            6: self.cwin | (self.csteer << 4),
        }


@dataclass
class BranchState:
    xi: np.ndarray
    xq: np.ndarray
    base: int
    weight_init: int
    gains: Gains
    lags: int
    mu: int = 0
    acc_t: int = 0
    theta: int = 0
    freq: int = 0
    h_acc: list = field(default_factory=lambda: [0, 0])
    extra: int = 0
    steer: int = 0
    z: dict = field(default_factory=dict)
    corr: list = field(default_factory=list)
    corr_count: int = 0
    steps: list = field(default_factory=list)
    wraps: list = field(default_factory=lambda: [0, 0])
    standins: frozenset = frozenset()
    skip: dict = field(default_factory=dict)

    def __post_init__(self):
        self.freq = self.gains.freq_init << 8
        self.h_acc = [self.weight_init << 8, 0]
        self.corr = [0] * self.lags

    def sample(self, slot):
        # Step the NCO, then turn the slot's own sample
        self.theta = (self.theta + self.freq) & 0xFFFFFF
        yi = farrow(self.xi, self.base, self.mu)
        yq = farrow(self.xq, self.base, self.mu)
        zi, zq = derotate(yi, yq, self.theta)
        self.z[slot] = (zi, zq)

        # A stand-in anywhere in the Farrow window voids the sample
        self.skip[slot] = any(n in self.standins for n in range(self.base - 1, self.base + 3))

        # Advance one sample, plus any mu wrap and steering step
        step = 1 + self.extra
        self.extra = 0
        if self.steer > 0:
            step += 1
            self.steer -= 1
        elif self.steer < 0:
            step -= 1
            self.steer += 1
        self.base += step
        return zi, zq

    def weight(self):
        return self.h_acc[0] >> 8, self.h_acc[1] >> 8

    def output(self, slot):
        if self.skip.get(slot):
            return 0, 0, 0
        zi, zq = self.z[slot]
        hi, hq = self.weight()
        bri = saturate((hi * zi + hq * zq) >> 13, 16)
        brq = saturate((hi * zq - hq * zi) >> 13, 16)
        gain = min(0xFFFF, (hi * hi + hq * hq) >> 13)
        return bri, brq, gain

    def update(self, slot, di, dq, previous):
        g = self.gains
        if self.skip.get(slot):
            return False
        zi, zq = self.z[slot]

        # Phase loop
        error_p = zq * di - zi * dq
        self.freq = saturate(self.freq + shift(error_p, g.pki - 8), 24)
        self.theta = (self.theta + shift(error_p, g.pkp - 8)) & 0xFFFFFF

        # Weight
        hi, hq = self.weight()
        ei = zi - (hi * di - hq * dq)
        eq = zq - (hi * dq + hq * di)
        self.h_acc[0] = saturate(self.h_acc[0] + shift(ei * di + eq * dq, 8 - g.wmu), 24)
        self.h_acc[1] = saturate(self.h_acc[1] + shift(eq * di - ei * dq, 8 - g.wmu), 24)

        # Timing loop from the mid sample before this symbol
        if previous is not None and slot - 1 in self.z and not self.skip.get(slot - 1):
            pi, pq = previous
            mi, mq = self.z[slot - 1]
            error_t = mi * (pi - di) + mq * (pq - dq)
            self.acc_t = max(-4096, min(4096, self.acc_t + (error_t >> g.tki)))
            self.mu += (error_t >> g.tkp) + self.acc_t
            while self.mu >= 65536:
                self.mu -= 65536
                self.extra += 1
                self.wraps[0] += 1
            while self.mu < 0:
                self.mu += 65536
                self.extra -= 1
                self.wraps[1] += 1
        return True


def slice_part(s, g, limit):
    if g == 0:
        return 1
    level = 2 * math.floor(s / (2.0 * g)) + 1
    return max(-limit, min(limit, level))


def soft_part(s, g, limit):
    """round(16 S / G) half up, held inside the interval 16 L - 15 to 16 L + 15 of the decision L."""
    if g == 0:
        return 0
    level = slice_part(s, g, limit)
    return max(16 * level - 15, min(16 * level + 15, int(math.floor(16.0 * s / g + 0.5))))


def peak_lag(sums):
    """Lag of the largest correlation, sums[0] being lag -len(sums)/2. Of equal sums the lowest lag wins."""
    best = 0
    for position in range(1, len(sums)):
        if sums[position] > sums[best]:
            best = position
    return best - len(sums) // 2


def receive(lanes, tags, weight_init, gains, mode, count, loop_delay=6, lags=8, known=None, standins=None):
    """Run the specified datapath in lockstep slots from the frame tags, with sliced or known decisions.

    standins holds, for each lane, the sample indices that carried a control word."""
    branches = [BranchState(xi, xq, tag, w, gains, lags) for (xi, xq), tag, w in zip(lanes, tags, weight_init)]
    for branch, marks in zip(branches, standins or []):
        branch.standins = frozenset(marks)
    limit = LEVEL_LIMIT[mode]
    decisions, softs = [], []
    pending = []
    previous = [None] * len(branches)
    window = 1 << gains.cwin
    for slot in range(2 * count):
        for branch in branches:
            branch.sample(slot)

        # Apply updates whose fixed delay has passed
        while pending and pending[0][0] <= slot:
            _, on_slot, di, dq = pending.pop(0)
            for index, branch in enumerate(branches):
                used = branch.update(on_slot, di, dq, previous[index])
                previous[index] = (di, dq) if used else None
        if slot % 2:
            continue

        # Combine and slice
        si = sq = g = 0
        for branch in branches:
            bri, brq, gain = branch.output(slot)
            si += bri
            sq += brq
            g += gain
        di, dq = slice_part(si, g, limit), slice_part(sq, g, limit)
        decisions.append((di, dq))
        if known is not None:
            di, dq = int(known[slot // 2].real), int(known[slot // 2].imag)
        softs.append((soft_part(si, g, limit), soft_part(sq, g, limit)))
        pending.append((slot + loop_delay, slot, di, dq))

        # Correlate once the later lags exist
        k = slot - lags
        if k >= 0 and k % 2 == 0:
            ci, cq = decisions[k // 2]
            for branch in branches:
                if branch.skip.get(k):
                    continue
                for position, lag in enumerate(range(-lags // 2, lags // 2)):
                    if k + lag in branch.z and not branch.skip.get(k + lag):
                        zi, zq = branch.z[k + lag]
                        branch.corr[position] += zi * ci + zq * cq
                branch.corr_count += 1
                if branch.corr_count == window:
                    peak = peak_lag(branch.corr)
                    if gains.csteer and abs(peak) >= 2:
                        step = 2 * int(math.floor(peak / 2.0 + 0.5))
                        branch.steer += step
                        branch.steps.append((k // 2, step))
                    branch.corr = [0] * lags
                    branch.corr_count = 0
        for branch in branches:
            branch.z.pop(slot - 2 * lags - 4, None)
            branch.skip.pop(slot - 2 * lags - 4, None)
    return decisions, softs, branches


# Bit-exact branch

BOUNDARY_DECISIONS = 3


class NotExact(Exception):
    """The specification leaves the branch output open at this point."""


def exact_branch(xi, xq, tag, gains, weight_init, decisions, lags=4, late_mid=False):
    """Outputs (br_i, br_q, br_gain) of every on-time slot from the tag, and the correlator's peaks.

    Every update of a symbol lands before the next slot, as with slots far apart. With late_mid, each mid
    slot follows its on-time slot within a cycle or two instead, so it steps the NCO with the frequency from
    before that symbol's updates. Where the specification leaves the outputs open (mu away from 0, a steer,
    a peak that a window's end decisions could move), this raises NotExact."""
    mask = (1 << 24) - 1
    theta = 0
    freq = saturate(gains.freq_init << 8, 24)
    h_acc = [min(weight_init, 0x7FFF) << 8, 0]
    mu = acc_t = 0
    base = tag
    outputs, peaks = [], []
    z_line = {}
    previous = None
    mid = None
    coarse = max(0, gains.cwin - 8)
    sums = [0] * lags
    counted = []
    largest = 0
    window = 1 << gains.cwin

    stepped_freq = freq
    for slot in range(2 * len(decisions)):
        ontime = slot % 2 == 0
        theta = (theta + (stepped_freq if late_mid and not ontime else freq)) & mask
        stepped_freq = freq
        if mu != 0:
            raise NotExact("mu is %d in slot %d" % (mu, slot))
        samples = range(base - 1, base + 3)
        skip = any(xi[n] == -2048 for n in samples)
        zi, zq = derotate(saturate(8 * int(xi[base]), 16), saturate(8 * int(xq[base]), 16), theta)
        z_line[slot] = (0, 0) if skip else ((zi >> 8) >> coarse, (zq >> 8) >> coarse)
        base += 1

        # Correlator terms of the decision before this mid sample
        if not ontime and counted and counted[-1][0] == slot - 1:
            _, ci, cq = counted[-1]
            terms = []
            for position, lag in enumerate(range(-lags // 2, lags // 2)):
                pi, pq = z_line.get(slot - 1 + lag, (0, 0))
                terms.append(pi * ci + pq * cq)
                sums[position] += terms[-1]
            largest = max(largest, max(abs(term) for term in terms))
            if len(counted) == window:
                # A window may gain or lose a few decisions at its ends
                ranked = sorted(sums, reverse=True)
                if ranked[0] - ranked[1] <= 2 * BOUNDARY_DECISIONS * 2 * largest:
                    raise NotExact("correlator peak within the margin of a boundary decision: %s" % sums)
                peak = peak_lag(sums)
                peaks.append((len(outputs) - 1, peak))
                if gains.csteer and abs(peak) >= 2:
                    raise NotExact("steer by %d after symbol %d" % (peak, len(outputs) - 1))
                sums = [0] * lags
                counted = []
                largest = 0

        if not ontime:
            mid = None if skip else (zi, zq)
            continue

        # Output with the weight of the symbols before
        k = slot // 2
        if skip:
            outputs.append((0, 0, 0))
            previous = None
            continue
        hi, hq = h_acc[0] >> 8, h_acc[1] >> 8
        outputs.append((saturate((hi * zi + hq * zq) >> 13, 16), saturate((hi * zq - hq * zi) >> 13, 16),
                        min(0xFFFF, (hi * hi + hq * hq) >> 13)))
        di, dq = int(decisions[k].real), int(decisions[k].imag)

        # Phase loop
        error_p = zq * di - zi * dq
        freq = saturate(freq + shift(error_p, gains.pki - 8), 24)
        theta = (theta + shift(error_p, gains.pkp - 8)) & mask

        # Weight from eps conj(d), eps = z - h d
        ei = zi - (hi * di - hq * dq)
        eq = zq - (hi * dq + hq * di)
        h_acc[0] = saturate(h_acc[0] + shift(ei * di + eq * dq, 8 - gains.wmu), 24)
        h_acc[1] = saturate(h_acc[1] + shift(eq * di - ei * dq, 8 - gains.wmu), 24)

        # Timing loop from the mid sample before this symbol
        if previous is not None and mid is not None:
            error_t = mid[0] * (previous[0] - di) + mid[1] * (previous[1] - dq)
            acc_t = max(-4096, min(4096, acc_t + (error_t >> gains.tki)))
            mu = max(-65536, min(131071, mu + (error_t >> gains.tkp) + acc_t))
        previous = (di, dq)
        counted.append((slot, di, dq))
    return outputs, peaks


# Acquisition

BUFFER_SAMPLES = 1024
LINE_SAMPLES = 10


def start_frame(tags, enable):
    """Frame on which every branch starts when all are enabled at lane cycle enable.

    tags[j][lane] is the lane cycle of frame j's tag. Each branch acquires the first tag that it holds
    after the enable. A branch that holds its tag longer than the buffer while the others acquire
    theirs overruns, restarts and acquires its next tag. Returns None when the branches would start
    on different frames."""
    lanes = range(len(tags[0]))
    held = [next(j for j in range(len(tags)) if tags[j][lane] >= enable) for lane in lanes]
    for _ in range(len(tags)):
        live = max(tags[held[lane]][lane] for lane in lanes)
        late = [lane for lane in lanes if live - tags[held[lane]][lane] > BUFFER_SAMPLES + LINE_SAMPLES]
        if not late:
            break
        for lane in late:
            restart = tags[held[lane]][lane] + BUFFER_SAMPLES + LINE_SAMPLES
            held[lane] = next(j for j in range(len(tags)) if tags[j][lane] > restart)
    return held[0] if len(set(held)) == 1 else None
