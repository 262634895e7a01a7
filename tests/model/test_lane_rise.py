import numpy as np
import pytest

from kinvara import lane

from spec_arithmetic import lg

SIZE = 2048
UNUSED, ACTIVE = 1, 2
SYMBOL = 5
INDEX = 600
QUIET = 64
QUIET_LOG = 12288
STORE = (2000, -1500)
DATA = (310, -170)
FLOOR = 1024
TRIM_BIAS = 288
NOISE_BIAS = 853
LLR_OFFSET = 2048


def scale_of(noise):
    level = lg(STORE[0] ** 2 + STORE[1] ** 2) - 4096
    return max(0, min(63, (level - noise - NOISE_BIAS + LLR_OFFSET) >> 8))


def run(excess, params=lane.LaneParams(), t=QUIET_LOG - 3072):
    """A data index among 32 unused tones at QUIET_LOG whose tracked power lies excess below it."""
    state = lane.LaneState()
    entries = np.zeros(SIZE, dtype=np.int64)
    y_re = np.zeros(SIZE, dtype=np.int64)
    y_im = np.zeros(SIZE, dtype=np.int64)
    for i in list(range(INDEX - 16, INDEX)) + list(range(INDEX + 1, INDEX + 17)):
        entries[i] = UNUSED
        y_re[i] = QUIET
        state.t[i] = QUIET_LOG - excess
        state.tv[i] = True
    entries[INDEX] = ACTIVE | (((SYMBOL + 1) % 4) << 2)
    y_re[INDEX], y_im[INDEX] = DATA
    state.g_re[INDEX], state.g_im[INDEX] = STORE
    state.gv[INDEX] = True
    state.t[INDEX] = t
    state.tv[INDEX] = True
    words, trace = lane.process_symbol(state, y_re, y_im, entries, SYMBOL, True, params)
    assert trace["r"][INDEX] == QUIET_LOG
    return (int(words[0]) >> 2) & 63


@pytest.mark.parametrize("excess", [512, 513, 2048, 6803])
def test_risen_neighbourhood_lifts_the_floor(excess):
    assert run(excess) == scale_of(QUIET_LOG + TRIM_BIAS)


@pytest.mark.parametrize("excess", [-2048, 0, 480])
def test_steady_neighbourhood_keeps_the_floor_below(excess):
    assert run(excess) == scale_of(QUIET_LOG - FLOOR)


def test_rise_is_taken_in_q65_units():
    # T is cut to Q6.5, so 481 below the measurement already counts as 16
    assert run(481) == scale_of(QUIET_LOG + TRIM_BIAS)
    assert run(480) == scale_of(QUIET_LOG - FLOOR)


def test_own_t_above_the_lifted_floor_wins():
    t = QUIET_LOG + 1000
    assert run(2048, t=t) == scale_of(t)


def test_lane_without_the_lift_keeps_the_burst_scale():
    burst = run(6803)
    planted = run(6803, lane.LaneParams(common_rise=1 << 20, trim_bias=0))
    assert planted == scale_of(QUIET_LOG - FLOOR)
    assert planted - burst == 5
