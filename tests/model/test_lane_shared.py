import numpy as np
import pytest

from kinvara import lane
from kinvara.tables import PILOT_IM, PILOT_RE

SIZE = 2048
UNUSED, ACTIVE = 1, 2
SYMBOL = 8
ISLAND = 600
PILOTS = (600, 604, 608)
QUIET = (64, 0)
STORE = (1800, -1100)
TURN = np.exp(1j * np.pi / 4)


def island_port(ingress=(0, 0), turn=TURN, tones=True):
    """An island of twelve active subcarriers between runs of unused tones, whose three
    pilots of this symbol see the channel turned against their stores."""
    state = lane.LaneState()
    entries = np.zeros(SIZE, dtype=np.int64)
    y_re = np.zeros(SIZE, dtype=np.int64)
    y_im = np.zeros(SIZE, dtype=np.int64)
    if tones:
        for i in list(range(ISLAND - 40, ISLAND)) + list(range(ISLAND + 12, ISLAND + 52)):
            entries[i] = UNUSED
            y_re[i], y_im[i] = QUIET
    for i in range(ISLAND, ISLAND + 12):
        entries[i] = ACTIVE | ((i % 4) << 2)
        g = complex(STORE[0] + 5 * (i - ISLAND), STORE[1] - 3 * (i - ISLAND))
        state.g_re[i], state.g_im[i] = int(g.real), int(g.imag)
        state.gv[i] = True
        state.t[i] = 12288
        state.tv[i] = True
        if i in PILOTS:
            s = complex(int(PILOT_RE[i]), int(PILOT_IM[i]))
            y = g * turn * s / 4
            y_re[i] = round(y.real) + (ingress[0] if i == PILOTS[1] else 0)
            y_im[i] = round(y.imag) + (ingress[1] if i == PILOTS[1] else 0)
    return state, entries, y_re, y_im


def run(params=lane.LaneParams(), **options):
    state, entries, y_re, y_im = island_port(**options)
    _, trace = lane.process_symbol(state, y_re, y_im, entries, SYMBOL, True, params)
    return trace


def test_turned_island_is_flagged_without_the_rule():
    trace = run(lane.LaneParams(shared=False))
    assert trace["m"][PILOTS[1]] >= trace["r"][PILOTS[1]] + lane.LaneParams().a_on
    assert trace["f"][PILOTS[1]]


def test_rise_shared_by_the_pair_is_not_flagged():
    trace = run()
    centre = PILOTS[1]

    # the stores' error cancels against the pair, and the reference still mixes the kinds
    assert trace["m"][centre] >= trace["r"][centre] + lane.LaneParams().a_on
    assert trace["pair"][centre] < trace["r"][centre]
    assert trace["shared"][list(PILOTS)].all()
    assert not trace["f"][ISLAND:ISLAND + 12].any()
    assert not trace["flag"][ISLAND - 3:ISLAND + 15].any()


def test_ingress_on_one_pilot_is_still_flagged():
    trace = run(ingress=(700, -500))
    assert not trace["shared"][PILOTS[1]]
    assert trace["f"][PILOTS[1]]


def test_pilots_without_tones_need_no_rule():
    # with no unused tone in reach the reference rises with the pilots themselves
    trace = run(tones=False)
    assert not trace["shared"].any()


def test_pair_residual_turns_each_pilot():
    measured = np.zeros(SIZE, dtype=bool)
    e_re = np.zeros(SIZE, dtype=np.int64)
    e_im = np.zeros(SIZE, dtype=np.int64)
    index = np.array([96, 100, 104, 200, 204])
    measured[index] = True
    s = PILOT_RE + 1j * PILOT_IM
    error = complex(300, -120)
    for i in index:
        # a store error common to all, as the residual of each pilot carries it
        value = error * s[i] / 2
        e_re[i], e_im[i] = int(value.real), int(value.imag)
    m_pair, excess = lane.pair_residual(e_re, e_im, measured)
    assert (m_pair[index] == 0).all()
    assert list(excess[index]) == [1024, 599, 1024, 1024, 1024]
    assert (m_pair[~measured] == -1).all()


@pytest.mark.parametrize("count, excess", [(1, 1024), (2, 599)])
def test_pair_excess_is_the_noise_of_the_pair(count, excess):
    # the pair adds one residual's noise, or half of it from two pilots
    assert excess == round(1024 * np.log2(1 + 1 / count))


@pytest.mark.parametrize("pilots, mixed", [(0, False), (1, True), (7, True), (8, False)])
def test_pair_test_only_where_the_split_lacks_pilots(pilots, mixed):
    state = lane.LaneState()
    m = np.full(SIZE, -1, dtype=np.int64)
    unused = np.zeros(SIZE, dtype=bool)
    m[ISLAND - 16:ISLAND] = 12288
    unused[ISLAND - 16:ISLAND] = True
    m[ISLAND + 4 * np.arange(pilots)] = 12288
    found = np.zeros(SIZE, dtype=bool)
    lane.reference(m, state.f, unused, 64, mixed=found)
    assert found[ISLAND - 1] == mixed
