import numpy as np
import pytest

from kinvara import lane
from kinvara.tables import PILOT_IM, PILOT_RE

SIZE = 2048
UNUSED, ACTIVE = 1, 2
SYMBOL = 6
EDGE = 600
QUIET = (64, 0)
QUIET_LOG = 12288
RISEN = (256, 256)
RISEN_LOG = 17408
STORE = (1800, -1100)


def edge_port():
    """Unused tones at the noise below EDGE and pilots above it whose residuals all rose
    by the same store error, as after a common channel change."""
    state = lane.LaneState()
    entries = np.zeros(SIZE, dtype=np.int64)
    y_re = np.zeros(SIZE, dtype=np.int64)
    y_im = np.zeros(SIZE, dtype=np.int64)
    for i in range(EDGE - 16, EDGE):
        entries[i] = UNUSED
        y_re[i], y_im[i] = QUIET
    for i in range(EDGE, EDGE + 65, 4):
        entries[i] = ACTIVE | ((SYMBOL % 4) << 2)
        s = int(PILOT_RE[i]), int(PILOT_IM[i])
        g = STORE
        y_re[i] = ((g[0] * s[0] - g[1] * s[1] + 2) >> 2) + RISEN[0]
        y_im[i] = ((g[0] * s[1] + g[1] * s[0] + 2) >> 2) + RISEN[1]
        state.g_re[i], state.g_im[i] = g
        state.gv[i] = True
        state.t[i] = QUIET_LOG + 300
        state.tv[i] = True
    return state, entries, y_re, y_im


def run(params):
    state, entries, y_re, y_im = edge_port()
    _, trace = lane.process_symbol(state, y_re, y_im, entries, SYMBOL, True, params)
    return trace


def test_common_rise_of_pilots_is_not_trimmed():
    trace = run(lane.LaneParams(split=False))
    assert trace["m"][EDGE] == RISEN_LOG

    # sixteen tones at 384 and sixteen pilots at 544 (Q6.5), each kind kept against its own mean
    assert trace["r"][EDGE] == ((16 * 384 + 16 * 544) // 32) << 5
    assert not trace["f"][EDGE]
    assert not trace["flag"][EDGE - 3:EDGE + 4].any()


def test_risen_pilots_split_the_kinds():
    trace = run(lane.LaneParams())

    # every pilot against the pilots, and the tone below the edge against the tones
    assert trace["r"][EDGE] == RISEN_LOG
    assert trace["r"][EDGE - 1] == QUIET_LOG
    assert not trace["f"][EDGE:].any()


@pytest.mark.parametrize("rise, pilots, apart", [(32, 16, False), (33, 16, True), (40, 7, False), (40, 8, True)])
def test_split_bounds(rise, pilots, apart):
    state = lane.LaneState()
    m = np.full(SIZE, -1, dtype=np.int64)
    unused = np.zeros(SIZE, dtype=bool)
    m[EDGE - 16:EDGE] = QUIET_LOG
    unused[EDGE - 16:EDGE] = True
    above = EDGE + 4 * np.arange(pilots)
    m[above] = QUIET_LOG + (rise << 5)
    r = lane.reference(m, state.f, unused, 64)
    count = 15 + pilots
    mixed = lane.trimmed_mean(15 * (QUIET_LOG >> 5) + pilots * ((QUIET_LOG >> 5) + rise), count) << 5
    assert r[EDGE - 1] == (QUIET_LOG if apart else mixed)


def test_mixed_trim_takes_the_pilots_for_ingress():
    trace = run(lane.LaneParams(trim_by_kind=False))

    # the first mean of both kinds is 464, so the pilots fall above it by more than TRIM
    assert trace["r"][EDGE] == QUIET_LOG
    assert trace["f"][EDGE]


@pytest.mark.parametrize("trim", [0, 64, 2047])
def test_every_kind_keeps_its_smallest_member(trim):
    rng = np.random.default_rng(trim)
    state = lane.LaneState()
    entries = np.where(rng.random(SIZE) < 0.5, UNUSED, 0)
    m = np.where(entries == UNUSED, rng.integers(0, 36864, SIZE), -1)
    unused = entries == UNUSED
    pilots = rng.random(SIZE) < 0.3
    m = np.where(pilots & ~unused, rng.integers(0, 36864, SIZE), m)
    lane.reference(m, state.f, unused, trim)


def test_empty_kind_is_caught():
    state = lane.LaneState()
    m = np.full(SIZE, -1, dtype=np.int64)
    m[100:140] = 20000
    with pytest.raises(AssertionError):
        lane.reference(m, state.f, np.zeros(SIZE, dtype=bool), -1)


def split_case(tones, rises):
    state = lane.LaneState()
    m = np.full(SIZE, -1, dtype=np.int64)
    unused = np.zeros(SIZE, dtype=bool)
    m[EDGE - 1 - tones:EDGE] = QUIET_LOG
    unused[EDGE - 1 - tones:EDGE] = True
    above = EDGE + 4 * np.arange(len(rises))
    m[above] = QUIET_LOG + (np.array(rises) << 5)
    return lane.reference(m, state.f, unused, 64)[EDGE - 1]


@pytest.mark.parametrize("tones, apart", [(1, False), (7, False), (8, True), (15, True)])
def test_split_needs_eight_tones(tones, apart):
    # the centre's own measurement is no member, so the tone below the edge counts the others
    r = split_case(tones, [40] * 16)
    mixed = lane.trimmed_mean(tones * (QUIET_LOG >> 5) + 16 * ((QUIET_LOG >> 5) + 40), tones + 16) << 5
    assert r == (QUIET_LOG if apart else mixed)


@pytest.mark.parametrize("lowest, apart", [(0, False), (32, False), (33, True)])
def test_split_needs_every_pilot_above_the_tones(lowest, apart):
    # fifteen pilots risen by 160, one at lowest, as when ingress raises most of them
    r = split_case(15, [160] * 7 + [lowest] + [160] * 8)
    assert (r == QUIET_LOG) == apart
