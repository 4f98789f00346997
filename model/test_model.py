#!/usr/bin/env python3
"""pcec model self-checks"""
import math
import os
import sys
from dataclasses import replace

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import pcec_model as model  # noqa: E402
from pcec_tables import nco_cos, nco_sin  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def test_helpers():
    assert model.wrap(2 ** 35, 36) == -2 ** 35
    assert model.wrap(-2 ** 35 - 1, 36) == 2 ** 35 - 1
    assert model.sat(40000, 16) == 32767
    assert model.sat(-40000, 16) == -32768
    assert model.magnitude(-32768, 0) == 32768
    assert model.magnitude(3, -5) == 6


def test_lfsr():
    lfsr = model.Lfsr(2)
    first = lfsr.step()
    assert first == 0x1D872B43
    assert lfsr.state == (first >> 1) ^ 0x80200003
    assert lfsr.step() == (first >> 1) ^ 0x80200003


def test_cic_against_sample_loop():
    rng = np.random.default_rng(7)
    frame = 8
    m = rng.integers(-65536, 65536, 40 * frame)
    integrators = [0, 0, 0]
    combs = [0, 0, 0]
    expected = []
    for n, value in enumerate(m):
        integrators[0] = model.wrap(integrators[0] + int(value), 36)
        integrators[1] = model.wrap(integrators[1] + integrators[0], 36)
        integrators[2] = model.wrap(integrators[2] + integrators[1], 36)
        if n % frame == frame - 1:
            c1 = model.wrap(integrators[2] - combs[0], 36)
            c2 = model.wrap(c1 - combs[1], 36)
            c3 = model.wrap(c2 - combs[2], 36)
            combs = [integrators[2], c1, c2]
            expected.append(c3)
    assert list(model.cic_decimate(m, frame)) == expected


def test_cordic_quadrants():
    for degrees in range(0, 360, 7):
        x = round(20000 * math.cos(math.radians(degrees)))
        y = round(20000 * math.sin(math.radians(degrees)))
        angle = model.cordic_angle(x, y)
        exact = round(65536 * degrees / 360) & 0xFFFF
        assert abs(((angle - exact + 0x8000) & 0xFFFF) - 0x8000) <= 3, (degrees, angle, exact)


def test_cordic_rotation():
    for degrees in range(-180, 180, 11):
        x, y = model.cordic_rotate(30000, -12000, round(65536 * degrees / 360))
        exact = 1.64676 * complex(30000, -12000) * complex(math.cos(math.radians(degrees)),
                                                           math.sin(math.radians(degrees)))
        assert abs(complex(x, y) - exact) < 20, (degrees, x, y, exact)


def test_differential_mean():
    u = np.full(200, 1000, dtype=np.int64)
    v = model.remove_differential_mean(u, 4)
    assert v[0] == 1000 and v[1] == 1000 - 62
    assert abs(int(v[-1])) <= 16


def test_seed_divide():
    assert model.seed_divide(1000, 16384) == 1000
    assert model.seed_divide(-1000, 16384) == -1000
    assert model.seed_divide(10 ** 9, 3) == 2 ** 17 - 1
    assert model.seed_divide(123, 0) == 0


def test_seed_of_a_known_channel():
    rng = np.random.default_rng(11)
    count = 700
    a = rng.integers(-300, 300, (2, count))
    gain = 2.5 * np.exp(0.7j)
    w = 2 * math.pi * 40e3 / 14.5e6
    tau = 9
    n = np.arange(count)
    shifted = np.zeros(count, dtype=complex)
    shifted[tau:] = a[0, :count - tau] + 1j * a[1, :count - tau]
    r = gain * np.exp(1j * w * n) * shifted
    seed = model.seed_estimate(np.round(r.real).astype(int), np.round(r.imag).astype(int), a[0], a[1],
                               count, tau, 201)
    word = model.wrap(seed.word, 24)
    assert abs(word - w / (2 * math.pi) * 2 ** 24) < 2300, word
    # a block of 64 samples turns by 64 w, which lowers its sum by the factor below
    block = model.SEED_BLOCK
    coherence = math.sin(block * w / 2) / (block * math.sin(w / 2))
    expected = 2 ** 14 * gain * coherence * np.exp(1j * w * (count - block / 2 - 0.5 + 100.5))
    assert abs(complex(seed.gain_i, seed.gain_q) - expected) < 0.03 * abs(expected), (seed.gain_i, seed.gain_q,
                                                                                      expected)


def test_timing_phase():
    assert model.timing_phase(100, 200, 100) == 0
    assert model.timing_phase(0, 200, 200) == 4
    assert model.timing_phase(200, 200, 0) == -4
    assert model.timing_phase(100, 200, 150) == 1
    assert model.timing_phase(0, 0, 0) == 0


def test_lane_product_without_shift():
    p_i, p_q = model.lane_products(-128, -128, np.array([-128]), np.array([-128]), 0, np.array([0xFFFFFFFF]))
    assert (p_i[0], p_q[0]) == (32768, 0)
    p_i, p_q = model.lane_products(3, 4, np.array([5]), np.array([-2]), 1, np.array([0x00010001]))
    assert (p_i[0], p_q[0]) == ((7 + 1) >> 1, (26 + 1) >> 1)


def test_mean_removal():
    c = np.full(300, 6400, dtype=np.int64)
    residual = model.remove_mean(c, 5)
    assert residual[0] == 6400 and residual[1] == 6400 - 200
    assert abs(int(residual[-1])) <= 1

    # full-scale CIC outputs of alternating sign never wrap
    swing = np.array([2 ** 33 - 1, -2 ** 33] * 100, dtype=np.int64)
    mean = 0
    for value, d in zip(swing, model.remove_mean(swing, 5)):
        assert d == int(value) - (mean >> 5)
        mean += int(d)


def reference_cancel(rx_i, rx_q, rep_i, rep_q, taps, word, cfg, n_taps):
    """Canceller written from the tap history: w(n) holds the updates of e(0) .. e(n - 2)."""
    history = [[list(tap) for tap in taps]]
    reference = list(taps[cfg.cursor])
    phases = [0]
    words = {}
    x = []
    errors = []
    for m in range(len(rx_i)):
        while len(x) <= m + n_taps + 1:
            index = len(x)
            k = (phases[index] >> 14) & 0x3FF
            x.append(((int(rep_i[index]) * nco_cos(k) - int(rep_q[index]) * nco_sin(k)) >> 10,
                      (int(rep_i[index]) * nco_sin(k) + int(rep_q[index]) * nco_cos(k)) >> 10))
            word = words.get(index, word)
            phases.append((phases[index] + word) & 0xFFFFFF)
        if m >= 2:
            previous = history[-1]
            e_i, e_q = errors[m - 2]
            updated = []
            for k in range(n_taps):
                x_i, x_q = x[m - 2 + n_taps + 1 - k]
                updated.append([model.sat(previous[k][0] + ((e_i * x_i + e_q * x_q) >> cfg.mu_shift), 18),
                                model.sat(previous[k][1] + ((e_q * x_i - e_i * x_q) >> cfg.mu_shift), 18)])
            history.append(updated)
        elif m:
            history.append(history[-1])
        current = history[-1]
        if cfg.ft_enable and m and m % 256 == 0:
            tap = current[cfg.cursor]
            d = (reference[0] * tap[1] - reference[1] * tap[0]) >> cfg.ft_shift
            words[m + 2 + n_taps + 1] = (word + model.sat(d, 24)) & 0xFFFFFF
            reference = list(tap)
        y_i = sum(current[k][0] * x[m + n_taps + 1 - k][0] - current[k][1] * x[m + n_taps + 1 - k][1]
                  for k in range(n_taps)) >> 15
        y_q = sum(current[k][0] * x[m + n_taps + 1 - k][1] + current[k][1] * x[m + n_taps + 1 - k][0]
                  for k in range(n_taps)) >> 15
        errors.append((model.sat(int(rx_i[m]) - y_i, 12), model.sat(int(rx_q[m]) - y_q, 12)))
    return errors


def test_canceller_against_tap_history():
    rng = np.random.default_rng(3)
    count = 700
    n_taps = model.N_TAPS
    rep = rng.integers(-300, 300, (2, count + n_taps + 1))
    cfg = model.Config(cursor=4, mu_shift=9, ft_shift=17, ft_enable=1)

    # echo of the replica two samples after the cursor, turning slowly
    echo = np.zeros(count, dtype=complex)
    phase = np.exp(1j * 0.002 * np.arange(count))
    echo += 1.4 * (rep[0, n_taps - 5:n_taps - 5 + count] + 1j * rep[1, n_taps - 5:n_taps - 5 + count]) * phase
    rx_i = np.round(echo.real).astype(np.int64)
    rx_q = np.round(echo.imag).astype(np.int64)

    taps = model.seed_taps(cfg, 3, n_taps, 0x5000, -0x1800)
    expected = reference_cancel(rx_i, rx_q, rep[0], rep[1], [list(tap) for tap in taps], 5340, cfg, n_taps)
    out_i, out_q, _ = model.cancel(rx_i, rx_q, rep[0], rep[1], taps, 5340, cfg, n_taps)
    assert list(zip(out_i, out_q)) == expected
    tail = slice(count - 100, None)
    depth = np.sum(np.abs(echo[tail]) ** 2) / max(1, np.sum(np.abs(np.array(out_i[tail]) + 1j * np.array(out_q[tail])) ** 2))
    assert depth > 100, depth


def case_folders():
    if not os.path.isdir(CASES):
        return []
    return sorted(name for name in os.listdir(CASES) if os.path.isfile(os.path.join(CASES, name, "params.mem")))


def check_case(name):
    cfg, streams, params = gen_cases.read_case(os.path.join(CASES, name))
    assert len(streams.rx_i) == params[0] and len(streams.tx_i) == params[2]
    n0 = gen_cases.START_SAMPLE
    n0_fine, n0_final = model.nominal_requests(cfg, n0)
    for acq, fine, final in ((0, 0, 0), (-3, 0, 0), (2, -2, 3), (5, 4, -3)):
        result = model.run(streams, cfg, n0 + acq, n0_fine + acq + fine, n0_final + acq + final)
        assert (result.state, result.error) == (params[15], params[16]), (name, acq, result.decisions())
        if result.state != model.STATE_TRACK:
            continue
        found = (result.coarse.bin, result.tau0, result.f, result.dfin, result.frequency)
        assert found[:4] == tuple(params[9:13]), (name, acq, fine, final, found)
        difference = ((found[4] - params[13] + 0x800000) & 0xFFFFFF) - 0x800000
        assert abs(difference) <= params[14], (name, acq, fine, final, difference)
        assert result.fine_valid == bool(params[21])
        seeds = (result.seed_i & 0x3FFFF, result.seed_q & 0x3FFFF)
        if (acq, fine, final) == (0, 0, 0):
            assert 100 * model.cancellation_ratio(streams, result) >= params[17]
            assert (found[4], seeds) == (params[13], tuple(params[26:28])), (name, found[4], seeds)
        else:
            expected = math.hypot(model.wrap(params[26], 18), model.wrap(params[27], 18))
            assert abs(gen_cases.seed_size(result) - expected) <= params[28] + 1, (name, acq, seeds)


def test_feature_mean_case_needs_the_removal():
    folder = os.path.join(CASES, "feature_mean")
    assert os.path.isdir(folder), "no case feature_mean; run model/gen_cases.py"
    cfg, streams, params = gen_cases.read_case(folder)
    n0 = gen_cases.START_SAMPLE
    count = model.coarse_samples(cfg)
    r_i, r_q = streams.received(n0 + model.ACQ_LEAD, count)
    t_i, t_q = streams.replica(cfg.base_delay - model.ACQ_LEAD, n0, count)
    t_i = model.shift_replica(t_i)
    t_q = model.shift_replica(t_q)
    outcomes = []
    for mean_shift in (None, model.MEAN_SHIFT):
        fr = model.features(r_i, r_q, cfg.frame_log2, cfg.rx_fshift, mean_shift=mean_shift)
        ft = model.features(t_i, t_q, cfg.frame_log2, cfg.rep_fshift, mean_shift=mean_shift)
        result = model.coarse_search(*fr, *ft, cfg, [model.Lfsr(lane) for lane in range(model.LANES)])
        print("    mean shift %s: ratio %.2f, bin %d" % (mean_shift, result.ratio, result.bin))
        outcomes.append(result.passed and result.bin == params[9])
    assert outcomes == [False, True], outcomes


def test_cases_do_not_depend_on_request_times():
    names = case_folders()
    assert names, "no cases in tests/cases; run model/gen_cases.py"
    for name in names:
        print("  case %s" % name, flush=True)
        check_case(name)


def drifting_echo(count, move_at, direction, n_taps, cursor, seed=5):
    """Replica and an echo that leaves the cursor pair by direction at sample move_at."""
    rng = np.random.default_rng(seed)
    rep = rng.integers(-300, 300, (2, count + n_taps + 2 + count // model.WALK_INTERVAL))
    x = rep[0] + 1j * rep[1]
    newest = np.arange(count) + n_taps + 1
    delay = cursor + (direction > 0) + np.where(np.arange(count) >= move_at, direction, 0)
    echo = 1.4 * np.exp(0.4j) * x[newest - delay]
    return rep, np.round(echo.real).astype(np.int64), np.round(echo.imag).astype(np.int64)


def walk_run(direction, dint, walk_enable=1, count=2600, move_at=1100, end=None):
    n_taps = model.N_TAPS
    cfg = model.Config(cursor=4, mu_shift=9, ft_shift=17, ft_enable=0, walk_enable=walk_enable,
                       frame_log2=2, base_delay=100)
    rep, rx_i, rx_q = drifting_echo(count, move_at, direction, n_taps, cfg.cursor)
    taps = model.seed_taps(cfg, 0, n_taps)
    walks = []
    out_i, out_q, _ = model.cancel(rx_i, rx_q, rep[0], rep[1], taps, 0, cfg, n_taps, dint, walks, end)
    return walks, taps, np.array(out_i) + 1j * np.array(out_q), rx_i + 1j * rx_q


def test_walk_follows_the_echo():
    for direction in (1, -1):
        walks, taps, cancelled, received = walk_run(direction, 500)
        print("    direction %+d: steps %s" % (direction, [(step.sample, step.direction, step.taken)
                                                           for step in walks]))
        assert [(step.direction, step.taken) for step in walks] == [(direction, True)], walks
        assert walks[0].sample == 1536 + model.N_TAPS + 1
        magnitudes = [abs(complex(*tap)) for tap in taps]
        assert max(range(model.N_TAPS), key=lambda k: magnitudes[k]) == 4 + (direction > 0), magnitudes
        tail = slice(-300, None)
        assert np.sum(np.abs(received[tail]) ** 2) > 1000 * np.sum(np.abs(cancelled[tail]) ** 2)


def test_walk_step_dropped_by_a_command():
    for direction in (1, -1):
        walks, _, cancelled, _ = walk_run(direction, 500)
        step = walks[0].sample
        print("    direction %+d: step of p = %d, tracking ended after p - 2, p - 1 and p" % (direction, step))
        for end, taken in ((step - 2, False), (step - 1, False), (step, True)):
            ended, _, output, _ = walk_run(direction, 500, end=end)
            assert [(record.sample, record.taken, record.dropped) for record in ended] == [(step, taken, not taken)]
            assert np.array_equal(output, cancelled[:end + 1])
            walked = sum(record.direction for record in ended if record.taken)
            assert walked == (direction if taken else 0)


def test_walk_stops_at_the_search_range():
    cfg = model.Config(frame_log2=2, base_delay=100)
    highest = cfg.base_delay + cfg.bins * cfg.frame_samples - 1
    for direction, dint in ((1, highest), (-1, cfg.base_delay)):
        walks, _, cancelled, _ = walk_run(direction, dint)
        _, _, still, _ = walk_run(direction, dint, walk_enable=0)
        assert walks and not any(step.taken for step in walks), walks
        assert np.array_equal(cancelled, still)
    walks, _, _, _ = walk_run(1, highest - 1)
    assert walks[0].taken and walks[0].dint == highest - 1


def test_walk_cases():
    for name, direction in (("walk_later", 1), ("walk_earlier", -1)):
        folder = os.path.join(CASES, name)
        assert os.path.isdir(folder), "no case %s; run model/gen_cases.py" % name
        cfg, streams, params = gen_cases.read_case(folder)
        assert cfg.walk_enable == 1
        result = model.run(streams, cfg, gen_cases.START_SAMPLE)
        walked = sum(step.direction for step in result.walks if step.taken)
        print("    %s: %d steps, FINAL_DELAY %d" % (name, walked, (result.dfin + walked) % 2 ** 24))
        assert all(step.direction == direction and step.taken for step in result.walks)
        assert abs(walked) >= 4
        assert (walked & 0xFFFFFFFF, (result.dfin + walked) % 2 ** 24) == tuple(params[24:26])


def test_walk_upper_case():
    folder = os.path.join(CASES, "walk_upper")
    assert os.path.isdir(folder), "no case walk_upper; run model/gen_cases.py"
    cfg, streams, params = gen_cases.read_case(folder)
    result = model.run(streams, cfg, gen_cases.START_SAMPLE)
    highest = cfg.base_delay + cfg.bins * cfg.frame_samples - 1
    steps = [(step.direction, step.taken, step.dint) for step in result.walks]
    print("    walk_upper: Dint %d, upper limit %d, steps %s" % (result.dint, highest, steps))
    assert result.dint > highest
    assert steps[0] == (-1, True, result.dint)
    assert len(steps) > 1 and all(step == (1, False, highest) for step in steps[1:])
    walked = sum(step.direction for step in result.walks if step.taken)
    assert (walked & 0xFFFFFFFF, (result.dfin + walked) % 2 ** 24) == tuple(params[24:26])


def reference_walk(rx_i, rx_q, rep_i, rep_q, cfg, n_taps, steps, first_pair_moved=True):
    """Canceller at frequency 0 with the steps {p: direction}, written from Delay tracking.

    With first_pair_moved False the sum of p reads taps N_TAPS - 2 and
    N_TAPS - 1 as they were before the move, which the text must rule out.
    """
    taps = [[0, 0] for _ in range(n_taps)]
    newest = [n_taps + 1]
    errors = []

    def x(index):
        return model.nco_rotate(int(rep_i[index]), int(rep_q[index]), 0)

    for m in range(len(rx_i)):
        if m:
            newest.append(newest[-1] + 1 - steps.get(m, 0))

        # apply the update of e(m - 2), formed one tap on in the line of m - 1
        if m >= 2:
            e_i, e_q = errors[m - 2]
            for k in range(n_taps):
                x_i, x_q = x(newest[m - 1] - 1 - k)
                taps[k][0] = model.sat(taps[k][0] + ((e_i * x_i + e_q * x_q) >> cfg.mu_shift), 18)
                taps[k][1] = model.sat(taps[k][1] + ((e_q * x_i - e_i * x_q) >> cfg.mu_shift), 18)

        # move the taps
        read = taps
        if steps.get(m, 0):
            before = [list(tap) for tap in taps]
            if steps[m] > 0:
                taps = before[1:] + [[0, 0]]
            else:
                taps = [[0, 0]] + before[:-1]
            read = [list(tap) for tap in taps]
            if not first_pair_moved:
                read[n_taps - 2:] = before[n_taps - 2:]

        acc_i = 0
        acc_q = 0
        for k in range(n_taps):
            x_i, x_q = x(newest[m] - k)
            acc_i += read[k][0] * x_i - read[k][1] * x_q
            acc_q += read[k][0] * x_q + read[k][1] * x_i
        errors.append((model.sat(int(rx_i[m]) - (acc_i >> 15), 12), model.sat(int(rx_q[m]) - (acc_q >> 15), 12)))
    return errors


def test_step_sum_reads_moved_taps():
    count = 1700
    for direction in (1, -1):
        n_taps = model.N_TAPS
        cfg = model.Config(cursor=4, mu_shift=9, walk_enable=1)
        rep, rx_i, rx_q = drifting_echo(count, 1100, direction, n_taps, cfg.cursor)
        walks = []
        out_i, out_q, _ = model.cancel(rx_i, rx_q, rep[0], rep[1], model.seed_taps(cfg, 0, n_taps), 0, cfg,
                                       n_taps, None, walks)
        steps = {step.sample: step.direction for step in walks if step.taken}
        assert list(steps.values()) == [direction], walks
        step = walks[0].sample
        expected = reference_walk(rx_i, rx_q, rep[0], rep[1], cfg, n_taps, steps)
        assert list(zip(out_i, out_q)) == expected
        other = reference_walk(rx_i, rx_q, rep[0], rep[1], cfg, n_taps, steps, first_pair_moved=False)
        print("    direction %+d: e(p) at p = %d is %s, %s with the last pair read unmoved"
              % (direction, step, expected[step], other[step]))
        assert other[:step] == expected[:step]

        # The +1 step of this channel gives a different e(p) when the last pair is read unmoved.
        if direction > 0:
            assert other[step] != expected[step]


def test_walk_enters_the_search_range():
    cfg = model.Config(frame_log2=2, base_delay=100)
    highest = cfg.base_delay + cfg.bins * cfg.frame_samples - 1
    for direction, dint in ((1, cfg.base_delay - 3), (-1, highest + 3)):
        walks, _, _, _ = walk_run(direction, dint)
        assert [(step.direction, step.taken, step.dint) for step in walks] == [(direction, True, dint)], walks
    for direction, dint in ((-1, cfg.base_delay - 3), (1, highest + 3)):
        walks, _, _, _ = walk_run(direction, dint)
        assert walks and not any(step.taken for step in walks), walks


def test_walk_case_below_the_search_range():
    folder = os.path.join(CASES, "walk_later")
    assert os.path.isdir(folder), "no case walk_later; run model/gen_cases.py"
    cfg, streams, _ = gen_cases.read_case(folder)
    nominal = model.run(streams, cfg, gen_cases.START_SAMPLE)
    below = model.run(streams, replace(cfg, base_delay=nominal.dint + 3), gen_cases.START_SAMPLE)
    print("    BASE %d, Dint %d, steps %s" % (nominal.dint + 3, below.dint,
                                             [(step.sample, step.direction, step.taken) for step in below.walks]))
    assert below.state == model.STATE_TRACK and below.dint == nominal.dint
    assert len(below.walks) >= 4 and all(step.direction == 1 and step.taken for step in below.walks)


def test_repeated_handover_at_the_moved_delay():
    folder = os.path.join(CASES, "walk_later")
    assert os.path.isdir(folder), "no case walk_later; run model/gen_cases.py"
    cfg, streams, _ = gen_cases.read_case(folder)
    nominal = model.run(streams, cfg, gen_cases.START_SAMPLE)
    walked = sum(step.direction for step in nominal.walks if step.taken)
    underflow = nominal.track_start + nominal.walks[-1].sample + 300
    repeated = model.run(streams, cfg, gen_cases.START_SAMPLE, repeats=[(underflow, underflow + 1)])
    value = (nominal.dfin + walked + model.N_TAPS + 1 - model.HANDOVER_LEAD) % 2 ** 24
    print("    %d steps, underflow at sample %d, repeated request %d" % (walked, underflow, repeated.requests[-1][1]))
    assert walked == 4
    assert repeated.requests[-1] == (underflow + 1, value)
    assert np.array_equal(repeated.can_i[:underflow], nominal.can_i[:underflow])
    assert np.array_equal(repeated.can_i[underflow:underflow + 1 + model.HANDOVER_LEAD],
                          streams.rx_i[underflow:underflow + 1 + model.HANDOVER_LEAD])
    assert not repeated.walks and repeated.final_delay == nominal.final_delay
    tail = slice(len(streams.rx_i) - 500, None)
    depth = (np.sum(streams.rx_i[tail].astype(float) ** 2) / np.sum(repeated.can_i[tail].astype(float) ** 2))
    assert depth > 100, depth


def test_walk_cursor_at_the_edges():
    n_taps = model.N_TAPS
    rng = np.random.default_rng(11)
    for _ in range(2000):
        energies = [int(value) for value in rng.integers(0, 1 << 16, n_taps)]
        assert model.walk_direction(energies, 0) != -1
        assert model.walk_direction(energies, n_taps - 2) != 1

def test_reset_lengths_keep_the_product_bound():
    reset = model.Config(frame_log2=5, coarse_k=64, coarse_pshift=8, fine_l=255, fine_pshift=8)
    assert reset.within_product_bounds()
    assert not model.Config(coarse_k=64, coarse_pshift=8, fine_l=256, fine_pshift=8).within_product_bounds()


def test_update_during_acquisition_applies_at_the_next_start():
    folder = os.path.join(CASES, "reacquire")
    assert os.path.isdir(folder), "no case reacquire; run model/gen_cases.py"
    started, streams, params = gen_cases.read_case(folder)
    active = replace(started, fine_l=128, fine_thr=84, fine_pshift=8, base_delay=started.base_delay + 8,
                           cursor=6)
    expected = tuple(params[9:14]) + (params[23],)
    outcomes = []
    for cfg in (model.config_in_effect(started, active), active):
        result = model.run(streams, cfg, gen_cases.START_SAMPLE)
        found = (result.coarse.bin, result.tau0, result.f, result.dfin, result.frequency, result.fine.peak)
        print("    L %d, BASE %d, CURSOR %d: %s" % (cfg.fine_l, cfg.base_delay, cfg.cursor, found))
        outcomes.append(found == expected)
    assert outcomes == [True, False], outcomes


if __name__ == "__main__":
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            print("%s ..." % name, flush=True)
            try:
                function()
                print("%s passed" % name, flush=True)
            except AssertionError as error:
                failures += 1
                print("%s FAILED %s" % (name, error), flush=True)
    print("%d failed" % failures if failures else "all passed")
    sys.exit(1 if failures else 0)
