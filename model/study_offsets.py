#!/usr/bin/env python3
"""Coarse peak against the echo's frame offset"""
import math
import sys

import numpy as np

import gen_cases
import pcec_model as model

BASE = 100
ECHO_BIN = 5
FRAMES = 256
SEED = 11


def fitted_shift(s_i, s_q, frame, decimator):
    p_i, _ = model.lag_products(s_i, s_q)
    c = decimator(model.mixed_samples(p_i), frame)[4:]
    return gen_cases.level_shift(np.std(c), 32.0)


def coarse(cfg, streams, decimator):
    count = model.coarse_samples(cfg)
    n0 = gen_cases.START_SAMPLE
    r_i, r_q = streams.received(n0 + model.ACQ_LEAD, count)
    t_i, t_q = streams.replica(cfg.base_delay - model.ACQ_LEAD, n0, count)
    t_i = model.shift_replica(t_i)
    t_q = model.shift_replica(t_q)
    frame = cfg.frame_samples
    fr = model.features(r_i, r_q, cfg.frame_log2, fitted_shift(r_i, r_q, frame, decimator), decimator)
    ft = model.features(t_i, t_q, cfg.frame_log2, fitted_shift(t_i, t_q, frame, decimator), decimator)
    lfsrs = [model.Lfsr(lane) for lane in range(model.LANES)]
    return model.coarse_search(*fr, *ft, cfg, lfsrs)


def found(cfg, result, delay):
    dc = cfg.base_delay + cfg.frame_samples * result.bin
    return result.passed and not result.saturated and -64 <= delay - dc <= 63


def main():
    cfg = model.Config(frame_log2=5, coarse_k=FRAMES, base_delay=BASE)
    cfg.coarse_pshift = gen_cases.smallest_pshift(cfg.coarse_k)
    frame = cfg.frame_samples
    nrx = gen_cases.START_SAMPLE + model.ACQ_LEAD + model.coarse_samples(cfg) + 64
    print("frame %d samples, %d bins, K = %d, threshold %.1f, echo in bin %d plus the offset"
          % (frame, cfg.bins, cfg.coarse_k, cfg.coarse_thr / 16, ECHO_BIN))
    print("single echo path, carrier offset 50 kHz, noise 40 dB below the echo, seed %d" % SEED)
    print()
    print("offset   CIC ratio  bin  found   sum ratio  bin  found")
    passes = {"CIC": 0, "sum": 0}
    for offset in range(frame):
        delay = BASE + frame * ECHO_BIN + offset
        channel = gen_cases.Channel(delay=delay, taps={}, far_db=-200.0)
        streams = gen_cases.make_streams(channel, nrx, delay + 128, SEED)
        row = "%6d" % offset
        for name, decimator in (("CIC", model.cic_decimate), ("sum", model.boxcar_decimate)):
            result = coarse(cfg, streams, decimator)
            hit = found(cfg, result, delay)
            passes[name] += hit
            row += "   %9.2f %4d  %-5s" % (result.ratio, result.bin, "yes" if hit else "no")
        print(row, flush=True)
    print()
    for name, count in passes.items():
        print("%s: echo found at %d of %d offsets" % (name, count, frame))
    return 0 if passes["CIC"] == frame else 1


if __name__ == "__main__":
    sys.exit(main())
