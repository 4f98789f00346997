#!/usr/bin/env python3
"""Coarse peak with a feature mean"""
import sys

import gen_cases
import pcec_model as model

BASE = 100
ECHO_BIN = 5
SEEDS = range(1, 9)
ODD_TAPS = {-3: 0.04, 1: 0.12, 3: 0.08, 5: 0.05}

# mean shift of each stream: none, replica only, both
REMOVALS = (("none", None, None),
            ("replica", None, model.MEAN_SHIFT),
            ("both", model.MEAN_SHIFT, model.MEAN_SHIFT))


def coarse(cfg, streams, rx_mean, rep_mean):
    count = model.coarse_samples(cfg)
    n0 = gen_cases.START_SAMPLE
    r_i, r_q = streams.received(n0 + model.ACQ_LEAD, count)
    t_i, t_q = streams.replica(cfg.base_delay - model.ACQ_LEAD, n0, count)
    t_i = model.shift_replica(t_i)
    t_q = model.shift_replica(t_q)
    fr = model.features(r_i, r_q, cfg.frame_log2, cfg.rx_fshift, mean_shift=rx_mean)
    ft = model.features(t_i, t_q, cfg.frame_log2, cfg.rep_fshift, mean_shift=rep_mean)
    lfsrs = [model.Lfsr(lane) for lane in range(model.LANES)]
    return model.coarse_search(*fr, *ft, cfg, lfsrs)


def found(cfg, result, delay):
    dc = cfg.base_delay + cfg.frame_samples * result.bin
    return result.passed and not result.saturated and -64 <= delay - dc <= 63


def sweep(title, frame_log2, frames, offset, channel_settings):
    cfg = model.Config(frame_log2=frame_log2, coarse_k=frames, base_delay=BASE)
    cfg.coarse_pshift = gen_cases.smallest_pshift(frames)
    delay = BASE + cfg.frame_samples * ECHO_BIN + offset
    nrx = gen_cases.START_SAMPLE + model.ACQ_LEAD + model.coarse_samples(cfg) + 64
    print("%s: %d-symbol frames, %d bins, K = %d, echo %d samples into bin %d"
          % (title, cfg.frame_samples // 2, cfg.bins, frames, offset, ECHO_BIN))
    print("  seed" + "".join("   %-7s ratio   bin" % name for name, _, _ in REMOVALS))
    totals = {name: 0 for name, _, _ in REMOVALS}
    lowest = {name: None for name, _, _ in REMOVALS}
    for seed in SEEDS:
        channel = gen_cases.Channel(delay=delay, far_db=-200.0, **channel_settings)
        streams = gen_cases.make_streams(channel, nrx, delay + 128, seed)
        fitted = gen_cases.fit_shifts(cfg, streams, gen_cases.START_SAMPLE)
        row = "  %4d" % seed
        for name, rx_mean, rep_mean in REMOVALS:
            result = coarse(fitted, streams, rx_mean, rep_mean)
            hit = found(fitted, result, delay)
            totals[name] += hit
            if lowest[name] is None or result.ratio < lowest[name]:
                lowest[name] = result.ratio
            row += "   %-3s %9.2f  %4d" % ("yes" if hit else "no", result.ratio, result.bin)
        print(row, flush=True)
    for name, _, _ in REMOVALS:
        print("  %-7s found in %d of %d, lowest ratio %.2f" % (name, totals[name], len(SEEDS), lowest[name]))
    print()
    return totals


def main():
    print("ratio = peak * bins / sum, threshold 3, mean shift %d" % model.MEAN_SHIFT)
    print()

    # replica and echo sampled a quarter symbol off the symbol centres
    off_centre = dict(taps={}, roll_off=0.2, phase=0.5)
    long_frames = sweep("roll-off 0.2, quarter symbol off centre", 5, 256, 2, off_centre)
    short_frames = sweep("roll-off 0.2, quarter symbol off centre", 2, 128, 2, off_centre)

    # centred sampling with echo taps at odd lags
    sweep("roll-off 0.35, centred, taps at odd lags", 5, 256, 32, dict(taps=ODD_TAPS))

    passed = long_frames["both"] == len(SEEDS) and short_frames["both"] == len(SEEDS)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
