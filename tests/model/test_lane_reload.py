import numpy as np
import pytest

from kinvara import lane
from kinvara.tables import PILOT_IM, PILOT_RE

from spec_arithmetic import lg, mean, saturate

SIZE = 2048
UNUSED, ACTIVE = 1, 2
SYMBOL = 4
INDEX = 1000
NEIGHBOURS = (998, 1002)
A_OFF = 3800
A_TRACK = 1800
TRIM_BIAS = 288
NOISE_BIAS = 853
LLR_OFFSET = 2048

# tones at 381 (Q6.5), so that R + TRIM_BIAS + A_TRACK and one below it are both lg values
TONE = (62, 0)
TONE_LOG = lg(TONE[0] ** 2 + TONE[1] ** 2)
R = mean([TONE_LOG >> 5] * 32) << 5
LEFT = (1800, -1100)
RIGHT = (1811, -1093)
HELD = 20000


def pilot():
    return int(PILOT_RE[INDEX]), int(PILOT_IM[INDEX])


def expected_y(g):
    s = pilot()
    return (g[0] * s[0] - g[1] * s[1] + 2) >> 2, (g[0] * s[1] + g[1] * s[0] + 2) >> 2


def interpolated():
    return tuple((a + b + 1) >> 1 for a, b in zip(LEFT, RIGHT))


# the pilot's own store lies far off its neighbours'
OWN = tuple(a + b for a, b in zip(interpolated(), (2000, 1000)))


def level_vector(target):
    # a residual whose log power is exactly target
    return next((x, y) for x in range(1, 600) for y in range(x + 1) if lg(x * x + y * y) == target)


def flagged_pilot(own, residual, against):
    """A flagged pilot between two clear stores two indices away, whose bin lies residual
    off the channel that against (own or interpolated) holds, among unused tones."""
    state = lane.LaneState()
    entries = np.zeros(SIZE, dtype=np.int64)
    y_re = np.zeros(SIZE, dtype=np.int64)
    y_im = np.zeros(SIZE, dtype=np.int64)
    for i in list(range(INDEX - 18, INDEX - 2)) + list(range(INDEX + 3, INDEX + 19)):
        entries[i] = UNUSED
        y_re[i], y_im[i] = TONE
    for i, g in zip(NEIGHBOURS, (LEFT, RIGHT)):
        entries[i] = ACTIVE | (((SYMBOL + 1) % 4) << 2)
        state.g_re[i], state.g_im[i] = g
        state.gv[i] = True
        state.t[i] = 12288
        state.tv[i] = True
    entries[INDEX] = ACTIVE | ((SYMBOL % 4) << 2)
    state.g_re[INDEX], state.g_im[INDEX] = own
    state.gv[INDEX] = True
    state.t[INDEX] = HELD
    state.tv[INDEX] = True
    state.f[INDEX] = True
    base = expected_y(own if against == "own" else interpolated())
    y_re[INDEX], y_im[INDEX] = base[0] + residual[0], base[1] + residual[1]
    return state, entries, y_re, y_im


# specification side

def residual_log(y, g):
    e = [saturate(a - b, 18) for a, b in zip(y, expected_y(g))]
    return lg(e[0] ** 2 + e[1] ** 2)


def release(own, y, r):
    m_own, m_int = residual_log(y, own), residual_log(y, interpolated())
    use_int = m_int < m_own
    m = m_int if use_int else m_own

    # K_F of 0 takes T_fast to the measurement
    fast = m
    assert fast < r + A_OFF
    t = fast if use_int and fast >= r + TRIM_BIAS + A_TRACK else r + TRIM_BIAS
    return m, t, (interpolated() if use_int else own), use_int


CASES = {
    # residual over R + TRIM_BIAS + A_TRACK, channel that the bin follows, T taken from T_fast
    "interpolated one below": (-1, "interpolated", False),
    "interpolated exactly at": (0, "interpolated", True),
    "interpolated far above": (1000, "interpolated", True),
    "interpolated at the noise": (TONE_LOG - R - TRIM_BIAS - A_TRACK, "interpolated", False),
    "own far above": (1000, "own", False),
}


def check(case, params=lane.LaneParams()):
    over, against, from_fast = CASES[case]
    residual = level_vector(R + TRIM_BIAS + A_TRACK + over)
    state, entries, y_re, y_im = flagged_pilot(OWN, residual, against)
    words, trace = lane.process_symbol(state, y_re, y_im, entries, SYMBOL, True, params)

    y = int(y_re[INDEX]), int(y_im[INDEX])
    m, t, g, use_int = release(OWN, y, R)
    assert m == R + TRIM_BIAS + A_TRACK + over
    assert use_int == (against == "interpolated")
    assert (t == m) == from_fast
    assert trace["r"][INDEX] == R and trace["m"][INDEX] == m
    assert trace["choice"][INDEX] == (lane.INTERPOLATED if use_int else lane.OWN)
    assert not trace["f"][INDEX] and trace["tv"][INDEX]
    assert trace["t"][INDEX] == t, f"T {trace['t'][INDEX]}, expected {t}"
    assert (trace["g_re"][INDEX], trace["g_im"][INDEX]) == g, "store"

    # no floor or spread binds here, so the word takes the new T as its noise
    level = lg(g[0] ** 2 + g[1] ** 2) - 4096
    scale = max(0, min(63, (level - t - NOISE_BIAS + LLR_OFFSET) >> 8))
    assert (int(words[1]) >> 2) & 63 == scale, "LLR scale"


@pytest.mark.parametrize("case", CASES)
def test_release_takes_t(case):
    check(case)


@pytest.mark.parametrize("case, params", [
    ("interpolated exactly at", lane.LaneParams(reload_t=False)),
    ("interpolated far above", lane.LaneParams(reload_t=False)),
    ("interpolated exactly at", lane.LaneParams(a_track=A_TRACK + 1)),
    ("interpolated one below", lane.LaneParams(a_track=A_TRACK - 1)),
])
def test_lane_with_a_wrong_reload_fails(case, params):
    with pytest.raises(AssertionError, match="T "):
        check(case, params)
