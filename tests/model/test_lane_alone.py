import numpy as np
import pytest

from kinvara import lane
from kinvara.tables import PILOT_IM, PILOT_RE

from spec_arithmetic import lg, mean, saturate

SIZE = 2048
UNUSED, ACTIVE = 1, 2
SYMBOL = 4
A_ON = 4300
TRIM = 64

# the judged pilot, its one pair member, the member's other pair and a pilot at the noise
PILOT = 700
MEMBER = 704
FAR = 708
LOW = 712
PILOTS = (PILOT, MEMBER, FAR, LOW)

QUIET = (64, 0)
STORE = (1800, -1100)
TRACKED = 12288

# tones that only the pilot's reference reaches, so that its R lies above the member's
LOUDER = (75, 0)
LOUDER_TONES = range(PILOT - 16, PILOT - 12)


def pilot(i):
    return int(PILOT_RE[i]), int(PILOT_IM[i])


def island(residuals, flagged=(FAR,)):
    """Unused tones around four pilots of this symbol, each with the given residual against
    its own store. FAR is flagged, so that it counts in neither reference."""
    state = lane.LaneState()
    entries = np.zeros(SIZE, dtype=np.int64)
    y_re = np.zeros(SIZE, dtype=np.int64)
    y_im = np.zeros(SIZE, dtype=np.int64)
    for i in range(PILOT - 40, PILOT + 60):
        if i in PILOTS:
            continue
        entries[i] = UNUSED
        y_re[i], y_im[i] = LOUDER if i in LOUDER_TONES else QUIET
    for i in PILOTS:
        entries[i] = ACTIVE | ((SYMBOL % 4) << 2)
        s, e = pilot(i), residuals[i]
        y_re[i] = ((STORE[0] * s[0] - STORE[1] * s[1] + 2) >> 2) + e[0]
        y_im[i] = ((STORE[0] * s[1] + STORE[1] * s[0] + 2) >> 2) + e[1]
        state.g_re[i], state.g_im[i] = STORE
        state.gv[i] = True
        state.t[i] = TRACKED
        state.tv[i] = True
        state.f[i] = i in flagged
    return state, entries, y_re, y_im


# specification side

def measurements(entries, y_re, y_im, residuals):
    m = {}
    for i in range(SIZE):
        if entries[i] == UNUSED:
            m[i] = lg(int(y_re[i]) ** 2 + int(y_im[i]) ** 2)
    for i in PILOTS:
        m[i] = lg(residuals[i][0] ** 2 + residuals[i][1] ** 2)
    return m


def reference(m, flagged, i):
    below = [j for j in range(i - 1, i - 65, -1) if j in m][:16]
    above = [j for j in range(i + 1, i + 65) if j in m][:16]
    members = [j for j in below + above if j not in flagged]
    kinds = ([j for j in members if j not in PILOTS], [j for j in members if j in PILOTS])

    # too few pilots to split, and the reference is mixed
    assert kinds[0] and 0 < len(kinds[1]) < 8
    kept = []
    for kind in kinds:
        first = mean([m[j] >> 5 for j in kind])
        kept += [m[j] >> 5 for j in kind if m[j] >> 5 <= first + TRIM]
    return mean(kept) << 5


def turned(e, j, i):
    s_j, s_i = pilot(j), pilot(i)
    c = ((s_j[0] * s_i[0] + s_j[1] * s_i[1]) // 2, (s_j[0] * s_i[1] - s_j[1] * s_i[0]) // 2)
    return e[0] * c[0] - e[1] * c[1], e[0] * c[1] + e[1] * c[0]


def pair_measurement(residuals, i):
    pair = [j for j in (i - 4, i + 4) if j in PILOTS]
    parts = [turned(residuals[j], j, i) for j in pair]
    d = tuple((a + b + 1) >> 1 for a, b in zip(*parts)) if len(parts) == 2 else parts[0]
    x = [saturate(a - b, 18) for a, b in zip(residuals[i], d)]
    return lg(x[0] ** 2 + x[1] ** 2), (1024 if len(pair) == 1 else 599)


def level_vector(target):
    # a residual whose log power is exactly target
    return next((x, y) for x in range(200, 600) for y in range(80) if lg(x * x + y * y) == target)


def residuals(member_over, pair_over):
    """Residuals that cancel in the pilot's pair, with the member's own measurement and its
    pair measurement less E_p lying the given amounts over the pilot's R + A_ON."""
    # the member rises far enough over LOW to be trimmed, so only the tones and LOW make R
    rough = {PILOT: (0, 0), MEMBER: (300, 0), FAR: (0, 0), LOW: QUIET}
    _, entries, y_re, y_im = island(rough)
    threshold = reference(measurements(entries, y_re, y_im, rough), {FAR}, PILOT) + A_ON

    # the pilot's residual is the member's turned to it and 5 % larger
    member = level_vector(threshold + member_over)
    turned_member = turned(member, MEMBER, PILOT)
    own = (round(1.05 * turned_member[0]), round(1.05 * turned_member[1]))

    # the far residual sets the member's pair mean D so that member - D lands on the target
    x = level_vector(threshold + pair_over + 599)
    d = (member[0] - x[0], member[1] - x[1])
    from_pilot = turned(own, PILOT, MEMBER)
    far = turned((2 * d[0] - from_pilot[0], 2 * d[1] - from_pilot[1]), MEMBER, FAR)
    return {PILOT: own, MEMBER: member, FAR: far, LOW: QUIET}


CASES = {
    # member offset, pair offset, member flagged before, pilot flagged
    "member rises alone": (300, 300, False, True),
    "member flagged before": (300, 300, True, False),
    "member one below": (-1, 300, False, False),
    "member exactly at": (0, 300, False, True),
    "pair one below": (300, -1, False, False),
    "pair exactly at": (300, 0, False, True),
}


def judge(case, params=lane.LaneParams()):
    member_over, pair_over, member_flagged, flagged_pilot = CASES[case]
    res = residuals(member_over, pair_over)
    flagged = {FAR, MEMBER} if member_flagged else {FAR}
    state, entries, y_re, y_im = island(res, flagged)
    _, trace = lane.process_symbol(state, y_re, y_im, entries, SYMBOL, True, params)

    # every store is the same, so a flagged pilot's interpolated residual equals its own
    m = measurements(entries, y_re, y_im, res)
    r = reference(m, flagged, PILOT)
    m_pair, e_pair = pair_measurement(res, PILOT)
    member_pair, member_excess = pair_measurement(res, MEMBER)
    assert [trace["m"][i] for i in PILOTS] == [m[i] for i in PILOTS]
    assert trace["r"][PILOT] == r
    assert (trace["pair"][PILOT], trace["pair"][MEMBER]) == (m_pair, member_pair)

    # the pilot's rise is shared by the pair unless the member rises alone
    assert m[PILOT] >= r + A_ON and m_pair < r + A_ON + e_pair
    assert (e_pair, member_excess) == (1024, 599)
    assert m[MEMBER] - (r + A_ON) == member_over
    assert member_pair - member_excess - (r + A_ON) == pair_over
    alone = (not member_flagged and m[MEMBER] >= r + A_ON
             and member_pair - member_excess >= r + A_ON)
    assert alone == flagged_pilot
    return trace, alone


def check(case, params=lane.LaneParams()):
    trace, alone = judge(case, params)
    assert bool(trace["shared"][PILOT]) == (not alone), "shared rise"
    assert bool(trace["f"][PILOT]) == alone, "pilot flag"
    assert bool(trace["flag"][PILOT]) == alone, "word flag"
    return trace


@pytest.mark.parametrize("case", CASES)
def test_member_rising_alone_unshares_the_pilot(case):
    check(case)


def test_member_is_judged_against_the_pilots_reference():
    # against the member's own R, which lies below the pilot's, both cases one below would rise alone
    trace = check("member one below")
    assert trace["r"][MEMBER] < trace["r"][PILOT]
    assert trace["m"][MEMBER] >= trace["r"][MEMBER] + A_ON
    trace = check("pair one below")
    assert trace["pair"][MEMBER] - 599 >= trace["r"][MEMBER] + A_ON


@pytest.mark.parametrize("case", [name for name, (*_, alone) in CASES.items() if alone])
def test_lane_without_the_rule_fails(case):
    with pytest.raises(AssertionError, match="shared rise"):
        check(case, lane.LaneParams(pair_alone=False))
