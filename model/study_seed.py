#!/usr/bin/env python3
"""Frequency and gain seed over the fixed channel set"""
import argparse
import math
import sys

import numpy as np

import gen_cases
import pcec_model as model

OFFSETS_HZ = (-72.5e3, 0.0, 72.5e3)
CARRIER_DEGREES = (0, 90, 180, 270)
ECHO_GAINS = (("small", 105.0), ("large", 640.0))
SHAPES = (
    ("cases", {-4: 0.04, 2: 0.12, 4: 0.08, 6: 0.05}, 0.0),
    ("close", {-2: 0.2, -1: 0.3, 1: 0.25, 2: 0.15}, 0.375),
    ("late", {1: 0.4, 2: 0.2, 4: 0.1, 6: 0.05}, 0.5),
)
TRACKING = 4000
MEASURED = 2000
WINDOW = 256
FIRST = 16
TARGET_DB = 25.0
SETTLE_SAMPLES = 1500
FIRST_TARGET_DB = 3.0


def study_channels():
    """Every channel of the study, in a fixed order, each with its own generator seed."""
    channels = []
    for shape, taps, fraction in SHAPES:
        for gain_name, echo_rms in ECHO_GAINS:
            for offset in OFFSETS_HZ:
                for degrees in CARRIER_DEGREES:
                    name = "%s_%s_%+.1fk_%d" % (shape, gain_name, offset / 1e3, degrees)
                    channel = dict(taps=taps, echo_rms=echo_rms, offset_hz=offset, carrier_degrees=degrees)
                    channels.append((name, fraction, channel, len(channels) + 1))
    return channels


def study_case(name, fraction, channel, seed, tracking=TRACKING, fine_l=256, fine_thr=gen_cases.FINE_THR):
    return gen_cases.Case(name, bin=40, offset=2, fraction=fraction, tracking=tracking, seed=seed,
                          fine_l=fine_l, overrides=dict(fine_thr=fine_thr), channel=channel)


def power(values):
    return float(np.mean(np.abs(values) ** 2))


def depth_db(streams, cancelled, start, stop):
    echo = streams.echo[start:stop]
    residual = cancelled[start:stop] - streams.far[start:stop]
    return 10 * math.log10(power(echo) / max(power(residual), 1e-12))


def acquire(name, fraction, channel, seed, fine_l=256, fine_thr=gen_cases.FINE_THR):
    case = study_case(name, fraction, channel, seed, fine_l=fine_l, fine_thr=fine_thr)
    cfg, streams = gen_cases.build(case, seed)
    result = model.run(streams, cfg, gen_cases.START_SAMPLE)
    outcome = dict(name=name, state=result.state, error=result.error, cfg=cfg)
    if result.state != model.STATE_TRACK:
        return outcome
    exact = channel["offset_hz"] / gen_cases.SAMPLE_RATE * 2 ** 24
    error = ((result.frequency - round(exact) + 2 ** 23) % 2 ** 24) - 2 ** 23
    cancelled = result.can_i + 1j * result.can_q
    start = result.track_start
    stop = len(streams.rx_i)

    # first cancelled samples against the received ones (design review S5)
    first = depth_db(streams, cancelled, start, start + FIRST)

    # Count the cancelled samples up to the end of the first window that
    # reaches the target depth. Windows start every 16 samples.
    reached = None
    for begin in range(start, stop - WINDOW + 1, 16):
        if depth_db(streams, cancelled, begin, begin + WINDOW) >= TARGET_DB:
            reached = begin + WINDOW - start
            break

    # seed against the echo's own gain at the handover
    estimate = result.dint + result.f / 8
    outcome.update(frequency_hz=error / 2 ** 24 * gen_cases.SAMPLE_RATE, first_db=first,
                   depth_db=depth_db(streams, cancelled, stop - MEASURED, stop), reached=reached,
                   delay_error=estimate - case.delay - fraction, seed=(result.seed_i, result.seed_q),
                   fine_ratio=16 * result.fine.peak / max(1, result.fine.total >> 7))
    return outcome


def register_values(outcomes):
    """Each register field of the study, with the range of the fitted ones."""
    fields = ("frame_log2", "coarse_k", "coarse_pshift", "coarse_thr", "fine_l", "fine_pshift", "fine_thr",
              "base_delay", "rx_dshift", "rep_dshift", "rx_fshift", "rep_fshift", "cursor", "mu_shift",
              "ft_shift", "ft_enable", "walk_enable")
    values = []
    for name in fields:
        seen = sorted({getattr(outcome["cfg"], name) for outcome in outcomes})
        values.append("%s %s" % (name.upper(), seen[0] if len(seen) == 1 else "%d to %d" % (seen[0], seen[-1])))
    return values


def main():
    parser = argparse.ArgumentParser(description="Run the seed study's acquisitions.")
    parser.add_argument("--fine-l", type=int, default=256, help="L, fine samples a pass")
    parser.add_argument("--fine-thr", type=int, default=gen_cases.FINE_THR, help="FINE_THR")
    args = parser.parse_args()
    channels = study_channels()
    print("%d channels: offsets %s kHz, carrier phases %s degrees, shapes %s, echo rms %s"
          % (len(channels), [x / 1e3 for x in OFFSETS_HZ], list(CARRIER_DEGREES),
             [shape[0] for shape in SHAPES], [gain[1] for gain in ECHO_GAINS]))
    print("far end 25 dB and noise 40 dB below the echo, N_TAPS %d" % model.N_TAPS)
    print("depth over the last %d of %d tracking samples; reached: cancelled samples up to the end of the first"
          % (MEASURED, TRACKING))
    print("%d-sample window at %.0f dB or more, windows every 16 samples" % (WINDOW, TARGET_DB))
    print()
    print("%-26s %6s %6s %9s %7s %7s %7s %9s %15s" % ("channel", "state", "ratio", "freq kHz", "delay",
                                                       "first", "depth", "reached", "seed"))
    misses = []
    outcomes = []
    for name, fraction, channel, seed in channels:
        outcome = acquire(name, fraction, channel, seed, args.fine_l, args.fine_thr)
        outcomes.append(outcome)
        if outcome["state"] != model.STATE_TRACK:
            print("%-26s  state %d error %d" % (name, outcome["state"], outcome["error"]), flush=True)
            misses.append(name)
            continue
        reached = outcome["reached"]
        print("%-26s %6d %6.1f %9.2f %7.3f %7.1f %7.1f %9s %15s"
              % (name, outcome["state"], outcome["fine_ratio"], outcome["frequency_hz"] / 1e3,
                 outcome["delay_error"], outcome["first_db"], outcome["depth_db"],
                 "-" if reached is None else reached, "%d %+d" % outcome["seed"]), flush=True)
        if outcome["depth_db"] < TARGET_DB or outcome["first_db"] < FIRST_TARGET_DB or reached is None \
                or reached > SETTLE_SAMPLES:
            misses.append(name)

    tracked = [outcome for outcome in outcomes if outcome["state"] == model.STATE_TRACK]
    print()
    print("registers: " + ", ".join(register_values(outcomes)))
    if tracked:
        print("frequency error: worst %.2f kHz" % max(abs(o["frequency_hz"]) / 1e3 for o in tracked))
        print("first %d cancelled samples: echo %.1f dB or more below the received (S5)"
              % (FIRST, min(o["first_db"] for o in tracked)))
        print("depth: worst %.1f dB, mean %.1f dB" % (min(o["depth_db"] for o in tracked),
                                                     np.mean([o["depth_db"] for o in tracked])))
        times = [o["reached"] for o in tracked if o["reached"] is not None]
        if times:
            print("samples to %.0f dB: worst %d" % (TARGET_DB, max(times)))
    print("%d of %d acquisitions miss %.0f dB within %d samples or %.0f dB in the first %d"
          % (len(misses), len(channels), TARGET_DB, SETTLE_SAMPLES, FIRST_TARGET_DB, FIRST))
    for name in misses:
        print("miss: %s" % name)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
