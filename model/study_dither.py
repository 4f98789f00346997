#!/usr/bin/env python3
"""Product shift with and without the lane dither (design review S2).

Runs the fine-stage sum M = sum Y conj(A) over L = 1,024 samples at a shift of
10, for the right delay (correlation 0.3) and a wrong one (no correlation), with
plain truncation and with the LFSR dither of the specification.
"""
import numpy as np

from pcec_model import Lfsr, lane_products, magnitude

LENGTH = 1024
SHIFT = 10
RMS = 16.0
CORRELATION = 0.3
TRIALS = 20


# draw operands with the given correlation
def operands(rng, correlation):
    common = rng.normal(size=(2, LENGTH))
    own_y = rng.normal(size=(2, LENGTH))
    own_a = rng.normal(size=(2, LENGTH))
    weight = np.sqrt(correlation)
    rest = np.sqrt(1 - correlation)
    y = np.clip(np.round(RMS * (weight * common + rest * own_y)), -128, 127).astype(np.int64)
    a = np.clip(np.round(RMS * (weight * common + rest * own_a)), -128, 127).astype(np.int64)
    return y, a


# sum one delay's products
def correlate(y, a, dither):
    p_i, p_q = lane_products(y[0], y[1], a[0], a[1], SHIFT, dither)
    return int(p_i.sum()), int(p_q.sum())


def main():
    rng = np.random.default_rng(7)
    print(f"L = {LENGTH}, shift = {SHIFT}, operand rms {RMS}, correlation {CORRELATION}, {TRIALS} trials")
    print(f"{'product rounding':<18} {'|M| right':>10} {'|M| wrong':>10} {'right wins':>11}")
    for name in ("truncation", "dither"):
        right_mags, wrong_mags, wins = [], [], 0
        for trial in range(TRIALS):
            y, a = operands(rng, CORRELATION)
            y_wrong, a_wrong = operands(rng, 0.0)
            if name == "truncation":
                dither_right = dither_wrong = np.zeros(LENGTH, dtype=np.int64)
            else:
                dither_right = Lfsr(trial % 4).take(LENGTH)
                dither_wrong = Lfsr((trial + 1) % 4).take(LENGTH)
            right = magnitude(*correlate(y, a, dither_right))
            wrong = magnitude(*correlate(y_wrong, a_wrong, dither_wrong))
            right_mags.append(right)
            wrong_mags.append(wrong)
            wins += right > wrong
        print(f"{name:<18} {np.mean(right_mags):>10.0f} {np.mean(wrong_mags):>10.0f} {wins:>6} of {TRIALS}")


if __name__ == "__main__":
    main()
