#!/usr/bin/env python3
"""Fine peak ratio on streams without an echo and with one"""
import math
import sys
from dataclasses import replace

import numpy as np

import gen_cases
import pcec_model as model
import study_seed

NOISE_TRIALS = 100
LENGTHS = (255, 192, 160, 128, 96, 64)
TAU_SPREAD = 3

# FINE_THR for each L that software may use; shorter passes are reported only
THRESHOLDS = {255: 96, 192: 88, 160: 88, 128: 84}


def differential_shift(s_i, s_q):
    p_i, _ = model.lag_products(s_i, s_q)
    return min(15, gen_cases.level_shift(np.std(p_i) / 256, 40.0))


def fine_ratio(streams, cfg, n0, df, mean_shift):
    """FINE_THR that the fine peak of one search just passes, that is 16 peak / (sum >> 7)."""
    count = model.fine_samples(cfg)
    value = (df - model.ACQ_LEAD) % 2 ** 24
    r_i, r_q = streams.received(n0 + model.ACQ_LEAD, count)
    t_i, t_q = streams.replica(value, n0, count)
    y_i, y_q = model.differential_samples(*model.lag_products(r_i, r_q), cfg.rx_dshift, mean_shift)
    a_i, a_q = model.differential_samples(*model.lag_products(model.shift_replica(t_i), model.shift_replica(t_q)),
                                          cfg.rep_dshift, mean_shift)
    fine = model.fine_search(y_i, y_q, a_i, a_q, cfg, [model.Lfsr(lane) for lane in range(model.LANES)])
    return 16 * fine.peak / max(1, fine.total >> 7), fine.tau0


def stream_set():
    """Streams without an echo (far-end signal and noise, or noise alone) and with one."""
    sets = []
    for trial in range(NOISE_TRIALS):
        sets.append(("far end, no echo", dict(echo_gain=0.0, far_db=0.0), 1000 + trial, None))
        sets.append(("noise, no echo", dict(echo_gain=0.0, far_db=-200.0, noise_db=0.0), 2000 + trial, None))
    for name, fraction, channel, seed in study_seed.study_channels():
        sets.append(("echo " + name.split("_")[0], dict(channel), seed, fraction))
    return sets


def survey(length, compare, threshold):
    """Ratios of every stream at one fine length, without the mean removal too when compare is set."""
    cfg = model.Config(frame_log2=2, fine_l=length, fine_pshift=gen_cases.smallest_pshift(length), coarse_k=128)
    n0 = gen_cases.START_SAMPLE
    rng = np.random.default_rng(5)
    ratios = {}
    print("fine search, L %d, FINE_PSHIFT %d, differential shifts from each stream's level"
          % (length, cfg.fine_pshift))
    streams_set = stream_set()
    for index, (label, channel, seed, fraction) in enumerate(streams_set):
        if index % 50 == 0:
            print("  stream %d of %d" % (index + 1, len(streams_set)), flush=True)
        delay = 100 + 8 * 40 + 2
        streams = gen_cases.make_streams(gen_cases.Channel(delay=delay, fraction=fraction or 0.0, **channel),
                                         n0 + model.fine_samples(cfg) + 300, delay + 192, seed)
        fitted = replace(cfg, rx_dshift=differential_shift(streams.rx_i, streams.rx_q),
                         rep_dshift=differential_shift(streams.tx_i << 2, streams.tx_q << 2))
        df = delay - 64 + int(rng.integers(-TAU_SPREAD, TAU_SPREAD + 1))
        means = ((None, "kept"),) if compare else ()
        for mean_shift, key in means + ((model.DIFF_MEAN_SHIFT, "removed"),):
            ratio, _ = fine_ratio(streams, fitted, n0, df, mean_shift)
            ratios.setdefault((label, key), []).append(ratio)
    print("%-18s %-8s %6s %8s %8s %8s" % ("streams", "mean", "count", "lowest", "median", "highest"))
    for (label, key), values in sorted(ratios.items()):
        print("%-18s %-8s %6d %8.1f %8.1f %8.1f" % (label, key, len(values), min(values), np.median(values),
                                                   max(values)), flush=True)
    noise = [v for (label, key), values in ratios.items() if key == "removed" and "no echo" in label for v in values]
    echo = [v for (label, key), values in ratios.items() if key == "removed" and label.startswith("echo")
            for v in values]
    false_alarms = sum(v >= threshold for v in noise)
    misses = sum(v < threshold for v in echo)
    print("L %d, mean removed: highest without an echo %.1f, lowest with one %.1f" % (length, max(noise), min(echo)))
    print("L %d, FINE_THR %d: %d of %d streams without an echo pass, %d of %d echoes fail"
          % (length, threshold, false_alarms, len(noise), misses, len(echo)))
    print()
    return max(noise), min(echo), false_alarms, misses


def main():
    print("ratio = 16 peak / (sum of 128 magnitudes >> 7), the FINE_THR that just passes")
    print()
    rows = []
    failures = 0
    for length in LENGTHS:
        threshold = THRESHOLDS.get(length, THRESHOLDS[min(THRESHOLDS)])
        highest, lowest, false_alarms, misses = survey(length, length == LENGTHS[0], threshold)
        rows.append((length, threshold, highest, lowest, false_alarms + misses))
        if length in THRESHOLDS:
            failures += false_alarms + misses

    # The middle threshold stands equally far in dB from both ranges.
    print("%5s %10s %10s %10s %10s %9s %9s %10s" % ("L", "no echo", "echo", "middle", "FINE_THR", "above",
                                                  "below", "outcome"))
    for length, threshold, highest, lowest, wrong in rows:
        verdict = "separates" if not wrong else "%d wrong" % wrong
        if length not in THRESHOLDS:
            verdict += ", reported only"
        print("%5d %10.1f %10.1f %10d %10d %6.1f dB %6.1f dB %s"
              % (length, highest, lowest, round(math.sqrt(highest * lowest)), threshold,
                 20 * math.log10(threshold / highest), 20 * math.log10(lowest / threshold), verdict))
    print()
    print("FINE_THR is held at L %s; shorter passes are reported only" % ", ".join(map(str, THRESHOLDS)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
