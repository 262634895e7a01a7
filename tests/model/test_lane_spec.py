import copy
from collections import Counter
from functools import lru_cache
from pathlib import Path

import numpy as np
import pytest

from kinvara import generator, lane, receiver
from kinvara.tables import EXP, PILOT_IM, PILOT_RE, RCP, WLOG

from spec_arithmetic import lg, mean, saturate

CASES = Path(__file__).resolve().parents[1] / "cases"
SIZE = 2048
FLOOR = 1024
TRIM_BIAS = 288
COMMON_RISE = 512
COMMON_FALL = 1024
OWN_RISE = 1536
DC = 1024


def power(re, im):
    return re * re + im * im


def rounded_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift if shift > 0 else value


class State:
    def __init__(self):
        self.clear()

    def clear(self):
        self.g = [(0, 0)] * SIZE
        self.gv = [False] * SIZE
        self.t = [0] * SIZE
        self.tv = [False] * SIZE
        self.f = [False] * SIZE
        self.h = [0] * SIZE


def interpolated(old, i):
    left = next((j for j in range(i - 1, max(i - 8, 0) - 1, -1) if old.gv[j] and not old.f[j]), None)
    right = next((j for j in range(i + 1, min(i + 8, SIZE - 1) + 1) if old.gv[j] and not old.f[j]), None)
    if left is not None and right is not None:
        return tuple((a + b + 1) >> 1 for a, b in zip(old.g[left], old.g[right]))
    if left is not None:
        return old.g[left]
    if right is not None:
        return old.g[right]
    return None


def error(y, g, s):
    return (saturate(y[0] - ((g[0] * s[0] - g[1] * s[1] + 2) >> 2), 18),
            saturate(y[1] - ((g[0] * s[1] + g[1] * s[0] + 2) >> 2), 18))


def residual(y, g, s):
    return lg(power(*error(y, g, s)))


def turned(e, s_member, s_pilot):
    # conj(s(j))·s(i)/2 is exactly one of 1, -1, j and -j
    c = ((s_member[0] * s_pilot[0] + s_member[1] * s_pilot[1]) // 2,
         (s_member[0] * s_pilot[1] - s_member[1] * s_pilot[0]) // 2)
    return e[0] * c[0] - e[1] * c[1], e[0] * c[1] + e[1] * c[0]


def pair_of(measured, i):
    return [j for j in (i - 4, i + 4) if 0 <= j < SIZE and measured[j]]


def pair_measurement(e, measured, s, i):
    pair = pair_of(measured, i)
    if not measured[i] or not pair:
        return None, None
    parts = [turned(e[j], s[j], s[i]) for j in pair]
    if len(parts) == 2:
        d = tuple((a + b + 1) >> 1 for a, b in zip(*parts))
    else:
        d = parts[0]
    x = [saturate(a - b, 18) for a, b in zip(e[i], d)]
    return lg(power(*x)), (1024 if len(pair) == 1 else 599)


def members(m, old, i):
    below = [j for j in range(i - 1, max(i - 64, 0) - 1, -1) if m[j] is not None][:16]
    above = [j for j in range(i + 1, min(i + 64, SIZE - 1) + 1) if m[j] is not None][:16]
    candidates = below + above
    chosen = [j for j in candidates if not old.f[j]]
    return chosen if len(chosen) >= 2 else candidates


def reference(m, old, i, trim, unused, mixed=None):
    chosen = members(m, old, i)
    if len(chosen) < 2:
        return None
    values = {tone: [m[j] >> 5 for j in chosen if unused[j] == tone] for tone in (True, False)}
    first = {tone: mean(mu) for tone, mu in values.items() if mu}

    # pilots risen as a whole above the tones leave each index with its own kind
    apart = (len(values[True]) >= 8 and len(values[False]) >= 8
             and all(value > first[True] + 32 for value in values[False]))
    kept = []
    for tone, mu in values.items():
        if mu and (not apart or tone == (unused[i])):
            kept += [value for value in mu if value <= first[tone] + trim]

    # tones with one to seven pilots among the members after the split
    if mixed is not None:
        pilots = 0 if apart and unused[i] else len(values[False])
        tones = 0 if apart and not unused[i] else len(values[True])
        mixed[i] = tones > 0 and 0 < pilots < 8
    return mean(kept) << 5


def excess(m, old, i):
    chosen = members(m, old, i)
    return sum((m[j] >> 5) - (old.t[j] >> 5) for j in chosen if old.tv[j]), len(chosen)


def risen(m, old, i):
    total, count = excess(m, old, i)
    return total >= (COMMON_RISE >> 5) * count


def spec_symbol(state, y_re, y_im, entries, n, valid, params, rules=None):
    rules = Counter() if rules is None else rules
    kind = [int(entry) & 3 for entry in entries]
    active = [value >= 2 for value in kind]
    pilot = [active[i] and ((int(entries[i]) >> 2) & 3) == n % 4 for i in range(SIZE)]
    if not valid:
        state.clear()
        return [0] * sum(active), [None] * SIZE, [None] * SIZE

    old = copy.deepcopy(state)
    y = [(int(a), int(b)) for a, b in zip(y_re, y_im)]
    s = [(int(a), int(b)) for a, b in zip(PILOT_RE, PILOT_IM)]

    # measurement
    m = [None] * SIZE
    e = [None] * SIZE
    g_int = [None] * SIZE
    use_int = [False] * SIZE
    for i in range(SIZE):
        if kind[i] == 1:
            m[i] = lg(power(*y[i]))
        elif pilot[i] and old.gv[i]:
            e[i] = error(y[i], old.g[i], s[i])
            m[i] = lg(power(*e[i]))
            g_int[i] = interpolated(old, i)
            if old.f[i] and g_int[i] is not None:
                other = residual(y[i], g_int[i], s[i])
                if other < m[i]:
                    m[i] = other
                    use_int[i] = True

    # reference and pair
    unused = [value == 1 for value in kind]
    mixed = [False] * SIZE
    r = [reference(m, old, i, params.trim, unused, mixed) for i in range(SIZE)]
    measured = [pilot[i] and old.gv[i] for i in range(SIZE)]
    pair = [pair_measurement(e, measured, s, i) for i in range(SIZE)]

    # a rise shared with the pair, unless a member rises alone against the judged pilot's R
    shared = [False] * SIZE
    alone = [False] * SIZE
    for i in range(SIZE):
        m_p, e_p = pair[i]
        if not measured[i] or old.f[i] or not mixed[i] or m_p is None:
            continue
        if m_p >= r[i] + params.a_on + e_p:
            continue
        alone[i] = any(not old.f[j] and m[j] >= r[i] + params.a_on
                       and pair[j][0] - pair[j][1] >= r[i] + params.a_on for j in pair_of(measured, i))
        shared[i] = not alone[i]

    # tracker
    release = [False] * SIZE
    hot = [False] * SIZE
    count = [None] * SIZE
    for i in range(SIZE):
        if m[i] is None or r[i] is None:
            continue
        prior = old.t[i] if old.tv[i] else r[i]
        slow = prior + ((m[i] - prior + ((1 << params.k_s) >> 1)) >> params.k_s)
        fast = prior + ((m[i] - prior + ((1 << params.k_f) >> 1)) >> params.k_f)
        slow = max(0, min(65535, slow))
        fast = max(0, min(65535, fast))
        if not old.f[i]:
            state.f[i] = fast >= r[i] + params.a_on and not shared[i]
        else:
            release[i] = fast < r[i] + params.a_off
            state.f[i] = not release[i]
        state.t[i] = fast if state.f[i] else slow
        if release[i]:
            # a reload keeps the store error of its residual
            reload = use_int[i] and fast >= r[i] + TRIM_BIAS + params.a_track
            state.t[i] = fast if reload else r[i] + TRIM_BIAS
            rules["reload"] += reload
        state.tv[i] = True
        hot[i] = m[i] >= r[i] + params.a_on and not shared[i] and i != DC
        rules["alone"] += alone[i] and (hot[i] or state.f[i])
        if old.f[i] or i == DC:
            continue
        if hot[i]:
            count[i] = params.track_hold if old.h[i] > 0 else params.track_start
        elif old.h[i] > params.track_start and m[i] >= r[i] + params.a_track:
            count[i] = old.h[i]

    # spread and track count
    floor = [None] * SIZE
    for i in range(SIZE):
        window = range(max(i - 3, 0), min(i + 3, SIZE - 1) + 1)
        near = [m[j] for j in window if hot[j] or count[j] is not None]
        floor[i] = max(near) if near else None
        counts = [count[j] for j in window if count[j] is not None]
        state.h[i] = max(counts + [max(old.h[i] - 1, 0)])

    # channel store
    for i in range(SIZE):
        if not pilot[i]:
            continue
        z = (saturate(2 * (y[i][0] * s[i][0] + y[i][1] * s[i][1]), 18),
             saturate(2 * (y[i][1] * s[i][0] - y[i][0] * s[i][1]), 18))
        if not old.gv[i]:
            state.g[i] = z
            state.gv[i] = True
        elif release[i]:
            if use_int[i]:
                state.g[i] = g_int[i]
        elif not state.f[i]:
            state.g[i] = tuple(saturate(g + ((zz - g + 2) >> 2), 18) for g, zz in zip(old.g[i], z))

    # equalizer and word
    words = []
    for i in range(SIZE):
        if not active[i]:
            continue
        flag = state.f[i] or floor[i] is not None
        if not state.gv[i]:
            words.append((int(flag) << 1) | int(pilot[i]))
            continue
        g = state.g[i]
        level = lg(power(*g)) - 4096
        if state.tv[i]:
            below = 0
            tracked = state.t[i]
            if r[i] is not None:
                own = r[i] + TRIM_BIAS >= state.t[i] + OWN_RISE
                below = r[i] + TRIM_BIAS if risen(m, old, i) or own else r[i] - FLOOR
                rules["own"] += own and not risen(m, old, i)
                total, count = excess(m, old, i)
                if not state.f[i] and total <= -(COMMON_FALL >> 5) * count:
                    fall = (total * int(RCP[max(count, 1)]) + (1 << 14)) >> 15
                    tracked = min(tracked, max(tracked + 32 * fall, r[i] + TRIM_BIAS))
            noise = max(tracked, floor[i] if floor[i] is not None else 0, below) + params.noise_bias
            q = level - noise

            # the weight takes the spread no higher than R + A_ON
            spread = floor[i] if floor[i] is not None else 0
            if r[i] is not None:
                spread = min(spread, r[i] + params.a_on)
            q_weight = level - (max(tracked, spread, below) + params.noise_bias)
            weight = int(WLOG[max(0, min(511, (q_weight + 8192) >> 6))])
            scale = max(0, min(63, (q + params.llr_offset) >> 8))
        else:
            weight = 0
            scale = 0
        exponent = 6656 - level + weight
        product = (y[i][0] * g[0] + y[i][1] * g[1], y[i][1] * g[0] - y[i][0] * g[1])
        sigma = max(0, max(abs(product[0]), abs(product[1])).bit_length() - 17)
        eta = 16 - sigma - exponent // 1024
        parts = []
        for part in product:
            value = saturate(rounded_shift(part, sigma), 18) * int(EXP[exponent % 1024])
            value = rounded_shift(value, eta) if eta > 0 else value << -eta
            parts.append(saturate(value, 12))
        words.append(((parts[0] & 0xFFF) << 20) | ((parts[1] & 0xFFF) << 8) | (scale << 2)
                     | (int(flag) << 1) | int(pilot[i]))
    return words, m, r


@lru_cache(maxsize=4)
def lane_inputs(name, symbols, port=0):
    scenario = generator.load_scenario(CASES / f"{name}.json")
    scenario["symbols"] = symbols
    data = receiver.scenario_inputs(scenario)[port]
    output = receiver.run_port(port, data)
    bins = [receiver.reorder(re, im) for re, im in zip(output.bins_re, output.bins_im)]
    return np.array([b[0] for b in bins]), np.array([b[1] for b in bins]), data.maps


def compare(re, im, maps, valid, params=lane.LaneParams()):
    model = lane.LaneState()
    spec = State()
    rules = Counter()
    for n in range(len(maps)):
        words, trace = lane.process_symbol(model, re[n], im[n], maps[n], n, bool(valid[n]), params)
        expected, m, r = spec_symbol(spec, re[n], im[n], maps[n], n, bool(valid[n]), params, rules)
        assert words.tolist() == expected, f"words of symbol {n}"
        assert trace["m"].tolist() == [-1 if value is None else value for value in m], f"m of symbol {n}"
        assert trace["r"].tolist() == [-1 if value is None else value for value in r], f"R of symbol {n}"
        assert model.t.tolist() == spec.t and model.tv.tolist() == spec.tv, f"T of symbol {n}"
        assert model.f.tolist() == spec.f, f"F of symbol {n}"
        assert model.h.tolist() == spec.h, f"H of symbol {n}"
        assert model.gv.tolist() == spec.gv, f"GV of symbol {n}"
        assert list(zip(model.g_re.tolist(), model.g_im.tolist())) == spec.g, f"G of symbol {n}"
    return rules


def test_lane_follows_specification_through_onset_and_release():
    re, im, maps = lane_inputs("lane_carrier_off", 40)
    valid = np.ones(len(maps), dtype=bool)
    valid[2] = False
    rules = compare(re, im, maps, valid)
    assert rules["own"] > 0 and rules["reload"] > 0


def test_lane_without_the_reference_floor_differs():
    re, im, maps = lane_inputs("lane_carrier_off", 12)
    with pytest.raises(AssertionError, match="words of symbol"):
        compare(re, im, maps, np.ones(len(maps), dtype=bool), lane.LaneParams(floor=1 << 16))


def test_lane_without_the_trim_bias_differs():
    re, im, maps = lane_inputs("lane_carrier_off", 40)
    with pytest.raises(AssertionError, match="of symbol"):
        compare(re, im, maps, np.ones(len(maps), dtype=bool), lane.LaneParams(trim_bias=0))


def test_lane_without_the_lifted_floor_differs():
    re, im, maps = lane_inputs("lane_carrier_off", 40)
    with pytest.raises(AssertionError, match="words of symbol"):
        compare(re, im, maps, np.ones(len(maps), dtype=bool), lane.LaneParams(common_rise=1 << 20))


def test_lane_without_the_own_rise_differs():
    re, im, maps = lane_inputs("lane_carrier_off", 40)
    with pytest.raises(AssertionError, match="words of symbol"):
        compare(re, im, maps, np.ones(len(maps), dtype=bool), lane.LaneParams(own_rise=0))


def test_lane_without_the_reload_t_differs():
    re, im, maps = lane_inputs("lane_carrier_off", 40)
    with pytest.raises(AssertionError, match="of symbol"):
        compare(re, im, maps, np.ones(len(maps), dtype=bool), lane.LaneParams(reload_t=False))


def test_lane_without_the_weight_cap_differs():
    re, im, maps = lane_inputs("lane_carrier_off", 12)
    with pytest.raises(AssertionError, match="words of symbol"):
        compare(re, im, maps, np.ones(len(maps), dtype=bool), lane.LaneParams(weight_cap=False))


def test_lane_follows_specification_with_carriers_on_a_pair():
    # port 2 holds the carriers at 94 and 98 in opposite phase, and of the four ports only on it
    # does a member rising alone decide a flag within these symbols
    re, im, maps = lane_inputs("stats_pair_cw", 46, 2)
    rules = compare(re, im, maps, np.ones(len(maps), dtype=bool))
    assert rules["alone"] > 0


def test_lane_without_the_member_alone_differs():
    re, im, maps = lane_inputs("stats_pair_cw", 46, 2)
    with pytest.raises(AssertionError, match="of symbol"):
        compare(re, im, maps, np.ones(len(maps), dtype=bool), lane.LaneParams(pair_alone=False))


def test_lane_without_the_ceiling_differs():
    re, im, maps = lane_inputs("lane_phase_change", 52)
    with pytest.raises(AssertionError, match="words of symbol"):
        compare(re, im, maps, np.ones(len(maps), dtype=bool), lane.LaneParams(common_fall=1 << 20))


def test_lane_with_the_clamped_ceiling_differs():
    re, im, maps = lane_inputs("lane_phase_change", 52)
    with pytest.raises(AssertionError, match="words of symbol"):
        compare(re, im, maps, np.ones(len(maps), dtype=bool), lane.LaneParams(lowered=False))


def test_lane_follows_specification_at_full_scale():
    rng = np.random.default_rng(5)
    count = 10
    re = rng.integers(-(1 << 17), 1 << 17, (count, SIZE)) >> rng.integers(0, 17, (count, SIZE))
    im = rng.integers(-(1 << 17), 1 << 17, (count, SIZE)) >> rng.integers(0, 17, (count, SIZE))
    maps = rng.integers(0, 256, (count, SIZE))
    maps[:4] = generator.default_map()

    # isolated unused indices leave some measurements without a reference
    maps[8:] = 0
    maps[8:, [100, 300, 302, 600]] = 1
    maps[8:, 700:760] = 2 | (np.arange(700, 760) % 4) << 2
    compare(re, im, maps, np.ones(count, dtype=bool),
            lane.LaneParams(a_on=1500, a_off=700, k_f=1, trim=20, a_track=1000, track_start=2))


def test_tie_between_residuals_keeps_own_store():
    index = 1000
    neighbours = [998, 1002]
    unused = list(range(988, 996)) + list(range(1004, 1012))
    entries = np.zeros(SIZE, dtype=np.int64)
    entries[index] = 2
    entries[neighbours] = 2 | 1 << 2
    entries[unused] = 1
    s_re, s_im = int(PILOT_RE[index]), int(PILOT_IM[index])

    # store whose product with the pilot is a + jb
    def store(a, b):
        return (a * s_re + b * s_im) // 2, (b * s_re - a * s_im) // 2

    state = lane.LaneState()
    state.g_re[index], state.g_im[index] = store(12, 16)
    for j in neighbours:
        state.g_re[j], state.g_im[j] = store(16, 12)
    state.gv[[index] + neighbours] = True
    state.f[index] = True
    state.t[index] = 20000
    state.tv[index] = True
    re = np.zeros(SIZE, dtype=np.int64)
    im = np.zeros(SIZE, dtype=np.int64)
    re[unused] = 3
    im[unused] = 4

    # both residuals are (3, 4) in some order, so own wins the tie and release keeps the store
    _, trace = lane.process_symbol(state, re, im, entries, 0, True)
    assert trace["m"][index] == lg(25) and trace["choice"][index] == lane.OWN
    assert not state.f[index]
    assert (int(state.g_re[index]), int(state.g_im[index])) == store(12, 16)
