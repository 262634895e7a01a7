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
OWN_RISE = 1536


def scale_of(noise):
    level = lg(STORE[0] ** 2 + STORE[1] ** 2) - 4096
    return max(0, min(63, (level - noise - NOISE_BIAS + LLR_OFFSET) >> 8))


def run(excess, params=lane.LaneParams(), t=QUIET_LOG - 1152, flagged=False):
    """A data index among 32 unused tones at QUIET_LOG whose tracked power lies excess below it.
    The index's own T lies below R - FLOOR but within OWN_RISE of R + TRIM_BIAS."""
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
    state.f[INDEX] = flagged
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
    planted = run(6803, lane.LaneParams(common_rise=1 << 20, trim_bias=0, own_rise=0))
    assert planted == scale_of(QUIET_LOG - FLOOR)
    assert planted - burst == 5


# floor lifted where the neighbourhood lies OWN_RISE over the index's own T

@pytest.mark.parametrize("depth, lifted", [(OWN_RISE - 1, False), (OWN_RISE, True), (OWN_RISE + 1, True)])
def test_own_rise_boundary(depth, lifted):
    t = QUIET_LOG + TRIM_BIAS - depth
    floor = QUIET_LOG + TRIM_BIAS if lifted else QUIET_LOG - FLOOR
    assert run(0, t=t) == scale_of(floor)


def test_own_rise_lifts_a_quiet_index_in_a_fallen_neighbourhood():
    # the members fell below their own T, but the index's own T lies further below still
    t = QUIET_LOG + TRIM_BIAS - OWN_RISE
    assert run(-2048, t=t) == scale_of(QUIET_LOG + TRIM_BIAS)


@pytest.mark.parametrize("own_rise, depth", [(0, OWN_RISE), (OWN_RISE + 1, OWN_RISE),
                                             (OWN_RISE - 1, OWN_RISE - 1)])
def test_lane_with_a_wrong_own_rise_fails(own_rise, depth):
    t = QUIET_LOG + TRIM_BIAS - depth
    expected = scale_of(QUIET_LOG + TRIM_BIAS if depth >= OWN_RISE else QUIET_LOG - FLOOR)
    assert run(0, t=t) == expected
    assert run(0, lane.LaneParams(own_rise=own_rise), t=t) != expected


# ceiling on T where the neighbourhood has fallen below its own T

HIGH = QUIET_LOG + 2000


@pytest.mark.parametrize("excess, noise", [(-1024, HIGH - 1024), (-1025, HIGH - 1024),
                                           (-2048, QUIET_LOG + TRIM_BIAS), (-6803, QUIET_LOG + TRIM_BIAS)])
def test_fallen_neighbourhood_lowers_t(excess, noise):
    assert run(excess, t=HIGH) == scale_of(noise)


def test_own_excess_over_the_fall_is_kept():
    # an index whose T holds its own ingress 1,952 above the members' fall
    t = QUIET_LOG + 4000
    assert run(-2048, t=t) == scale_of(t - 2048)
    assert run(-2048, lane.LaneParams(lowered=False), t=t) == scale_of(QUIET_LOG + TRIM_BIAS)


@pytest.mark.parametrize("excess", [-1023, -993, -512, 0, 2048])
def test_steady_neighbourhood_keeps_t(excess):
    # T is cut to Q6.5, so 1,023 and 993 above the measurement count as 31
    assert run(excess, t=HIGH) == scale_of(max(HIGH, QUIET_LOG + TRIM_BIAS))


def test_t_below_the_ceiling_is_kept():
    assert run(-2048, t=QUIET_LOG + 100) == scale_of(QUIET_LOG + 100)


def test_flagged_index_keeps_t():
    assert run(-2048, t=HIGH, flagged=True) == scale_of(HIGH)


def test_lane_without_the_ceiling_keeps_t():
    capped = run(-2048, t=HIGH)
    planted = run(-2048, lane.LaneParams(common_fall=1 << 20), t=HIGH)
    assert planted == scale_of(HIGH)
    assert capped - planted == 6
