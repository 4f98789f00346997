"""pcec reference model"""
from dataclasses import dataclass, field, replace

import numpy as np

from pcec_tables import cordic_angles, nco_cos, nco_sin

N_TAPS = 12
ACQ_LEAD = 4
HANDOVER_LEAD = 5
FINE_HYPOTHESES = 128
FINE_WARMUP = 128
FINE_BACKOFF = 64
FINE_PASSES = 4
LANES = 4
SLOTS = 8
TRACK_INTERVAL = 256
WALK_INTERVAL = 512
WALK_SHIFT = 8
MEAN_SHIFT = 5
DIFF_MEAN_SHIFT = 4
SEED_WINDOW = 320
SEED_BLOCK = 64
SEED_GAIN_SHIFT = 14
DECIDE_SAMPLES = 144
CORDIC_WIDTH = 30

LFSR_TAPS = 0x80200003
LFSR_SEED = 0x1D872B41

STATE_TRACK = 6
STATE_ERROR = 7
ERROR_NONE = 0
ERROR_NO_COARSE_PEAK = 1
ERROR_NO_FINE_PEAK = 2
ERROR_SATURATION = 3


# fixed-point helpers

def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def wrap_array(values, bits):
    values = np.asarray(values, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(values >= 1 << (bits - 1), values - (1 << bits), values)


def sat_array(values, bits):
    high = (1 << (bits - 1)) - 1
    return np.clip(values, -high - 1, high)


def magnitude(i, q):
    a = abs(i)
    b = abs(q)
    return max(a, b) + (min(a, b) >> 1)


def magnitude_array(i, q):
    a = np.abs(i)
    b = np.abs(q)
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


# configuration and its registers

@dataclass
class Config:
    frame_log2: int = 5
    coarse_pshift: int = 8
    fine_pshift: int = 8
    coarse_thr: int = 48
    fine_thr: int = 96
    coarse_k: int = 1
    fine_l: int = 256
    base_delay: int = 68
    rx_dshift: int = 0
    rep_dshift: int = 0
    rx_fshift: int = 0
    rep_fshift: int = 0
    cursor: int = 0
    mu_shift: int = 20
    ft_shift: int = 0
    ft_enable: int = 0
    walk_enable: int = 0

    @property
    def frame_samples(self):
        return 2 ** (self.frame_log2 + 1)

    @property
    def sweep_cycles(self):
        return 8 * self.frame_samples

    @property
    def bins(self):
        return LANES * self.sweep_cycles

    @classmethod
    def from_registers(cls, acq_cfg, acq_len, base, shifts, cancel_cfg):
        return cls(frame_log2=acq_cfg & 7, coarse_pshift=acq_cfg >> 4 & 15,
                   fine_pshift=acq_cfg >> 8 & 15, coarse_thr=acq_cfg >> 16 & 255,
                   fine_thr=acq_cfg >> 24 & 255, coarse_k=acq_len & 0xFFFF,
                   fine_l=acq_len >> 16 & 0xFFFF, base_delay=base & 0xFFFFFF,
                   rx_dshift=shifts & 15, rep_dshift=shifts >> 4 & 15,
                   rx_fshift=shifts >> 8 & 31, rep_fshift=shifts >> 16 & 31,
                   cursor=cancel_cfg & 31, mu_shift=cancel_cfg >> 8 & 31,
                   ft_shift=cancel_cfg >> 16 & 31, ft_enable=cancel_cfg >> 24 & 1,
                   walk_enable=cancel_cfg >> 25 & 1)

    def acq_cfg(self):
        return (self.frame_log2 | self.coarse_pshift << 4 | self.fine_pshift << 8
                | self.coarse_thr << 16 | self.fine_thr << 24)

    def acq_len(self):
        return self.coarse_k | self.fine_l << 16

    def shifts(self):
        return self.rx_dshift | self.rep_dshift << 4 | self.rx_fshift << 8 | self.rep_fshift << 16

    def cancel_cfg(self):
        return (self.cursor | self.mu_shift << 8 | self.ft_shift << 16 | self.ft_enable << 24
                | self.walk_enable << 25)

    def within_product_bounds(self):
        coarse = self.coarse_k * 2 ** (15 - self.coarse_pshift) <= 32767
        fine = self.fine_l * 2 ** (15 - self.fine_pshift) <= 32767
        return coarse and fine


# fields that START takes from the active configuration
START_FIELDS = ("frame_log2", "coarse_pshift", "fine_pshift", "coarse_thr", "fine_thr", "coarse_k", "fine_l",
                "base_delay", "rx_dshift", "rep_dshift", "rx_fshift", "rep_fshift", "cursor")


def config_in_effect(started, active):
    """The acquisition fields of START, and the others as the last UPDATE left them."""
    return replace(active, **{name: getattr(started, name) for name in START_FIELDS})


# lane dither

class Lfsr:
    def __init__(self, lane):
        self.state = (LFSR_SEED + lane) & 0xFFFFFFFF

    def step(self):
        value = self.state
        self.state = (value >> 1) ^ (LFSR_TAPS if value & 1 else 0)
        return value

    def take(self, count):
        # keep runs from one seed, because every acquisition starts from the same state
        key = (self.state, count)
        if key not in _sequences:
            values = np.empty(count, dtype=np.int64)
            for index in range(count):
                values[index] = self.step()
            _sequences[key] = (values, self.state)
        values, self.state = _sequences[key]
        return values.copy()


_sequences = {}


def lane_products(x_i, x_q, t_i, t_q, pshift, dither):
    mask = (1 << pshift) - 1
    p_i = x_i * t_i + x_q * t_q
    p_q = x_q * t_i - x_i * t_q
    p_i = (p_i + (dither & mask)) >> pshift
    p_q = (p_q + ((dither >> 16) & mask)) >> pshift
    return p_i, p_q


# feature extractors

def lag_products(s_i, s_q):
    s_i = np.asarray(s_i, dtype=np.int64)
    s_q = np.asarray(s_q, dtype=np.int64)
    prev_i = np.concatenate(([0], s_i[:-1]))
    prev_q = np.concatenate(([0], s_q[:-1]))
    return s_i * prev_i + s_q * prev_q, s_q * prev_i - s_i * prev_q


def remove_differential_mean(u, shift=DIFF_MEAN_SHIFT):
    mean = 0
    residual = np.empty(len(u), dtype=np.int64)
    for n, value in enumerate(u):
        v = wrap(int(value) - (mean >> shift), 18)
        mean = wrap(mean + v, 18 + shift)
        residual[n] = v
    return residual


def differential_samples(p_i, p_q, dshift, mean_shift=DIFF_MEAN_SHIFT):
    u_i = np.asarray(p_i, dtype=np.int64) >> 8
    u_q = np.asarray(p_q, dtype=np.int64) >> 8
    if mean_shift is not None:
        u_i = remove_differential_mean(u_i, mean_shift)
        u_q = remove_differential_mean(u_q, mean_shift)
    return sat_array(u_i >> dshift, 8), sat_array(u_q >> dshift, 8)


def mixed_samples(p):
    q = sat_array(p >> 8, 16)
    sign = np.where(np.arange(len(p)) % 2 == 0, 1, -1)
    return q * sign


def cic_decimate(m, frame):
    integrator = m
    for _ in range(3):
        integrator = wrap_array(np.cumsum(integrator), 36)
    comb = integrator[frame - 1::frame]
    for _ in range(3):
        comb = wrap_array(comb - np.concatenate(([0], comb[:-1])), 36)
    return comb


def boxcar_decimate(m, frame):
    count = len(m) // frame
    return m[:count * frame].reshape(count, frame).sum(axis=1)


def remove_mean(c, shift=MEAN_SHIFT):
    mean = 0
    residual = np.empty(len(c), dtype=np.int64)
    for k, value in enumerate(c):
        d = wrap(int(value) - (mean >> shift), 36)
        mean = wrap(mean + d, 36 + shift)
        residual[k] = d
    return residual


def round_feature(c, fshift):
    if fshift == 0:
        return sat_array(c, 8)
    return sat_array((c + (1 << (fshift - 1))) >> fshift, 8)


def features(s_i, s_q, frame_log2, fshift, decimator=cic_decimate, mean_shift=MEAN_SHIFT):
    p_i, p_q = lag_products(s_i, s_q)
    frame = 2 ** (frame_log2 + 1)
    c_i = decimator(mixed_samples(p_i), frame)
    c_q = decimator(mixed_samples(p_q), frame)
    if mean_shift is not None:
        c_i = remove_mean(c_i, mean_shift)
        c_q = remove_mean(c_q, mean_shift)
    return round_feature(c_i, fshift), round_feature(c_q, fshift)


# coarse search

@dataclass
class CoarseResult:
    bin: int
    peak: int
    total: int
    passed: bool
    saturated: bool
    bins: int = 1
    lane_peaks: list = field(default_factory=list)

    @property
    def ratio(self):
        return self.peak * self.bins / max(1, self.total)


def coarse_search(fr_i, fr_q, ft_i, ft_q, cfg, lfsrs):
    sweep = cfg.sweep_cycles
    bins = cfg.bins
    first = bins - 1
    bin_index = np.arange(bins)
    acc_i = np.zeros(bins, dtype=np.int64)
    acc_q = np.zeros(bins, dtype=np.int64)
    saturated = False

    # draw each lane's dither in its own order: sweep cycle within frame
    dither = np.stack([lfsr.take(cfg.coarse_k * sweep).reshape(cfg.coarse_k, sweep) for lfsr in lfsrs])

    for a in range(cfg.coarse_k):
        k = first + a
        history = k - bin_index
        p_i, p_q = lane_products(int(fr_i[k]), int(fr_q[k]), ft_i[history], ft_q[history],
                                 cfg.coarse_pshift, dither[:, a, :].reshape(bins))
        if a:
            p_i = p_i + acc_i
            p_q = p_q + acc_q
        acc_i = sat_array(p_i, 16)
        acc_q = sat_array(p_q, 16)
        saturated |= bool(np.any(acc_i != p_i) or np.any(acc_q != p_q))

    # lane maxima, first bin on a tie, then lowest lane
    mags = magnitude_array(acc_i, acc_q).reshape(LANES, sweep)
    lane_peaks = [(int(mags[lane].max()), lane * sweep + int(mags[lane].argmax())) for lane in range(LANES)]
    peak, peak_bin = lane_peaks[0]
    for lane_peak, lane_bin in lane_peaks[1:]:
        if lane_peak > peak:
            peak, peak_bin = lane_peak, lane_bin
    total = int(mags.sum())
    passed = 16 * peak >= cfg.coarse_thr * (total >> (cfg.frame_log2 + 6))
    return CoarseResult(peak_bin, peak, total, passed, saturated, bins, lane_peaks)


# fine search

@dataclass
class FineResult:
    tau0: int
    peak: int
    total: int
    passed: bool
    saturated: bool
    frac8: int
    sums_i: list
    sums_q: list


def timing_phase(m_minus, m0, m_plus):
    num = 8 * (m_plus - m_minus)
    den = 2 * (2 * m0 - m_minus - m_plus)
    if den <= 0:
        return 0
    step = min(4, (2 * abs(num) + den) // (2 * den))
    return step if num >= 0 else -step


def fine_search(y_i, y_q, a_i, a_q, cfg, lfsrs):
    length = cfg.fine_l
    sums_i = np.zeros(FINE_HYPOTHESES, dtype=np.int64)
    sums_q = np.zeros(FINE_HYPOTHESES, dtype=np.int64)
    saturated = False

    # hypotheses of one pass in lane-major order: tau = 32 p + 8 l + s
    offsets = np.arange(LANES * SLOTS)
    for p in range(FINE_PASSES):
        taus = 32 * p + offsets
        dither = np.stack([lfsr.take(length * SLOTS).reshape(length, SLOTS) for lfsr in lfsrs], axis=1)
        acc_i = np.zeros(LANES * SLOTS, dtype=np.int64)
        acc_q = np.zeros(LANES * SLOTS, dtype=np.int64)
        for u in range(length):
            n = FINE_WARMUP + p * length + u
            p_i, p_q = lane_products(int(y_i[n]), int(y_q[n]), a_i[n - taus], a_q[n - taus],
                                     cfg.fine_pshift, dither[u].reshape(LANES * SLOTS))
            if u:
                p_i = p_i + acc_i
                p_q = p_q + acc_q
            acc_i = sat_array(p_i, 16)
            acc_q = sat_array(p_q, 16)
            saturated |= bool(np.any(acc_i != p_i) or np.any(acc_q != p_q))
        sums_i[taus] = acc_i
        sums_q[taus] = acc_q

    # peak, threshold and timing phase
    mags = [magnitude(int(i), int(q)) for i, q in zip(sums_i, sums_q)]
    tau0 = max(range(FINE_HYPOTHESES), key=lambda tau: (mags[tau], -tau))
    total = sum(mags)
    passed = 16 * mags[tau0] >= cfg.fine_thr * (total >> 7)
    m_minus = mags[tau0 - 1] if tau0 > 0 else 0
    m_plus = mags[tau0 + 1] if tau0 < FINE_HYPOTHESES - 1 else 0
    frac8 = timing_phase(m_minus, mags[tau0], m_plus)
    return FineResult(tau0, mags[tau0], total, passed, saturated, frac8,
                      [int(v) for v in sums_i], [int(v) for v in sums_q])


# CORDIC vectoring

def cordic_angle(x, y):
    x = wrap(x, CORDIC_WIDTH)
    y = wrap(y, CORDIC_WIDTH)
    z = 0
    if x < 0:
        x, y, z = -x, -y, 0x8000
    for i, angle in enumerate(cordic_angles()):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        x = wrap(x, CORDIC_WIDTH)
        y = wrap(y, CORDIC_WIDTH)
        z &= 0xFFFF
    return z


def cordic_rotate(x, y, angle):
    """Turn (x, y) by angle (16-bit turns); the result carries the CORDIC gain."""
    x = wrap(x, CORDIC_WIDTH)
    y = wrap(y, CORDIC_WIDTH)
    z = wrap(angle, 16)
    if z >= 0x4000 or z < -0x4000:
        x, y, z = -x, -y, wrap(z - 0x8000, 16)
    for i, step in enumerate(cordic_angles()):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        x = wrap(x, CORDIC_WIDTH)
        y = wrap(y, CORDIC_WIDTH)
        z = wrap(z, 16)
    return x, y


# frequency and gain seed

@dataclass
class Seed:
    angles: list
    steps: int
    word: int
    advance: int
    power: int
    quotient_i: int
    quotient_q: int
    gain_i: int
    gain_q: int
    sums_i: list
    sums_q: list


def seed_divide(value, divisor):
    """|value| 2**14 / divisor, truncated, held below 2**17, with the sign of value."""
    if divisor == 0:
        return 0
    quotient = min((abs(value) << SEED_GAIN_SHIFT) // divisor, 2 ** 17 - 1)
    return -quotient if value < 0 else quotient


def seed_advance(steps, half_samples):
    """Phase advance of steps / 256 (16-bit turns a sample) over half_samples / 2 samples."""
    return wrap(((steps >> 6) * half_samples) >> 3, 16)


def seed_estimate(r_i, r_q, a_i, a_q, end, tau, half_samples):
    """Block correlations of the last SEED_WINDOW fine samples before end.

    r holds the raw received and a the raw replica samples of the fine phase;
    received sample n pairs with replica sample n - tau. Samples before the
    fine phase (a short L) count as 0.
    """
    sums_i = []
    sums_q = []
    power = 0
    for block in range(SEED_WINDOW // SEED_BLOCK):
        g_i = 0
        g_q = 0
        power = 0
        for k in range(SEED_BLOCK):
            n = end - SEED_WINDOW + SEED_BLOCK * block + k
            x_i, x_q = (int(r_i[n]), int(r_q[n])) if n >= 0 else (0, 0)
            t_i, t_q = (int(a_i[n - tau]), int(a_q[n - tau])) if n - tau >= 0 else (0, 0)
            g_i += x_i * t_i + x_q * t_q
            g_q += x_q * t_i - x_i * t_q
            power += t_i * t_i + t_q * t_q
        sums_i.append(g_i)
        sums_q.append(g_q)
    angles = [cordic_angle(g_i, g_q) for g_i, g_q in zip(sums_i, sums_q)]
    steps = sum(wrap(angles[block + 1] - angles[block], 16) for block in range(len(angles) - 1))
    word = steps & 0xFFFFFF

    # gain of the last block, divided by about the CORDIC gain
    divisor = power + (power >> 1) + (power >> 3) + (power >> 6)
    quotient_i = seed_divide(sums_i[-1], divisor)
    quotient_q = seed_divide(sums_q[-1], divisor)
    advance = seed_advance(steps, half_samples)
    gain_i, gain_q = cordic_rotate(quotient_i, quotient_q, advance)
    return Seed(angles, steps, word, advance, power, quotient_i, quotient_q,
                sat(gain_i, 18), sat(gain_q, 18), sums_i, sums_q)


# canceller

def nco_rotate(r_i, r_q, phase):
    k = (phase >> 14) & 0x3FF
    cos = nco_cos(k)
    sin = nco_sin(k)
    return (r_i * cos - r_q * sin) >> 10, (r_i * sin + r_q * cos) >> 10


def seed_taps(cfg, f, n_taps, gain_i=0, gain_q=0):
    taps = [[0, 0] for _ in range(n_taps)]
    taps[cfg.cursor] = [(gain_i * (8 - f)) >> 3, (gain_q * (8 - f)) >> 3]
    taps[cfg.cursor + 1] = [(gain_i * f) >> 3, (gain_q * f) >> 3]
    return taps


@dataclass
class WalkStep:
    sample: int
    direction: int
    taken: bool
    dint: int
    dropped: bool = False


def tap_energy(tap):
    i = tap[0] >> WALK_SHIFT
    q = tap[1] >> WALK_SHIFT
    return i * i + q * q


def walk_direction(energies, cursor):
    """+1 when the echo has moved a sample later, -1 when earlier, else 0."""
    before = sum(energies[:cursor])
    half_pair = (energies[cursor] + energies[cursor + 1]) >> 1
    after = sum(energies[cursor + 2:])
    if after > before + half_pair:
        return 1
    if before > after + half_pair:
        return -1
    return 0


def walk_allowed(cfg, dint, direction):
    """Refuse only a step that leaves the coarse range or moves further outside it.

    An acquired delay can lie up to 64 samples outside the range, and a step
    towards the range must still be taken.
    """
    if dint is None:
        return True
    if direction > 0:
        return dint < cfg.base_delay + cfg.bins * cfg.frame_samples - 1
    return dint > cfg.base_delay


def cancel(rx_i, rx_q, rep_i, rep_q, taps, frequency, cfg, n_taps=N_TAPS, dint=None, walks=None, end=None):
    """Return cancelled samples and frequency words for rx samples j = H, H+1, ...

    rep holds replica samples i = 0, 1, ... of the final request, a few more
    than the received samples when the window walks towards earlier delays.
    dint is the integer delay of the handover, which bounds the walk, and
    walks collects every walk decision. end is the last tracking sample m
    when a START or ABORT ends tracking after its acceptance: the output
    stops there, and a step of a later sample, which the update pass of end
    would have moved, is dropped.
    """
    count = len(rx_i) if end is None else min(len(rx_i), end + 1)
    first_walk = len(walks) if walks is not None else 0
    line_i = {}
    line_q = {}
    phase = 0
    word = frequency
    pending_word = None
    out_i = []
    out_q = []
    words = []
    update = None
    last_error = None
    reference = list(taps[cfg.cursor])
    energies = [0] * n_taps
    step_sample = None
    step_direction = 0
    if walks is None:
        walks = []

    def rotate(index):
        nonlocal phase
        line_i[index], line_q[index] = nco_rotate(int(rep_i[index]), int(rep_q[index]), phase)
        phase = (phase + word) & 0xFFFFFF

    # fill the line with replica samples 0 .. N_TAPS + 1
    for index in range(n_taps + 2):
        rotate(index)
    newest = n_taps + 1

    for m in range(count):
        stepping = m == step_sample

        # a corrected word is first added after the rotation for y(m + 2)
        if pending_word is not None and m == pending_word[0]:
            word = pending_word[1]
            pending_word = None

        # push one replica sample, or none or two in a step period
        if m:
            pushes = 1 - step_direction if stepping else 1
            for _ in range(pushes):
                newest += 1
                rotate(newest)
            for index in [key for key in line_i if key < newest - n_taps - 2]:
                del line_i[index]
                del line_q[index]

        # apply the update of e(m - 2)
        if update is not None:
            for k in range(n_taps):
                taps[k][0] = sat(taps[k][0] + update[k][0], 18)
                taps[k][1] = sat(taps[k][1] + update[k][1], 18)
            update = None

        # move the taps with the line, and restart the phase reference
        if stepping:
            if step_direction > 0:
                taps[:] = [list(tap) for tap in taps[1:]] + [[0, 0]]
            else:
                taps[:] = [[0, 0]] + [list(tap) for tap in taps[:-1]]
            reference = list(taps[cfg.cursor])
            dint = None if dint is None else dint + step_direction
            step_sample = None
            step_direction = 0

        # frequency tracking from the cursor tap this sum reads
        if cfg.ft_enable and m and m % TRACK_INTERVAL == 0:
            current = taps[cfg.cursor]
            d = (reference[0] * current[1] - reference[1] * current[0]) >> cfg.ft_shift
            pending_word = (m + 2, (word + sat(d, 24)) & 0xFFFFFF)
            reference = list(current)

        # read one tap a sample for the walk, and decide after the last
        position = m % WALK_INTERVAL
        if cfg.walk_enable and m >= WALK_INTERVAL and position < n_taps:
            energies[position] = tap_energy(taps[position])
            if position == n_taps - 1:
                direction = walk_direction(energies, cfg.cursor)
                if direction:
                    taken = walk_allowed(cfg, dint, direction)
                    walks.append(WalkStep(m + 2, direction, taken, dint))
                    if taken:
                        step_sample = m + 2
                        step_direction = direction

        # sum and error
        acc_i = 0
        acc_q = 0
        for k in range(n_taps):
            x_i = line_i[newest - k]
            x_q = line_q[newest - k]
            acc_i += taps[k][0] * x_i - taps[k][1] * x_q
            acc_q += taps[k][0] * x_q + taps[k][1] * x_i
        e_i = sat(int(rx_i[m]) - (acc_i >> 15), 12)
        e_q = sat(int(rx_q[m]) - (acc_q >> 15), 12)
        out_i.append(e_i)
        out_q.append(e_q)
        words.append(word)

        # Form the update of e(m - 1) from this sample's line, one tap on, so
        # that it follows a step of the line in the same period.
        if last_error is not None:
            error_i, error_q = last_error
            update = []
            for k in range(n_taps):
                x_i = line_i[newest - k - 1]
                x_q = line_q[newest - k - 1]
                update.append(((error_i * x_i + error_q * x_q) >> cfg.mu_shift,
                               (error_q * x_i - error_i * x_q) >> cfg.mu_shift))
        last_error = (e_i, e_q)

    # drop a step whose taps never moved in tracking
    if end is not None:
        for step in walks[first_walk:]:
            if step.sample > end and step.taken:
                step.taken = False
                step.dropped = True

    return out_i, out_q, words


# streams and requests

class Streams:
    """Received samples r(n) and transmit samples t(m), m from -origin."""

    def __init__(self, rx_i, rx_q, tx_i, tx_q, origin):
        self.rx_i = np.asarray(rx_i, dtype=np.int64)
        self.rx_q = np.asarray(rx_q, dtype=np.int64)
        self.tx_i = np.asarray(tx_i, dtype=np.int64)
        self.tx_q = np.asarray(tx_q, dtype=np.int64)
        self.origin = origin

    def received(self, start, count):
        stop = start + count
        if start < 0 or stop > len(self.rx_i):
            raise ValueError("received samples %d .. %d are outside the case" % (start, stop - 1))
        return self.rx_i[start:stop], self.rx_q[start:stop]

    def replica(self, value, n0, count):
        lines = n0 - value + self.origin + np.arange(count)
        inside = (lines >= 0) & (lines < len(self.tx_i))
        index = np.where(inside, lines, 0)
        return np.where(inside, self.tx_i[index], 0), np.where(inside, self.tx_q[index], 0)


def coarse_samples(cfg):
    return (cfg.bins - 1 + cfg.coarse_k) * cfg.frame_samples


def fine_samples(cfg):
    return FINE_WARMUP + FINE_PASSES * cfg.fine_l


def nominal_requests(cfg, n0_acq):
    """Received sample numbers n0 that follow each request in a full-rate run.

    The coarse decision follows the last sweep, one frame after the last
    coarse sample. The offsets are the RTL's at the full rate (the feature
    pipeline, the sweep, the decision and the request protocol), so that a
    full-rate run of the testbench makes its requests at exactly these samples.
    The final request follows exactly DECIDE_SAMPLES received samples after
    the last fine sample at every rate.
    """
    n0_fine = n0_acq + ACQ_LEAD + coarse_samples(cfg) + cfg.frame_samples + 4
    n0_final = n0_fine + ACQ_LEAD + fine_samples(cfg) + DECIDE_SAMPLES
    return n0_fine, n0_final


@dataclass
class Result:
    state: int = 0
    error: int = ERROR_NONE
    coarse: CoarseResult = None
    fine: FineResult = None
    dc: int = None
    tau0: int = None
    frac8: int = None
    dint: int = None
    f: int = None
    seed: Seed = None
    frequency: int = None
    seed_i: int = None
    seed_q: int = None
    dfin: int = None
    final_delay: int = None
    requests: list = field(default_factory=list)
    can_i: np.ndarray = None
    can_q: np.ndarray = None
    words: list = field(default_factory=list)
    track_start: int = None
    walks: list = field(default_factory=list)

    @property
    def fine_valid(self):
        return self.fine is not None and self.fine.passed and not self.fine.saturated

    def decisions(self):
        return dict(bin=self.coarse.bin if self.coarse else None, dc=self.dc, tau0=self.tau0,
                    frac8=self.frac8, dint=self.dint, f=self.f, frequency=self.frequency,
                    seed_i=self.seed_i, seed_q=self.seed_q, dfin=self.dfin, state=self.state,
                    error=self.error)


def shift_replica(values):
    return np.asarray(values, dtype=np.int64) << 2


def run(streams, cfg, n0_acq, n0_fine=None, n0_final=None, n_taps=N_TAPS, repeats=()):
    """Run one acquisition and the tracking that follows it.

    n0_* is the first received sample after each request. The cancelled
    stream covers every received sample of the case. repeats lists pairs
    (underflow, n0): a replica underflow at received sample underflow in
    tracking, and the first received sample after the repeated final request.
    """
    nominal_fine, nominal_final = nominal_requests(cfg, n0_acq)
    if n0_fine is None:
        n0_fine = nominal_fine
    result = Result()
    lfsrs = [Lfsr(lane) for lane in range(LANES)]
    result.can_i = streams.rx_i.copy()
    result.can_q = streams.rx_q.copy()

    # coarse search
    count = coarse_samples(cfg)
    value = (cfg.base_delay - ACQ_LEAD) % 2 ** 24
    result.requests.append((n0_acq, value))
    r_i, r_q = streams.received(n0_acq + ACQ_LEAD, count)
    t_i, t_q = streams.replica(value, n0_acq, count)
    fr_i, fr_q = features(r_i, r_q, cfg.frame_log2, cfg.rx_fshift)
    ft_i, ft_q = features(shift_replica(t_i), shift_replica(t_q), cfg.frame_log2, cfg.rep_fshift)
    coarse = coarse_search(fr_i, fr_q, ft_i, ft_q, cfg, lfsrs)
    result.coarse = coarse
    if coarse.saturated:
        result.state, result.error = STATE_ERROR, ERROR_SATURATION
        return result
    if not coarse.passed:
        result.state, result.error = STATE_ERROR, ERROR_NO_COARSE_PEAK
        return result
    result.dc = (cfg.base_delay + cfg.frame_samples * coarse.bin) % 2 ** 24

    # fine search
    if n0_final is None:
        n0_final = n0_fine + nominal_final - nominal_fine
    df = result.dc - FINE_BACKOFF
    count = fine_samples(cfg)
    value = (df - ACQ_LEAD) % 2 ** 24
    result.requests.append((n0_fine, value))
    r_i, r_q = streams.received(n0_fine + ACQ_LEAD, count)
    t_i, t_q = streams.replica(value, n0_fine, count)
    y_i, y_q = differential_samples(*lag_products(r_i, r_q), cfg.rx_dshift)
    a_i, a_q = differential_samples(*lag_products(shift_replica(t_i), shift_replica(t_q)), cfg.rep_dshift)
    lfsrs = [Lfsr(lane) for lane in range(LANES)]
    fine = fine_search(y_i, y_q, a_i, a_q, cfg, lfsrs)
    result.fine = fine
    result.tau0 = fine.tau0
    result.frac8 = fine.frac8
    if fine.saturated:
        result.state, result.error = STATE_ERROR, ERROR_SATURATION
        return result
    if not fine.passed:
        result.state, result.error = STATE_ERROR, ERROR_NO_FINE_PEAK
        return result
    if fine.frac8 < 0:
        result.dint = df + fine.tau0 - 1
        result.f = 8 + fine.frac8
    else:
        result.dint = df + fine.tau0
        result.f = fine.frac8

    # frequency and gain seed from the raw samples of the fine phase
    end = fine_samples(cfg)
    half_samples = (2 * (n0_final - n0_fine - end) + 2 * (HANDOVER_LEAD - n_taps - 1 + cfg.cursor - ACQ_LEAD)
                    + SEED_BLOCK + 1)
    result.seed = seed_estimate(r_i, r_q, t_i, t_q, end, result.dint - df, half_samples)
    result.frequency = result.seed.word
    result.seed_i = result.seed.gain_i
    result.seed_q = result.seed.gain_q

    # handover and tracking
    result.dfin = (result.dint - cfg.cursor) % 2 ** 24
    result.final_delay = result.dfin
    handovers = [n0_final] + [n0 for _, n0 in repeats]
    ends = [underflow for underflow, _ in repeats] + [len(streams.rx_i)]
    for n0, end in zip(handovers, ends):
        value = (result.final_delay + n_taps + 1 - HANDOVER_LEAD) % 2 ** 24
        result.requests.append((n0, value))
        start = n0 + HANDOVER_LEAD
        count = end - start
        r_i, r_q = streams.received(start, count)
        t_i, t_q = streams.replica(value, n0, count + n_taps + 2 + count // WALK_INTERVAL)
        taps = seed_taps(cfg, result.f, n_taps, result.seed_i, result.seed_q)
        walks = []
        dint = (result.final_delay + cfg.cursor) % 2 ** 24
        out_i, out_q, words = cancel(r_i, r_q, t_i, t_q, taps, result.frequency, cfg, n_taps, dint, walks)
        result.can_i[start:end] = out_i
        result.can_q[start:end] = out_q

        # Keep the steps that move FINAL_DELAY before the underflow or the end
        # of the stream. A step of sample p moves it with the update pass of
        # sample p - 1, so p may be the first sample that never comes.
        result.walks = [step for step in walks if step.sample <= count]
        walked = sum(step.direction for step in result.walks if step.taken)
        result.final_delay = (result.final_delay + walked) % 2 ** 24
        result.words = words
        result.track_start = start
    result.state = STATE_TRACK
    return result


def cancellation_ratio(streams, result, start=None):
    if start is None:
        start = len(streams.rx_i) * 3 // 4
    received = np.sum(streams.rx_i[start:].astype(float) ** 2 + streams.rx_q[start:].astype(float) ** 2)
    cancelled = np.sum(result.can_i[start:].astype(float) ** 2 + result.can_q[start:].astype(float) ** 2)
    return received / max(cancelled, 1.0)
