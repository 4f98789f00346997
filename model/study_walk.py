#!/usr/bin/env python3
"""Delay tracking by the tap walk"""
import math
import sys

import numpy as np

import gen_cases
import pcec_model as model

DELAY = 420
SETTLE = 3000
INTERVAL = 2000
STEPS = 6
BLOCK = 1000
SEEDS = range(1, 5)
CASE_SEEDS = range(1, 4)
OFFSET_HZ = 50e3
DEPTH_FLOOR_DB = 20.0


def ideal_word():
    return round(OFFSET_HZ / gen_cases.SAMPLE_RATE * 2 ** 24) & 0xFFFFFF


def block_depths(streams, cancelled, start):
    depths = []
    for first in range(start, len(cancelled) - BLOCK + 1, BLOCK):
        echo = streams.echo[first:first + BLOCK]
        residual = cancelled[first:first + BLOCK] - streams.far[first:first + BLOCK]
        depths.append(10 * math.log10(np.mean(np.abs(echo) ** 2) / np.mean(np.abs(residual) ** 2)))
    return depths


def drifting_run(seed, direction, fraction, walk_enable):
    """Canceller seeded at the true delay, with the echo moving by direction every INTERVAL samples."""
    start = model.HANDOVER_LEAD
    total = start + SETTLE + STEPS * INTERVAL + INTERVAL
    channel = gen_cases.Channel(delay=DELAY, fraction=fraction, drift_start=start + SETTLE,
                                drift_interval=INTERVAL, drift_steps=direction * STEPS)
    streams = gen_cases.make_streams(channel, total, DELAY + 128, seed)
    cfg = model.Config(cursor=4, mu_shift=8, ft_shift=18, ft_enable=1, walk_enable=walk_enable)
    value = DELAY - cfg.cursor + model.N_TAPS + 1 - model.HANDOVER_LEAD
    count = total - start
    t_i, t_q = streams.replica(value, 0, count + model.N_TAPS + 2 + count // model.WALK_INTERVAL)
    f = round(8 * fraction)
    taps = model.seed_taps(cfg, f, model.N_TAPS)
    walks = []
    out_i, out_q, _ = model.cancel(streams.rx_i[start:], streams.rx_q[start:], t_i, t_q, taps,
                                   ideal_word(), cfg, dint=DELAY, walks=walks)
    cancelled = np.zeros(total, dtype=complex)
    cancelled[start:] = np.array(out_i) + 1j * np.array(out_q)
    return channel, streams, cancelled, walks


def drift_in_block(channel, first):
    """True when the echo jumps inside the block, which the LMS must follow first."""
    instants = channel.drift_start + channel.drift_interval * np.arange(STEPS)
    return bool(np.any((instants >= first) & (instants < first + BLOCK)))


def check_walk(channel, walks, direction, start, end, steps=STEPS):
    """Echo drift less walk, in samples, just before every drift instant and at the end.

    The window must never fall two samples behind and never step against
    the drift.
    """
    faults = []
    for step in walks:
        if step.direction != direction:
            faults.append("step %+d at sample %d against the drift" % (step.direction, step.sample))
    instants = [channel.drift_start + k * channel.drift_interval for k in range(steps)]
    instants.append(end)
    lags = []
    for instant in instants:
        drift = int(channel.drift(np.array([instant - 1]))[0])
        walked = sum(step.direction for step in walks if step.taken and step.sample + start < instant)
        lag = (drift - walked) * direction
        lags.append(lag)
        if lag not in (0, 1):
            faults.append("window %d samples behind the echo before sample %d" % (lag, instant))
    return lags, faults


def acquired_run(name, seed):
    """One of the bench's walk cases through the whole acquisition."""
    case = next(case for case in gen_cases.CASES if case.name == name)
    cfg, streams = gen_cases.build(case, seed)
    result = model.run(streams, cfg, gen_cases.START_SAMPLE)
    track_start = model.nominal_requests(cfg, gen_cases.START_SAMPLE)[1] + model.HANDOVER_LEAD
    channel = gen_cases.Channel(delay=case.delay, drift_start=track_start + gen_cases.DRIFT_INTERVAL,
                                drift_interval=gen_cases.DRIFT_INTERVAL, drift_steps=case.drift)
    return case, channel, streams, result


def main():
    print("echo: main tap at %d samples, taps %s relative to it, carrier offset %.0f kHz"
          % (DELAY, gen_cases.Channel(delay=DELAY).taps, OFFSET_HZ / 1e3))
    print("canceller seeded at the true delay and frequency, N_TAPS %d, CURSOR 4, MU_SHIFT 8, FT_ENABLE 1"
          % model.N_TAPS)
    print("drift of one sample every %d samples, %d steps, from %d samples after the handover"
          % (INTERVAL, STEPS, SETTLE))
    print("walk check every %d tracking samples, |w|^2 from w >>> %d"
          % (model.WALK_INTERVAL, model.WALK_SHIFT))
    print()
    failures = 0
    start = model.HANDOVER_LEAD
    for direction, fraction in ((1, 0.0), (1, 0.625), (-1, 0.0), (-1, 0.375)):
        for seed in SEEDS:
            label = "%s, fraction %.3f, seed %d" % ("growing" if direction > 0 else "shrinking",
                                                   fraction, seed)
            channel, streams, cancelled, walks = drifting_run(seed, direction, fraction, 1)
            _, _, still, _ = drifting_run(seed, direction, fraction, 0)
            depths = block_depths(streams, cancelled, start)
            fixed = block_depths(streams, still, start)
            lags, faults = check_walk(channel, walks, direction, start, len(cancelled))
            shallow = [index for index, depth in enumerate(depths)
                       if index >= SETTLE // BLOCK and depth < DEPTH_FLOOR_DB
                       and not drift_in_block(channel, start + index * BLOCK)]
            if shallow:
                faults.append("depth under %.0f dB in blocks %s without a drift" % (DEPTH_FLOOR_DB, shallow))
            print(label, flush=True)
            print("  steps   " + "  ".join("%+d at %d%s" % (step.direction, step.sample + start,
                                                          "" if step.taken else " (not taken)")
                                         for step in walks))
            print("  lag before each drift and at the end: %s" % lags)
            print("  depth dB per %d samples, walk on:  %s" % (BLOCK, " ".join("%5.1f" % d for d in depths)))
            print("  depth dB per %d samples, walk off: %s" % (BLOCK, " ".join("%5.1f" % d for d in fixed)))
            for fault in faults:
                print("  FAIL " + fault)
            failures += bool(faults)
    print()
    print("bench cases through the whole acquisition, seeds %d to %d" % (CASE_SEEDS[0], CASE_SEEDS[-1]))
    for name in ("walk_later", "walk_earlier"):
        for seed in CASE_SEEDS:
            case, channel, streams, result = acquired_run(name, seed)
            label = "%s, seed %d" % (name, seed)
            if (result.state != model.STATE_TRACK
                    or abs(result.dint + result.f / 8 - case.delay - case.fraction) > 5 / 8):
                print("%s: acquisition missed the delay of %.3f, not counted" % (label, case.delay + case.fraction))
                continue
            direction = 1 if case.drift > 0 else -1
            start = result.track_start
            cancelled = result.can_i + 1j * result.can_q
            lags, faults = check_walk(channel, result.walks, direction, start, len(cancelled),
                                      abs(case.drift))
            depths = block_depths(streams, cancelled, start)
            print(label, flush=True)
            print("  steps   " + "  ".join("%+d at %d" % (step.direction, step.sample + start)
                                         for step in result.walks))
            print("  lag before each drift and at the end: %s" % lags)
            print("  depth dB per %d samples: %s" % (BLOCK, " ".join("%5.1f" % d for d in depths)))
            for fault in faults:
                print("  FAIL " + fault)
            failures += bool(faults)
    print()
    if failures:
        print("%d runs failed" % failures)
        return 1
    print("every run kept the window within one sample of the echo")
    return 0


if __name__ == "__main__":
    sys.exit(main())
