import numpy as np
import pytest

from kinvara import lane
from kinvara.tables import EXP, PILOT_IM, PILOT_RE, WLOG

from spec_arithmetic import lg, mean, saturate

SIZE = 2048
EXCLUDED, UNUSED, ACTIVE = 0, 1, 2
FLOOR = 1024
NOISE_BIAS = 853
LLR_OFFSET = 2048
A_ON = 4300
A_OFF = 3800
A_TRACK = 1800
K_S = 3
K_F = 0
TRIM = 64
TRIM_BIAS = 288
OWN_RISE = 1536
DC = 1024

INDEX = 600
SYMBOL = 5
QUIET = 64
QUIET_LOG = 12288
LOUD = 256
LOUD_LOG = 16384
HOT = 400

# T within OWN_RISE of R + TRIM_BIAS, so the floor stays at R - FLOOR
PLAIN = 1240
STORE = (2000, -1500)
DATA = (310, -170)


def store_log(g):
    return lg(g[0] * g[0] + g[1] * g[1]) - 4096


def llr_scale(g, noise):
    return max(0, min(63, (store_log(g) - noise + LLR_OFFSET) >> 8))


def signed12(value):
    return value - 4096 if value & 0x800 else value


class Port:
    def __init__(self):
        self.state = lane.LaneState()
        self.entries = np.full(SIZE, EXCLUDED, dtype=np.int64)
        self.y_re = np.zeros(SIZE, dtype=np.int64)
        self.y_im = np.zeros(SIZE, dtype=np.int64)

    def unused(self, indices, amplitude):
        for i in indices:
            self.entries[i] = UNUSED
            self.y_re[i], self.y_im[i] = amplitude if isinstance(amplitude, tuple) else (amplitude, 0)

    def active(self, i, t, tv=True, f=False, h=0, pilot=False, y=DATA, g=STORE):
        phase = SYMBOL % 4 if pilot else (SYMBOL + 1) % 4
        self.entries[i] = ACTIVE | (phase << 2)
        self.y_re[i], self.y_im[i] = y
        self.state.g_re[i], self.state.g_im[i] = g
        self.state.gv[i] = True
        self.state.t[i] = t
        self.state.tv[i] = tv
        self.state.f[i] = f
        self.state.h[i] = h

    def quiet_band(self, i, amplitude=QUIET):
        self.unused([j for j in range(i - 16, i + 17) if j != i], amplitude)

    def run(self, params=lane.LaneParams()):
        self.old = self.state.copy()
        words, trace = lane.process_symbol(self.state, self.y_re, self.y_im, self.entries,
                                           SYMBOL, True, params)
        assert len(words) == 1
        return int(words[0]), trace


# specification side

def pilot(i):
    return int(PILOT_RE[i]), int(PILOT_IM[i])


def pilot_y(g, error, i):
    s = pilot(i)
    return ((g[0] * s[0] - g[1] * s[1] + 2) >> 2) + error[0], ((g[0] * s[1] + g[1] * s[0] + 2) >> 2) + error[1]


def measurements(port):
    old = port.old
    m = {}
    for i in range(SIZE):
        kind = int(port.entries[i]) & 3
        y = int(port.y_re[i]), int(port.y_im[i])
        if kind == UNUSED:
            m[i] = lg(y[0] * y[0] + y[1] * y[1])
        elif kind >= ACTIVE and (int(port.entries[i]) >> 2) & 3 == SYMBOL % 4 and old.gv[i]:
            # the cases keep every other store further than eight away, so no interpolated residual
            assert not any(old.gv[j] for j in range(max(i - 8, 0), min(i + 9, SIZE)) if j != i)
            g, s = (int(old.g_re[i]), int(old.g_im[i])), pilot(i)
            e_re = saturate(y[0] - ((g[0] * s[0] - g[1] * s[1] + 2) >> 2), 18)
            e_im = saturate(y[1] - ((g[0] * s[1] + g[1] * s[0] + 2) >> 2), 18)
            m[i] = lg(e_re * e_re + e_im * e_im)
    return m


def reference(m, port, i):
    old = port.old
    below = [j for j in range(i - 1, max(i - 64, 0) - 1, -1) if j in m][:16]
    above = [j for j in range(i + 1, min(i + 64, SIZE - 1) + 1) if j in m][:16]
    candidates = below + above
    members = [j for j in candidates if not old.f[j]]
    if len(members) < 2:
        members = candidates
    if len(members) < 2:
        return None
    tones = [j for j in members if int(port.entries[j]) & 3 == UNUSED]
    values = {tone: [m[j] >> 5 for j in members if (j in tones) == tone] for tone in (True, False)}
    first = {tone: mean(mu) for tone, mu in values.items() if mu}

    # pilots risen as a whole above the tones leave each index with its own kind
    apart = values[True] and len(values[False]) >= 8 and first[False] > first[True] + 32
    kept = []
    for tone, mu in values.items():
        if mu and (not apart or tone == (int(port.entries[i]) & 3 == UNUSED)):
            kept += [value for value in mu if value <= first[tone] + TRIM]
    return mean(kept) << 5


def hot_floor(port, m, i):
    old = port.old
    best = None
    for j in range(max(i - 3, 0), min(i + 4, SIZE)):
        r = reference(m, port, j) if j in m else None
        if r is None or j == DC:
            continue
        hot = m[j] >= r + A_ON
        leads = not old.f[j] and (hot or (old.h[j] >= 2 and m[j] >= r + A_TRACK))
        if hot or leads:
            best = m[j] if best is None else max(best, m[j])
    return best


def tracker(t, tv, f, m, r):
    prior = t if tv else r
    slow = max(0, min(65535, prior + ((m - prior + ((1 << K_S) >> 1)) >> K_S)))
    fast = max(0, min(65535, prior + ((m - prior + ((1 << K_F) >> 1)) >> K_F)))
    if not f:
        flag = fast >= r + A_ON
        return (fast if flag else slow), flag, False
    if fast < r + A_OFF:
        return r + TRIM_BIAS, False, True
    return fast, True, False


def equalized(y, g, noise, tv):
    l_g = store_log(g)
    q = l_g - noise
    omega = int(WLOG[max(0, min(511, (q + 8192) >> 6))]) if tv else 0
    lam = 6656 - l_g + omega
    p = (y[0] * g[0] + y[1] * g[1], y[1] * g[0] - y[0] * g[1])
    sigma = max(0, max(abs(p[0]), abs(p[1])).bit_length() - 17)
    half = (1 << (sigma - 1)) if sigma > 0 else 0
    p = [saturate((part + half) >> sigma, 18) for part in p]
    eta = 16 - sigma - lam // 1024
    result = []
    for part in p:
        x = part * int(EXP[lam % 1024])
        x = (x + (1 << (eta - 1))) >> eta if eta > 0 else x << -eta
        result.append(saturate(x, 12))
    return tuple(result)


def reference_floor(t, r):
    # the members here have no tracked power, so only the index's own T lifts the floor
    return r + TRIM_BIAS if r + TRIM_BIAS >= t + OWN_RISE else r - FLOOR


def noise_of(t, m_h, r):
    terms = [t] + ([m_h] if m_h is not None else []) + ([reference_floor(t, r)] if r is not None else [])
    return max(terms) + NOISE_BIAS


def check_word(word, x, scale, flag, pilot_bit):
    assert (word >> 2) & 63 == scale, f"LLR scale {(word >> 2) & 63}, expected {scale}"
    assert (word >> 1) & 1 == flag, "ingress flag"
    assert word & 1 == pilot_bit, "pilot flag"
    assert (signed12((word >> 20) & 0xFFF), signed12((word >> 8) & 0xFFF)) == x, "equalized I and Q"


def expect_word(port, word, trace, flag=0, pilot_bit=0):
    m = measurements(port)
    r = reference(m, port, INDEX)
    if r is None:
        assert trace["r"][INDEX] < 0
    else:
        assert trace["r"][INDEX] == r
    g = int(trace["g_re"][INDEX]), int(trace["g_im"][INDEX])
    t, tv = int(trace["t"][INDEX]), bool(trace["tv"][INDEX])
    y = int(port.y_re[INDEX]), int(port.y_im[INDEX])
    weight_noise = 0
    if tv:
        m_h = hot_floor(port, m, INDEX)
        noise = noise_of(t, m_h, r)
        scale = llr_scale(g, noise)

        # the weight takes the spread no higher than R + A_ON
        if m_h is not None and r is not None:
            m_h = min(m_h, r + A_ON)
        weight_noise = noise_of(t, m_h, r)
    else:
        noise, scale = 0, 0
    check_word(word, equalized(y, g, weight_noise, tv), scale, flag, pilot_bit)
    return r, noise, scale


# floor binds

def test_floor_binds_above_t():
    port = Port()
    t = QUIET_LOG - PLAIN
    port.active(INDEX, t)
    port.quiet_band(INDEX)
    word, trace = port.run()

    assert trace["r"][INDEX] == QUIET_LOG
    r, noise, scale = expect_word(port, word, trace)
    assert noise == QUIET_LOG - FLOOR + NOISE_BIAS
    assert scale == llr_scale(STORE, noise) < llr_scale(STORE, t + NOISE_BIAS)


def test_floor_lifted_where_t_lies_own_rise_below():
    port = Port()
    t = QUIET_LOG - 2048
    port.active(INDEX, t)
    port.quiet_band(INDEX)
    word, trace = port.run()

    r, noise, scale = expect_word(port, word, trace)
    assert r == QUIET_LOG
    assert noise == QUIET_LOG + TRIM_BIAS + NOISE_BIAS
    assert scale == llr_scale(STORE, t + NOISE_BIAS) - 9


def boundary_store(r, residue):
    # q at the floor sits this far above a multiple of 256, so one unit of noise either way can step the scale
    target = (residue - LLR_OFFSET + NOISE_BIAS + r - FLOOR) % 256
    g = next(g for g in range(1024, 4096) if store_log((g, 0)) % 256 == target)
    return g, 0


@pytest.mark.parametrize("residue", [255, 0])
@pytest.mark.parametrize("offset", [1, 0, -1, TRIM_BIAS + FLOOR - OWN_RISE + 1])
def test_floor_boundary(residue, offset):
    store = boundary_store(QUIET_LOG, residue)
    t = QUIET_LOG - FLOOR + offset
    port = Port()
    port.active(INDEX, t, g=store)
    port.quiet_band(INDEX)
    word, trace = port.run()

    floored = llr_scale(store, QUIET_LOG - FLOOR + NOISE_BIAS)
    if residue == 255:
        assert llr_scale(store, QUIET_LOG - FLOOR - 1 + NOISE_BIAS) == floored + 1
    else:
        assert llr_scale(store, QUIET_LOG - FLOOR + 1 + NOISE_BIAS) == floored - 1
    r, noise, scale = expect_word(port, word, trace)
    assert r == QUIET_LOG
    assert scale == (floored if offset <= 0 else llr_scale(store, t + NOISE_BIAS))


# no reference

CANDIDATES = {
    "one": ((5,), (), False),
    "two": ((5, -5), (), True),
    "two, one flagged": ((5, -5), (-5,), True),
    "one within reach": ((5, -65), (), False),
}


@pytest.mark.parametrize("lifted", [False, True])
@pytest.mark.parametrize("case", CANDIDATES)
def test_reference_needs_two_candidates(case, lifted):
    offsets, flagged, has_reference = CANDIDATES[case]
    t = QUIET_LOG - 2048 if lifted else LOUD_LOG - PLAIN
    port = Port()
    port.active(INDEX, t)
    port.unused([INDEX + offset for offset in offsets], LOUD)
    for offset in flagged:
        port.state.f[INDEX + offset] = True
    word, trace = port.run()

    r, noise, scale = expect_word(port, word, trace)
    assert (r is not None) == has_reference
    if has_reference:
        assert noise == (LOUD_LOG + TRIM_BIAS if lifted else LOUD_LOG - FLOOR) + NOISE_BIAS
    else:
        assert trace["r"][INDEX] < 0
        assert noise == t + NOISE_BIAS


# hot spread

@pytest.mark.parametrize("distance, spread", [(2, True), (3, True), (4, False)])
def test_hot_floor_above_reference_floor(distance, spread):
    t = QUIET_LOG - PLAIN
    port = Port()
    port.active(INDEX, t)
    port.quiet_band(INDEX)
    port.unused([INDEX + distance], HOT)
    word, trace = port.run()

    m = measurements(port)
    assert m[INDEX + distance] >= reference(m, port, INDEX + distance) + A_ON
    r, noise, scale = expect_word(port, word, trace, flag=int(spread))
    if spread:
        assert noise == lg(HOT * HOT) + NOISE_BIAS
        y = int(port.y_re[INDEX]), int(port.y_im[INDEX])
        g = int(trace["g_re"][INDEX]), int(trace["g_im"][INDEX])
        capped = equalized(y, g, r + A_ON + NOISE_BIAS, True)
        assert capped != equalized(y, g, noise, True)
        assert (signed12((word >> 20) & 0xFFF), signed12((word >> 8) & 0xFFF)) == capped
    else:
        assert noise == r - FLOOR + NOISE_BIAS


# no tracked power

@pytest.mark.parametrize("amplitude", [0, QUIET, LOUD])
def test_tv_clear_gives_zero_scale(amplitude):
    port = Port()
    port.active(INDEX, 0, tv=False)
    port.quiet_band(INDEX, amplitude)
    word, trace = port.run()

    assert not trace["tv"][INDEX]
    expect_word(port, word, trace)
    assert (word >> 2) & 63 == 0

    # no floor at all, even where R + TRIM_BIAS lies OWN_RISE over T
    if amplitude:
        assert trace["r"][INDEX] + TRIM_BIAS >= trace["t"][INDEX] + OWN_RISE


# reference below FLOOR

@pytest.mark.parametrize("t", [0, 200])
def test_low_reference_gives_no_negative_noise(t):
    port = Port()
    store = (200, 0)
    port.active(INDEX, t, g=store)
    port.unused(range(INDEX - 16, INDEX), (1, 1))
    port.unused(range(INDEX + 1, INDEX + 17), 0)
    word, trace = port.run()

    r, noise, scale = expect_word(port, word, trace)
    assert 0 <= r < FLOOR
    assert noise == t + NOISE_BIAS
    assert 0 < scale < 63


# tracker update of a measured pilot

PILOT_CASES = {
    # neighbourhood 20 dB above T, the residual with it
    "burst": dict(t=QUIET_LOG - 6803, amplitude=QUIET, error=(QUIET, 0), f=False),
    "quiet": dict(t=QUIET_LOG, amplitude=QUIET, error=(QUIET, 0), f=False),
    "onset": dict(t=QUIET_LOG, amplitude=QUIET, error=(1024, 0), f=False),
    "held": dict(t=QUIET_LOG + 5000, amplitude=QUIET, error=(1024, 0), f=True),
    "release": dict(t=QUIET_LOG + 5000, amplitude=QUIET, error=(QUIET, 0), f=True),
    # first measurement, from T_p = R, leaves T far below a loud neighbourhood
    "first": dict(t=0, amplitude=LOUD, error=(0, 0), f=False, tv=False),
    # T comes within OWN_RISE of R + TRIM_BIAS only by this symbol's update
    "rise within": dict(t=QUIET_LOG + TRIM_BIAS - OWN_RISE - 40, amplitude=QUIET, error=(48, 0), f=False),
}


def pilot_port(t, amplitude, error, f, tv=True):
    port = Port()
    port.active(INDEX, t, tv=tv, f=f, pilot=True, y=pilot_y(STORE, error, INDEX))
    port.quiet_band(INDEX, amplitude)
    return port


@pytest.mark.parametrize("case", PILOT_CASES)
def test_pilot_tracker_state(case):
    setup = PILOT_CASES[case]
    port = pilot_port(**setup)
    word, trace = port.run()

    m = measurements(port)
    r = reference(m, port, INDEX)
    assert trace["m"][INDEX] == m[INDEX]
    assert trace["r"][INDEX] == r
    t, flag, release = tracker(setup["t"], setup.get("tv", True), setup["f"], m[INDEX], r)
    assert (trace["t"][INDEX], bool(trace["tv"][INDEX]), bool(trace["f"][INDEX])) == (t, True, flag)
    hot = m[INDEX] >= r + A_ON
    assert trace["h"][INDEX] == (1 if hot and not setup["f"] else 0)
    assert bool(trace["flag"][INDEX]) == (flag or hot)

    # store smoothed only while the flag stays clear
    y, s = pilot_y(STORE, setup["error"], INDEX), pilot(INDEX)
    z = (saturate(2 * (y[0] * s[0] + y[1] * s[1]), 18), saturate(2 * (y[1] * s[0] - y[0] * s[1]), 18))
    g = STORE
    if not flag and not release:
        g = tuple(saturate(old + ((new - old + 2) >> 2), 18) for old, new in zip(STORE, z))
    assert (trace["g_re"][INDEX], trace["g_im"][INDEX]) == g
    assert (word >> 1) & 1 == int(flag or hot)
    assert word & 1 == 1


def check_pilot_word(case, params=lane.LaneParams()):
    setup = PILOT_CASES[case]
    port = pilot_port(**setup)
    word, trace = port.run(params)

    m = measurements(port)
    r = reference(m, port, INDEX)
    t, flag, release = tracker(setup["t"], setup.get("tv", True), setup["f"], m[INDEX], r)
    hot = m[INDEX] >= r + A_ON
    _, noise, _ = expect_word(port, word, trace, flag=int(flag or hot), pilot_bit=1)

    # the floor is lifted by T after the update
    if case in ("burst", "first"):
        assert r + TRIM_BIAS >= t + OWN_RISE and noise == r + TRIM_BIAS + NOISE_BIAS
    if case == "rise within":
        assert setup["t"] + OWN_RISE <= r + TRIM_BIAS < t + OWN_RISE
        assert noise == r - FLOOR + NOISE_BIAS


@pytest.mark.parametrize("case", PILOT_CASES)
def test_pilot_word(case):
    check_pilot_word(case)


@pytest.mark.parametrize("case", ["burst", "first"])
def test_lane_without_the_own_rise_fails(case):
    with pytest.raises(AssertionError, match="LLR scale"):
        check_pilot_word(case, lane.LaneParams(own_rise=0))


# the word check itself

def test_check_word_rejects_unfloored_scale():
    port = Port()
    t = QUIET_LOG - 2048
    port.active(INDEX, t)
    port.quiet_band(INDEX)
    noise = t + NOISE_BIAS
    x = equalized(DATA, STORE, noise, True)
    bad = ((x[0] & 0xFFF) << 20) | ((x[1] & 0xFFF) << 8) | (llr_scale(STORE, noise) << 2)
    _, trace = port.run()
    with pytest.raises(AssertionError, match="LLR scale"):
        expect_word(port, bad, trace)
