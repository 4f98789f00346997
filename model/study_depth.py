#!/usr/bin/env python3
"""Cancellation depth of the canceller"""
import math
import sys

import numpy as np

import gen_cases
import pcec_model as model

DELAY = 420
TRACKING = 4000
MEASURED = 2000
SEEDS = range(1, 9)
ACQUISITION_SEEDS = range(1, 13)
OFFSET_HZ = 50e3


def depth_db(streams, cancelled, start):
    echo = streams.echo[start:]
    residual = cancelled[start:] - streams.far[start:]
    return 10 * math.log10(np.mean(np.abs(echo) ** 2) / np.mean(np.abs(residual) ** 2))


def ideal_word():
    return round(OFFSET_HZ / gen_cases.SAMPLE_RATE * 2 ** 24) & 0xFFFFFF


def cancel_only(seed, mu_shift, ft_enable):
    """Canceller seeded with the true delay and frequency, from received sample 0."""
    channel = gen_cases.Channel(delay=DELAY)
    streams = gen_cases.make_streams(channel, TRACKING, DELAY + 128, seed)
    cfg = model.Config(cursor=4, mu_shift=mu_shift, ft_shift=18, ft_enable=ft_enable)
    dfin = DELAY - cfg.cursor
    n0 = 0
    value = dfin + model.N_TAPS + 1 - model.HANDOVER_LEAD
    start = n0 + model.HANDOVER_LEAD
    count = TRACKING - start
    t_i, t_q = streams.replica(value, n0, count + model.N_TAPS + 1)
    taps = model.seed_taps(cfg, 0, model.N_TAPS)
    out_i, out_q, _ = model.cancel(streams.rx_i[start:], streams.rx_q[start:], t_i, t_q, taps,
                                   ideal_word(), cfg)
    cancelled = np.zeros(TRACKING, dtype=complex)
    cancelled[start:] = np.array(out_i) + 1j * np.array(out_q)
    return depth_db(streams, cancelled, TRACKING - MEASURED)


def full_acquisition(seed):
    case = gen_cases.Case("depth", offset=0, tracking=TRACKING)
    cfg, streams = gen_cases.build(case, seed)
    result = model.run(streams, cfg, gen_cases.START_SAMPLE)
    if result.state != model.STATE_TRACK:
        return None, None, result
    error = ((result.frequency - ideal_word() + 0x800000) & 0xFFFFFF) - 0x800000
    cancelled = result.can_i + 1j * result.can_q
    return error * gen_cases.SAMPLE_RATE / 2 ** 24, depth_db(streams, cancelled, len(streams.rx_i) - MEASURED), result


def main():
    print("echo: main tap at %d samples, taps %s relative to it with random phases"
          % (DELAY, gen_cases.Channel(delay=DELAY).taps))
    print("carrier offset %.0f kHz, far end 25 dB and noise 40 dB below the echo, N_TAPS %d, cursor 4"
          % (OFFSET_HZ / 1e3, model.N_TAPS))
    print("depth = echo power / residual echo power over the last %d of %d tracking samples"
          % (MEASURED, TRACKING))
    print()
    print("canceller alone, true delay and frequency word %d, seeds %d to %d"
          % (ideal_word(), SEEDS[0], SEEDS[-1]))
    print("MU_SHIFT  FT_ENABLE  mean dB  worst dB")
    for mu_shift in (7, 8, 9, 10):
        for ft_enable in (0, 1):
            depths = [cancel_only(seed, mu_shift, ft_enable) for seed in SEEDS]
            print("%8d  %9d  %7.1f  %8.1f" % (mu_shift, ft_enable, np.mean(depths), min(depths)), flush=True)
    print()
    print("whole acquisition, 4-symbol frames, K 128, L 256, MU_SHIFT 8, FT_SHIFT 18")
    print("seed  bin  tau0  f  frequency error kHz  depth dB")
    pulled = 0
    for seed in ACQUISITION_SEEDS:
        error, depth, result = full_acquisition(seed)
        if error is None:
            print("%4d  state %d error %d" % (seed, result.state, result.error), flush=True)
            continue
        pulled += depth > 15
        print("%4d  %3d  %4d  %d  %19.1f  %8.1f"
              % (seed, result.coarse.bin, result.tau0, result.f, error / 1e3, depth), flush=True)
    print()
    print("%d of %d acquisitions reach 15 dB" % (pulled, len(ACQUISITION_SEEDS)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
