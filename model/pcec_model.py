"""pcec reference model"""
from dataclasses import dataclass, field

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
MEAN_SHIFT = 5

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
    fine_thr: int = 48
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
    seed_gain: int = 0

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
    def from_registers(cls, acq_cfg, acq_len, base, shifts, cancel_cfg, seed_gain):
        gain = seed_gain & 0x3FFFF
        return cls(frame_log2=acq_cfg & 7, coarse_pshift=acq_cfg >> 4 & 15,
                   fine_pshift=acq_cfg >> 8 & 15, coarse_thr=acq_cfg >> 16 & 255,
                   fine_thr=acq_cfg >> 24 & 255, coarse_k=acq_len & 0xFFFF,
                   fine_l=acq_len >> 16 & 0xFFFF, base_delay=base & 0xFFFFFF,
                   rx_dshift=shifts & 15, rep_dshift=shifts >> 4 & 15,
                   rx_fshift=shifts >> 8 & 31, rep_fshift=shifts >> 16 & 31,
                   cursor=cancel_cfg & 31, mu_shift=cancel_cfg >> 8 & 31,
                   ft_shift=cancel_cfg >> 16 & 31, ft_enable=cancel_cfg >> 24 & 1,
                   seed_gain=gain - (1 << 18) if gain >> 17 else gain)

    def acq_cfg(self):
        return (self.frame_log2 | self.coarse_pshift << 4 | self.fine_pshift << 8
                | self.coarse_thr << 16 | self.fine_thr << 24)

    def acq_len(self):
        return self.coarse_k | self.fine_l << 16

    def shifts(self):
        return self.rx_dshift | self.rep_dshift << 4 | self.rx_fshift << 8 | self.rep_fshift << 16

    def cancel_cfg(self):
        return self.cursor | self.mu_shift << 8 | self.ft_shift << 16 | self.ft_enable << 24

    def seed_gain_register(self):
        return self.seed_gain & 0x3FFFF

    def within_product_bounds(self):
        coarse = self.coarse_k * 2 ** (15 - self.coarse_pshift) <= 32767
        fine = self.fine_l * 2 ** (15 - self.fine_pshift) <= 32767
        return coarse and fine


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


def differential_samples(p_i, p_q, dshift):
    shift = 8 + dshift
    return sat_array(p_i >> shift, 8), sat_array(p_q >> shift, 8)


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
    x = wrap(x, 20)
    y = wrap(y, 20)
    z = 0
    if x < 0:
        x, y, z = -x, -y, 0x8000
    for i, angle in enumerate(cordic_angles()):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        x = wrap(x, 20)
        y = wrap(y, 20)
        z &= 0xFFFF
    return z


# canceller

def nco_rotate(r_i, r_q, phase):
    k = (phase >> 14) & 0x3FF
    cos = nco_cos(k)
    sin = nco_sin(k)
    return (r_i * cos - r_q * sin) >> 10, (r_i * sin + r_q * cos) >> 10


def seed_taps(cfg, f, n_taps):
    taps = [[0, 0] for _ in range(n_taps)]
    taps[cfg.cursor][0] = (cfg.seed_gain * (8 - f)) >> 3
    taps[cfg.cursor + 1][0] = (cfg.seed_gain * f) >> 3
    return taps


def cancel(rx_i, rx_q, rep_i, rep_q, taps, frequency, cfg, n_taps=N_TAPS):
    """Return cancelled samples and frequency words for rx samples j = H, H+1, ...

    rep holds replica samples i = 0, 1, ... of the final request.
    """
    count = len(rx_i)
    line_i = [0] * (count + n_taps + 1)
    line_q = [0] * (count + n_taps + 1)
    phase = 0
    word = frequency
    pending_word = None
    out_i = []
    out_q = []
    words = []
    pending = []
    reference = list(taps[cfg.cursor])

    def rotate(index):
        nonlocal phase
        line_i[index], line_q[index] = nco_rotate(int(rep_i[index]), int(rep_q[index]), phase)
        phase = (phase + word) & 0xFFFFFF

    # fill the line with replica samples 0 .. N_TAPS + 1
    for index in range(n_taps + 2):
        rotate(index)

    for m in range(count):
        newest = m + n_taps + 1

        # a corrected word is first added after the rotation for y(m + 2)
        if pending_word is not None and m == pending_word[0]:
            word = pending_word[1]
            pending_word = None
        if m:
            rotate(newest)

        # apply the update of e(m - 2)
        if len(pending) == 2:
            update = pending.pop(0)
            for k in range(n_taps):
                taps[k][0] = sat(taps[k][0] + update[k][0], 18)
                taps[k][1] = sat(taps[k][1] + update[k][1], 18)

        # frequency tracking from the cursor tap this sum reads
        if cfg.ft_enable and m and m % TRACK_INTERVAL == 0:
            current = taps[cfg.cursor]
            d = (reference[0] * current[1] - reference[1] * current[0]) >> cfg.ft_shift
            pending_word = (m + 2, (word + sat(d, 24)) & 0xFFFFFF)
            reference = list(current)

        # sum, error and update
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
        update = []
        for k in range(n_taps):
            x_i = line_i[newest - k]
            x_q = line_q[newest - k]
            update.append(((e_i * x_i + e_q * x_q) >> cfg.mu_shift,
                           (e_q * x_i - e_i * x_q) >> cfg.mu_shift))
        pending.append(update)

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
    coarse sample, and the fine decision follows the readout of 128 sums. The
    offsets are the RTL's at the full rate (the feature pipeline, the sweep,
    the decision and the request protocol), so that a full-rate run of the
    testbench makes its requests at exactly these samples.
    """
    n0_fine = n0_acq + ACQ_LEAD + coarse_samples(cfg) + cfg.frame_samples + 4
    n0_final = n0_fine + ACQ_LEAD + fine_samples(cfg) + 26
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
    angle: int = None
    frequency: int = None
    dfin: int = None
    requests: list = field(default_factory=list)
    can_i: np.ndarray = None
    can_q: np.ndarray = None
    words: list = field(default_factory=list)
    track_start: int = None

    @property
    def fine_valid(self):
        return self.fine is not None and self.fine.passed and not self.fine.saturated

    def decisions(self):
        return dict(bin=self.coarse.bin if self.coarse else None, dc=self.dc, tau0=self.tau0,
                    frac8=self.frac8, dint=self.dint, f=self.f, angle=self.angle,
                    frequency=self.frequency, dfin=self.dfin, state=self.state, error=self.error)


def shift_replica(values):
    return np.asarray(values, dtype=np.int64) << 2


def run(streams, cfg, n0_acq, n0_fine=None, n0_final=None, n_taps=N_TAPS):
    """Run one acquisition and the tracking that follows it.

    n0_* is the first received sample after each request. The cancelled
    stream covers every received sample of the case.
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
    result.angle = cordic_angle(fine.sums_i[fine.tau0], fine.sums_q[fine.tau0])
    result.frequency = (result.angle << 8) & 0xFFFFFF

    # handover and tracking
    result.dfin = (result.dint - cfg.cursor) % 2 ** 24
    value = (result.dfin + n_taps + 1 - HANDOVER_LEAD) % 2 ** 24
    result.requests.append((n0_final, value))
    start = n0_final + HANDOVER_LEAD
    count = len(streams.rx_i) - start
    r_i, r_q = streams.received(start, count)
    t_i, t_q = streams.replica(value, n0_final, count + n_taps + 1)
    taps = seed_taps(cfg, result.f, n_taps)
    out_i, out_q, words = cancel(r_i, r_q, t_i, t_q, taps, result.frequency, cfg, n_taps)
    result.can_i[start:] = out_i
    result.can_q[start:] = out_q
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
