#!/usr/bin/env python3
"""pcec test case generator"""
import argparse
import math
import os
from dataclasses import dataclass, field, replace

import numpy as np

import pcec_model as model

SAMPLE_RATE = 14.5e6
ROLL_OFF = 0.35
PULSE_SPAN = 8
TX_RMS = 120.0
ECHO_RMS = 420.0


# transmit and echo signals

def rrc_pulse(offset=0.0, roll_off=ROLL_OFF, span=PULSE_SPAN):
    """Root-raised-cosine pulse at 2 samples a symbol, delayed by offset samples."""
    time = (np.arange(-2 * span, 2 * span + 1) - offset) / 2.0
    pulse = np.empty_like(time)
    for index, t in enumerate(time):
        if abs(t) < 1e-9:
            pulse[index] = 1 - roll_off + 4 * roll_off / math.pi
        elif abs(abs(t) - 1 / (4 * roll_off)) < 1e-9:
            pulse[index] = roll_off / math.sqrt(2) * (
                (1 + 2 / math.pi) * math.sin(math.pi / (4 * roll_off))
                + (1 - 2 / math.pi) * math.cos(math.pi / (4 * roll_off)))
        else:
            pulse[index] = (math.sin(math.pi * t * (1 - roll_off))
                            + 4 * roll_off * t * math.cos(math.pi * t * (1 + roll_off))) / (
                math.pi * t * (1 - (4 * roll_off * t) ** 2))
    return pulse / math.sqrt(np.sum(pulse ** 2))


def qpsk_symbols(rng, count):
    return (rng.choice([-1.0, 1.0], count) + 1j * rng.choice([-1.0, 1.0], count)) / math.sqrt(2)


def shaped(symbols, offset=0.0, roll_off=ROLL_OFF):
    """Pulse-shaped samples; sample n is centred on symbol n / 2 delayed by offset."""
    upsampled = np.zeros(2 * len(symbols), dtype=complex)
    upsampled[::2] = symbols
    pulse = rrc_pulse(offset, roll_off)
    return np.convolve(upsampled, pulse)[2 * PULSE_SPAN:2 * PULSE_SPAN + len(upsampled)]


def quantize(values, bits):
    high = 2 ** (bits - 1) - 1
    i = np.clip(np.round(values.real), -high - 1, high).astype(np.int64)
    q = np.clip(np.round(values.imag), -high - 1, high).astype(np.int64)
    return i, q


@dataclass
class Channel:
    delay: int
    fraction: float = 0.0
    taps: dict = field(default_factory=lambda: {-4: 0.04, 2: 0.12, 4: 0.08, 6: 0.05})
    echo_rms: float = ECHO_RMS
    offset_hz: float = 50e3
    far_db: float = -25.0
    far_offset_hz: float = -120e3
    noise_db: float = -40.0
    roll_off: float = ROLL_OFF
    phase: float = 0.0
    carrier_degrees: float = None
    echo_gain: float = 1.0
    drift_start: int = 0
    drift_interval: int = 2000
    drift_steps: int = 0
    drift_pattern: tuple = ()

    def drift(self, n):
        """Whole samples added to the delay by received sample n."""
        if self.drift_pattern:
            passed = np.clip((n - self.drift_start) // self.drift_interval + 1, 0, len(self.drift_pattern))
            return np.concatenate(([0], np.cumsum(self.drift_pattern)))[passed]
        if not self.drift_steps:
            return np.zeros(len(n), dtype=np.int64)
        passed = np.clip((n - self.drift_start) // self.drift_interval + 1, 0, abs(self.drift_steps))
        return np.sign(self.drift_steps) * passed


def make_streams(channel, nrx, origin, seed):
    """Transmit samples t(m), m = -origin .. nrx - 1, and the received stream."""
    rng = np.random.default_rng(seed)
    total = origin + nrx
    symbols = qpsk_symbols(rng, total // 2 + PULSE_SPAN + 1)
    sampled = shaped(symbols, channel.phase, channel.roll_off)
    scale = TX_RMS / math.sqrt(np.mean(np.abs(sampled) ** 2) / 2)

    # transmit replica, 10 bits with headroom, both streams sampled at the same phase
    tx = scale * sampled[:total]
    tx_i, tx_q = quantize(tx, 10)

    # echo taps with random phases around a real main tap
    echo = np.zeros(nrx, dtype=complex)
    analog = scale * shaped(symbols, channel.fraction + channel.phase, channel.roll_off)[:total]
    gains = {0: 1.0}
    for lag, gain in channel.taps.items():
        gains[lag] = gain * np.exp(2j * math.pi * rng.random())
    # The delay grows or shrinks by whole samples at the drift instants.
    n = np.arange(nrx)
    moved = n - channel.drift(n)
    for lag, gain in gains.items():
        echo += gain * analog[origin - channel.delay - lag + moved]
    echo *= channel.echo_rms / math.sqrt(np.mean(np.abs(echo) ** 2) / 2)
    w = 2 * math.pi * channel.offset_hz / SAMPLE_RATE
    carrier = 2 * math.pi * rng.random()
    if channel.carrier_degrees is not None:
        carrier = math.radians(channel.carrier_degrees)
    echo *= np.exp(1j * (w * n + carrier))

    # far-end signal and noise
    far = shaped(qpsk_symbols(rng, nrx // 2 + 1))[:nrx]
    far *= channel.echo_rms * 10 ** (channel.far_db / 20) / math.sqrt(np.mean(np.abs(far) ** 2) / 2)
    far *= np.exp(1j * 2 * math.pi * channel.far_offset_hz / SAMPLE_RATE * n)
    noise = (rng.standard_normal(nrx) + 1j * rng.standard_normal(nrx)) * channel.echo_rms * 10 ** (channel.noise_db / 20)

    echo *= channel.echo_gain
    rx_i, rx_q = quantize(echo + far + noise, 12)
    streams = model.Streams(rx_i, rx_q, tx_i, tx_q, origin)
    streams.echo = echo
    streams.far = far + noise
    return streams


# register settings from the signal levels

def smallest_pshift(count):
    for pshift in range(16):
        if count * 2 ** (15 - pshift) <= 32767:
            return pshift
    raise ValueError("no product shift bounds %d sums" % count)


def level_shift(rms, target):
    return max(0, int(round(math.log2(max(rms, 1.0) / target))))


def fit_shifts(cfg, streams, n0, feature_rms=32.0, differential_rms=40.0):
    """Pick the feature and differential shifts from the case's own levels."""
    count = model.coarse_samples(cfg)
    r_i, r_q = streams.received(n0 + model.ACQ_LEAD, count)
    t_i, t_q = streams.replica(cfg.base_delay - model.ACQ_LEAD, n0, count)
    frame = cfg.frame_samples
    levels = {}
    for name, (s_i, s_q) in (("rx", (r_i, r_q)), ("rep", (t_i << 2, t_q << 2))):
        p_i, p_q = model.lag_products(s_i, s_q)
        c3 = model.cic_decimate(model.mixed_samples(p_i), frame)[4:]
        levels[name] = (level_shift(np.std(c3), feature_rms),
                        min(15, level_shift(np.std(p_i) / 256, differential_rms)))
    cfg = replace(cfg, rx_fshift=levels["rx"][0], rx_dshift=levels["rx"][1],
                  rep_fshift=levels["rep"][0], rep_dshift=levels["rep"][1])

    # frequency tracking gain near 1 for a cursor tap of 2**14 times the level ratio
    tap = 2 ** 14 * math.sqrt(np.mean(r_i.astype(float) ** 2) / max(np.mean(t_i.astype(float) ** 2), 1.0))
    loop = tap ** 2 * 2 * math.pi * model.TRACK_INTERVAL / 2 ** 24
    return replace(cfg, ft_shift=min(31, max(0, int(round(math.log2(max(loop, 1.0)))))))


# cases

OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
START_SAMPLE = 16
TRACK_TARGET_DB = 15.0
MARGIN_DB = 6.0
WORD_TOLERANCE = 4096
SEED_TOLERANCE = 1024
FINE_THR = 96
DRIFT_INTERVAL = 2000


@dataclass
class Case:
    name: str
    frame_log2: int = 2
    coarse_k: int = 128
    fine_l: int = 256
    base_delay: int = 100
    bin: int = 40
    offset: int = 0
    fraction: float = 0.0
    tracking: int = 2400
    spacing: int = 8
    latency: int = 4
    seed: int = 1
    state: int = model.STATE_TRACK
    error: int = model.ERROR_NONE
    exact_bin: bool = False
    restarts: tuple = ()
    drift: int = 0
    drift_pattern: tuple = ()
    drift_interval: int = DRIFT_INTERVAL
    study: str = None
    overrides: dict = field(default_factory=dict)
    channel: dict = field(default_factory=dict)
    levels: dict = field(default_factory=dict)

    @property
    def delay(self):
        return self.base_delay + 2 ** (self.frame_log2 + 1) * self.bin + self.offset


# Each echo case takes its channel from the seed study's set, fixed here.
CASES = [
    Case("full32", frame_log2=5, coarse_k=64, bin=5, offset=10, tracking=3000, latency=2, exact_bin=True,
         study="cases_small_+0.0k_270"),
    Case("offset0", offset=0, exact_bin=True, study="cases_large_-72.5k_0"),
    Case("offset_quarter", offset=2, fraction=0.375, spacing=10, latency=7, study="close_small_+72.5k_90"),
    Case("offset_half", offset=4, latency=12, study="late_large_+0.0k_180"),
    Case("bin_first", base_delay=68, bin=0, offset=1, latency=16, exact_bin=True,
         study="close_large_-72.5k_270"),
    Case("bin_last", bin=255, offset=1, fraction=0.25, latency=3, exact_bin=True, study="late_small_+72.5k_0"),
    Case("max_kl", coarse_k=511, fine_l=255, offset=1, latency=5, exact_bin=True,
         levels=dict(feature_rms=110.0, differential_rms=100.0), study="cases_large_+72.5k_180"),
    Case("saturate", coarse_k=64, offset=1, tracking=200, state=model.STATE_ERROR,
         error=model.ERROR_SATURATION, overrides=dict(coarse_pshift=0),
         levels=dict(feature_rms=110.0, differential_rms=100.0), study="close_large_+0.0k_90"),
    Case("workload", bin=20, offset=3, tracking=4000, latency=1, exact_bin=True, study="late_large_-72.5k_90"),
    Case("reacquire", bin=30, offset=1, tracking=2400, latency=16, exact_bin=True,
         restarts=(400, 1200, 2400, 4400), study="cases_small_-72.5k_180"),
    Case("resets", bin=60, offset=0, tracking=2400, spacing=9, latency=9, exact_bin=True,
         restarts=(400, 1200, 2400, 4400), study="close_small_+0.0k_0"),
    Case("feature_mean", bin=90, offset=2, latency=6, channel=dict(roll_off=0.2, phase=0.5),
         study="late_small_-72.5k_270"),
    Case("no_echo", bin=40, offset=2, tracking=1400, seed=1000, state=model.STATE_ERROR,
         error=model.ERROR_NO_FINE_PEAK, overrides=dict(coarse_thr=0),
         channel=dict(echo_gain=0.0, far_db=0.0)),
    Case("walk_later", coarse_k=64, bin=40, offset=1, fraction=0.625, tracking=10000,
         drift=4, overrides=dict(walk_enable=1), study="close_large_+0.0k_180"),
    Case("walk_earlier", coarse_k=64, bin=70, offset=3, fraction=0.375, tracking=10000,
         spacing=9, latency=5, drift=-4, overrides=dict(walk_enable=1), study="cases_small_+72.5k_90"),
    Case("walk_upper", coarse_k=64, fine_l=128, bin=255, offset=8, fraction=0.375, tracking=2800, latency=3,
         drift_pattern=(-1, 1), drift_interval=850, overrides=dict(walk_enable=1, fine_thr=84),
         study="late_large_+72.5k_270"),
]


def case_config(case, streams=None):
    cfg = model.Config(frame_log2=case.frame_log2, coarse_k=case.coarse_k, fine_l=case.fine_l,
                       base_delay=case.base_delay, coarse_thr=48, fine_thr=FINE_THR,
                       mu_shift=8, ft_shift=18, ft_enable=1, cursor=4)
    cfg.coarse_pshift = smallest_pshift(cfg.coarse_k)
    cfg.fine_pshift = smallest_pshift(cfg.fine_l)
    cfg = replace(cfg, **case.overrides)
    if streams is not None:
        cfg = fit_shifts(cfg, streams, START_SAMPLE, **case.levels)
    return cfg


def case_length(case, cfg):
    n0_fine, n0_final = model.nominal_requests(cfg, START_SAMPLE + max((0,) + case.restarts))
    if case.state == model.STATE_ERROR:
        return n0_fine + case.tracking
    return n0_final + model.HANDOVER_LEAD + case.tracking


def study_channel(case):
    """Channel settings and generator seed of the case's channel in the seed study."""
    if case.study is None:
        return dict(case.channel), case.seed
    import study_seed
    for name, _, channel, seed in study_seed.study_channels():
        if name == case.study:
            return dict(channel, **case.channel), seed
    raise KeyError("%s: no study channel %s" % (case.name, case.study))


def build(case, seed):
    cfg = case_config(case)
    nrx = case_length(case, cfg)
    origin = (case.delay + 64) // 64 * 64 + 64
    settings, _ = study_channel(case)
    channel = Channel(delay=case.delay, fraction=case.fraction, **settings)

    # move the echo by one sample every DRIFT_INTERVAL samples of nominal tracking
    if case.drift or case.drift_pattern:
        track_start = model.nominal_requests(cfg, START_SAMPLE)[1] + model.HANDOVER_LEAD
        channel = replace(channel, drift_start=track_start + case.drift_interval,
                          drift_interval=case.drift_interval, drift_steps=case.drift,
                          drift_pattern=case.drift_pattern)
    streams = make_streams(channel, nrx, origin, seed)
    return case_config(case, streams), streams


def variants(case):
    """Request times that the decisions must not depend on."""
    shifts = [(0, 0, 0), (-16, 0, 0), (-5, 3, -2), (7, -4, 3), (24, 2, 4), (3, -1, -4)]
    for restart in case.restarts:
        shifts.append((restart, 0, 0))
    return shifts


def same_decisions(first, second, tolerance):
    if first["state"] == model.STATE_ERROR:
        return (first["state"], first["error"]) == (second["state"], second["error"])
    for key in ("bin", "dc", "tau0", "frac8", "dint", "f", "dfin", "state", "error"):
        if first[key] != second[key]:
            return False
    if first["frequency"] is None or second["frequency"] is None:
        return first["frequency"] == second["frequency"]
    return abs(word_difference(first["frequency"], second["frequency"])) <= tolerance


def seed_size(result):
    """Magnitude of the seed gain, which unlike its phase does not turn with the request times."""
    return int(round(math.hypot(result.seed_i, result.seed_q)))


def word_difference(first, second):
    return ((first - second + 0x800000) & 0xFFFFFF) - 0x800000


def evaluate(case, cfg, streams):
    """Run the case at its nominal request times and the shifted ones."""
    nominal = model.run(streams, cfg, START_SAMPLE)
    decisions = nominal.decisions()
    spread = 0
    nominal.seed_spread = 0
    nominal.lowest_ratio = model.cancellation_ratio(streams, nominal)
    for acq, fine, final in variants(case)[1:]:
        n0_acq = START_SAMPLE + acq
        n0_fine, n0_final = model.nominal_requests(cfg, n0_acq)
        other = model.run(streams, cfg, n0_acq, n0_fine + fine, n0_final + final)
        if not same_decisions(decisions, other.decisions(), WORD_TOLERANCE):
            return nominal, None
        if other.state == model.STATE_TRACK and abs(acq) < min(case.restarts, default=100):
            nominal.lowest_ratio = min(nominal.lowest_ratio, model.cancellation_ratio(streams, other))
        if other.frequency is not None:
            spread = max(spread, abs(word_difference(other.frequency, nominal.frequency)))
            nominal.seed_spread = max(nominal.seed_spread, abs(seed_size(other) - seed_size(nominal)))
    return nominal, spread


def acceptable(case, streams, result):
    if result.state != case.state or result.error != case.error:
        return False
    if case.state == model.STATE_ERROR:
        return True
    lowest = case.bin
    highest = case.bin + (1 if case.offset or case.fraction else 0)
    if case.exact_bin:
        highest = lowest
    if not lowest <= result.coarse.bin <= highest:
        return False
    estimate = result.dint + result.f / 8
    if abs(estimate - case.delay - case.fraction) > 5 / 8:
        return False
    # a walk pattern must show each of its moves in order, whether taken or refused
    if case.drift_pattern:
        directions = [step.direction for step in result.walks]
        moves = [direction for index, direction in enumerate(directions)
                 if index == 0 or direction != directions[index - 1]]
        if moves != list(case.drift_pattern):
            return False
    if case.study is not None:
        return True
    tail = len(streams.rx_i) - 1000
    if case.drift and [step.direction for step in result.walks] != [1 if case.drift > 0 else -1] * abs(case.drift):
        return False
    return 10 * math.log10(model.cancellation_ratio(streams, result, tail)) >= TRACK_TARGET_DB


# vector files

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def params_lines(case, cfg, streams, result, spread):
    # hold the ratio that every allowed request time reaches
    ratio = getattr(result, "lowest_ratio", model.cancellation_ratio(streams, result))
    tracking = result.state == model.STATE_TRACK
    walked = sum(step.direction for step in result.walks if step.taken)
    values = [
        len(streams.rx_i),
        streams.origin,
        len(streams.tx_i),
        cfg.acq_cfg(),
        cfg.acq_len(),
        cfg.base_delay,
        cfg.shifts(),
        cfg.cancel_cfg(),
        0,
        result.coarse.bin if tracking else 0,
        result.tau0 if tracking else 0,
        result.f if tracking else 0,
        result.dfin if tracking else 0,
        result.frequency if tracking else 0,
        max(WORD_TOLERANCE, 2 * spread) if tracking else 0,
        result.state,
        result.error,
        int(100 * ratio / 10 ** (MARGIN_DB / 10)),
        case.delay,
        case.spacing,
        case.latency,
        1 if result.fine_valid and tracking else 0,
        result.coarse.peak if tracking else 0,
        result.fine.peak if tracking else 0,
        walked if tracking else 0,
        (result.dfin + walked) % 2 ** 24 if tracking else 0,
        result.seed_i & 0x3FFFF if tracking else 0,
        result.seed_q & 0x3FFFF if tracking else 0,
        max(SEED_TOLERANCE, 2 * result.seed_spread) if tracking else 0,
    ]
    values += [0] * (32 - len(values))
    return ["%08x" % (value & 0xFFFFFFFF) for value in values]


def write_case(case, cfg, streams, result, spread, root):
    folder = os.path.join(root, case.name)
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "rx.mem"),
                ["%03x%03x" % (i & 0xFFF, q & 0xFFF) for i, q in zip(streams.rx_i, streams.rx_q)])
    write_lines(os.path.join(folder, "tx.mem"),
                ["%05x" % ((i & 0x3FF) << 10 | (q & 0x3FF)) for i, q in zip(streams.tx_i, streams.tx_q)])
    write_lines(os.path.join(folder, "params.mem"), params_lines(case, cfg, streams, result, spread))


def read_case(folder):
    """Streams, configuration and expected results of a written case."""
    def read(name):
        with open(os.path.join(folder, name)) as handle:
            return [int(line, 16) for line in handle if line.strip()]

    params = read("params.mem")
    rx = read("rx.mem")
    tx = read("tx.mem")
    rx_i = [model.wrap(word >> 12, 12) for word in rx]
    rx_q = [model.wrap(word, 12) for word in rx]
    tx_i = [model.wrap(word >> 10, 10) for word in tx]
    tx_q = [model.wrap(word, 10) for word in tx]
    cfg = model.Config.from_registers(*params[3:8])
    return cfg, model.Streams(rx_i, rx_q, tx_i, tx_q, params[1]), params


def generate(case, root, attempts=60):
    # An error case keeps its seed. Other cases try further seeds only until the
    # decisions stay put when the request times move, never for their depth.
    first = study_channel(case)[1]
    if case.state == model.STATE_ERROR:
        attempts = 1
    for seed in range(first, first + attempts):
        cfg, streams = build(case, seed)
        result, spread = evaluate(case, cfg, streams)
        if spread is None:
            print("  seed %d: decisions move with the request times" % seed)
            continue
        if not acceptable(case, streams, result):
            print("  seed %d: state %d error %d bin %s, not the intended outcome"
                  % (seed, result.state, result.error, result.coarse.bin))
            continue
        write_case(case, cfg, streams, result, spread, root)
        return seed, cfg, streams, result, spread
    raise RuntimeError("%s: no seed gives the intended outcome" % case.name)


def summary_row(case, seed, cfg, streams, result):
    ratio = 10 * math.log10(model.cancellation_ratio(streams, result))
    return ("%-15s seed %3d  NRX %6d  D %5d  bin %4s  tau0 %4s  f %s  Dfin %5s  word %8s  seed %s %s  "
            "state %d/%d  ratio %5.1f dB"
            % (case.name, seed, len(streams.rx_i), case.delay, result.coarse.bin, result.tau0,
               result.f, result.dfin, result.frequency, result.seed_i, result.seed_q, result.state,
               result.error, ratio))


def main():
    parser = argparse.ArgumentParser(description="Write the bench vectors of pcec.")
    parser.add_argument("cases", nargs="*", help="case names, all when none are given")
    parser.add_argument("--output", default=OUTPUT)
    args = parser.parse_args()
    chosen = [case for case in CASES if not args.cases or case.name in args.cases]
    for case in chosen:
        print("case %s" % case.name, flush=True)
        seed, cfg, streams, result, spread = generate(case, args.output)
        print("  " + summary_row(case, seed, cfg, streams, result), flush=True)


if __name__ == "__main__":
    main()
