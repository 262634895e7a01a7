from dataclasses import dataclass

import numpy as np

from .tables import EXP, LOG, PILOT_IM, PILOT_RE, RCP, WLOG

SIZE = 2048
NEAREST = 16
REACH = 64
SPAN = 8
SPREAD = 3
DC = SIZE // 2
T_MAX = 65535
STORE_LOG = 4096
LAMBDA_UNIT = 6656
SPLIT_RISE = 32
SPLIT_PILOTS = 8
SPLIT_TONES = 8
PAIR_STEP = 4
PAIR_EXCESS = (1024, 599)

PERIOD = 16
REPORT_ENTRIES = 63

EXCLUDED, UNUSED, ACTIVE = 0, 1, 2
OWN, INTERPOLATED = 0, 1


@dataclass(frozen=True)
class LaneParams:
    a_on: int = 4300
    a_off: int = 3800
    k_s: int = 3
    k_f: int = 0
    trim: int = 64
    noise_bias: int = 853
    llr_offset: int = 2048
    a_track: int = 1800
    track_start: int = 1
    track_hold: int = 3
    report_min: int = 6
    floor: int = 1024
    trim_by_kind: bool = True
    trim_bias: int = 288
    common_rise: int = 512
    common_fall: int = 1024
    split: bool = True
    shared: bool = True
    lowered: bool = True
    own_rise: int = 1536
    reload_t: bool = True
    pair_alone: bool = True
    weight_cap: bool = True


class LaneState:
    def __init__(self):
        self.g_re = np.zeros(SIZE, dtype=np.int64)
        self.g_im = np.zeros(SIZE, dtype=np.int64)
        self.gv = np.zeros(SIZE, dtype=bool)
        self.t = np.zeros(SIZE, dtype=np.int64)
        self.tv = np.zeros(SIZE, dtype=bool)
        self.f = np.zeros(SIZE, dtype=bool)
        self.h = np.zeros(SIZE, dtype=np.int64)
        self.count = np.zeros(SIZE, dtype=np.int64)

    def clear(self):
        self.__init__()

    def copy(self):
        other = LaneState()
        for name in ("g_re", "g_im", "gv", "t", "tv", "f", "h", "count"):
            setattr(other, name, getattr(self, name).copy())
        return other


def sat(v, bits):
    limit = 1 << (bits - 1)
    return np.clip(v, -limit, limit - 1)


def bitlen(v):
    v = np.asarray(v, dtype=np.int64)
    return np.frexp(v.astype(np.float64))[1].astype(np.int64)


def lg(v):
    # exact for v < 2**36 because a float64 holds it without loss
    v = np.asarray(v, dtype=np.int64)
    e = np.maximum(bitlen(v) - 1, 0)
    down = np.maximum(e - 10, 0)
    up = np.maximum(10 - e, 0)
    f = ((v >> down) << up) & 1023
    return np.where(v <= 1, 0, 1024 * e + LOG[f])


def round_shift(v, k):
    k = np.asarray(k, dtype=np.int64)
    half = np.where(k > 0, np.left_shift(1, np.maximum(k - 1, 0)), 0)
    return (v + half) >> k


def interpolated_channel(state):
    usable = state.gv & ~state.f
    position = np.where(usable, np.arange(SIZE), -1)
    left = np.concatenate(([-1], np.maximum.accumulate(position)[:-1]))
    position = np.where(usable, np.arange(SIZE), SIZE)
    right = np.concatenate((np.minimum.accumulate(position[::-1])[::-1][1:], [SIZE]))

    index = np.arange(SIZE)
    has_left = (left >= 0) & (index - left <= SPAN)
    has_right = (right < SIZE) & (right - index <= SPAN)
    left = np.clip(left, 0, SIZE - 1)
    right = np.clip(right, 0, SIZE - 1)

    g_re = np.zeros(SIZE, dtype=np.int64)
    g_im = np.zeros(SIZE, dtype=np.int64)
    both = has_left & has_right
    g_re[both] = (state.g_re[left[both]] + state.g_re[right[both]] + 1) >> 1
    g_im[both] = (state.g_im[left[both]] + state.g_im[right[both]] + 1) >> 1
    only = has_left & ~has_right
    g_re[only] = state.g_re[left[only]]
    g_im[only] = state.g_im[left[only]]
    only = has_right & ~has_left
    g_re[only] = state.g_re[right[only]]
    g_im[only] = state.g_im[right[only]]
    return g_re, g_im, has_left | has_right


def trimmed_mean(total, count):
    return (total * RCP[count] + (1 << 14)) >> 15


def nearest_measured(has_m):
    position = np.nonzero(has_m)[0]
    index = np.arange(SIZE)
    if not len(position):
        return np.zeros((SIZE, 2 * NEAREST), dtype=np.int64), np.zeros((SIZE, 2 * NEAREST), dtype=bool)
    below = np.searchsorted(position, index, side="left")
    above = np.searchsorted(position, index, side="right")
    pick = np.concatenate((below[:, None] - np.arange(NEAREST, 0, -1)[None, :],
                           above[:, None] + np.arange(NEAREST)[None, :]), axis=1)
    inside = (pick >= 0) & (pick < len(position))
    chosen = position[np.clip(pick, 0, len(position) - 1)]
    inside &= np.abs(chosen - index[:, None]) <= REACH
    return chosen, inside


def reference(m, previous_flag, unused, trim, by_kind=True, split=True, mixed=None):
    chosen, present = nearest_measured(m >= 0)
    clear = present & ~previous_flag[chosen]
    mu = np.where(present, m[chosen] >> 5, 0)

    # flag condition dropped when fewer than two clear members
    member = np.where((clear.sum(axis=1) >= 2)[:, None], clear, present)
    exists = member.sum(axis=1) >= 2

    # pilots and unused tones each trimmed against their own first mean
    tone = unused[chosen]
    kinds = (member & tone, member & ~tone) if by_kind else (member,)
    limit = np.zeros(member.shape, dtype=np.int64)
    first = []
    for kind in kinds:
        count = kind.sum(axis=1)
        m1 = trimmed_mean((mu * kind).sum(axis=1), np.maximum(count, 1))
        limit = np.where(kind, (m1 + trim)[:, None], limit)
        first.append((m1, count))

    # pilots risen above the tones as a whole are a store error, so each index keeps its own kind
    # when enough tones count, while one pilot member left at the tones' level shows a rise of
    # part of the pilots only, as under wideband ingress, and keeps the kinds together
    if by_kind and split:
        (m1_tone, c_tone), (_, c_pilot) = first
        level = m1_tone + SPLIT_RISE
        low = (member & ~tone & (mu <= level[:, None])).any(axis=1)
        apart = (c_tone >= SPLIT_TONES) & (c_pilot >= SPLIT_PILOTS) & ~low
        own_kind = np.where(unused[:, None], tone, ~tone)
        member = member & (~apart[:, None] | own_kind)

    # the smallest member of each kind lies at or below its mean, so none is empty
    kept = member & (mu <= limit)
    c2 = kept.sum(axis=1)
    assert (c2[exists] > 0).all()
    m2 = trimmed_mean((mu * kept).sum(axis=1), np.maximum(c2, 1))
    # tones with too few pilots to split
    if mixed is not None:
        pilots = (member & ~tone).sum(axis=1)
        mixed[:] = exists & (member & tone).any(axis=1) & (pilots > 0) & (pilots < SPLIT_PILOTS)
    return np.where(exists, m2 << 5, -1)


def excess_over_t(m, previous_flag, t, tv):
    """Sum of the members' measurements over their own tracked power (Q6.5), and the
    member count, for the members of step 1 of the reference."""
    chosen, present = nearest_measured(m >= 0)
    clear = present & ~previous_flag[chosen]
    member = np.where((clear.sum(axis=1) >= 2)[:, None], clear, present)
    mu = m[chosen] >> 5
    excess = np.where(tv[chosen], mu - (t[chosen] >> 5), 0)
    return (excess * member).sum(axis=1), member.sum(axis=1)


def risen(m, previous_flag, t, tv, rise):
    """Where the members of the reference measure at least rise above their own tracked
    power on average, as in a burst or a fast noise rise."""
    total, count = excess_over_t(m, previous_flag, t, tv)
    return total >= (rise >> 5) * count


def pair_residual(e_re, e_im, measured):
    """Log power of each measured pilot's residual less the mean residual of its pair, the
    measured pilots PAIR_STEP below and above, each turned to the pilot; -1 without a pair.
    Also the noise that the pair adds, in log units."""
    d_re = np.zeros(SIZE, dtype=np.int64)
    d_im = np.zeros(SIZE, dtype=np.int64)
    count = np.zeros(SIZE, dtype=np.int64)
    index = np.arange(SIZE)
    for offset in (-PAIR_STEP, PAIR_STEP):
        other = index + offset
        inside = (other >= 0) & (other < SIZE)
        other = np.clip(other, 0, SIZE - 1)
        found = measured & inside & measured[other]

        # conj(s(j))·s(i)/2 is one of 1, -1, j and -j
        c_re = (PILOT_RE[other] * PILOT_RE + PILOT_IM[other] * PILOT_IM) >> 1
        c_im = (PILOT_RE[other] * PILOT_IM - PILOT_IM[other] * PILOT_RE) >> 1
        d_re += np.where(found, e_re[other] * c_re - e_im[other] * c_im, 0)
        d_im += np.where(found, e_re[other] * c_im + e_im[other] * c_re, 0)
        count += found
    d_re = np.where(count == 2, (d_re + 1) >> 1, d_re)
    d_im = np.where(count == 2, (d_im + 1) >> 1, d_im)
    x_re = sat(e_re - d_re, 18)
    x_im = sat(e_im - d_im, 18)
    m_pair = np.where(measured & (count > 0), lg(x_re * x_re + x_im * x_im), -1)
    return m_pair, np.where(count == 1, PAIR_EXCESS[0], PAIR_EXCESS[1])


def member_alone(m, m_pair, pair_excess, measured, previous_flag, threshold):
    """Measured pilots with a pair member at PAIR_STEP whose previous flag is clear, whose own
    measurement reaches threshold and whose pair measurement less its E_p does too."""
    index = np.arange(SIZE)
    alone = np.zeros(SIZE, dtype=bool)
    for offset in (-PAIR_STEP, PAIR_STEP):
        other = index + offset
        inside = (other >= 0) & (other < SIZE)
        other = np.clip(other, 0, SIZE - 1)
        member = measured & inside & measured[other] & ~previous_flag[other]
        rising = (m[other] >= threshold) & (m_pair[other] - pair_excess[other] >= threshold)
        alone |= member & rising
    return alone


def spread_and_track(update, m, r, old_f, old_h, params, shared=None):
    """Noise floor from the hot and leading measurements within SPREAD, -1 where none,
    and the new track counts."""
    # a digitizer offset lands in bin 0 alone, so the DC index spreads nothing and leads no track
    update = update & (np.arange(SIZE) != DC)
    hot = update & (m >= r + params.a_on)
    if shared is not None:
        hot &= ~shared
    tracked = old_h > 0

    # only a track that a second hot measurement renewed takes leads below A_ON
    renewed = old_h > params.track_start
    lead = update & ~old_f & (hot | (renewed & (m >= r + params.a_track)))
    count = np.where(hot, np.where(tracked, params.track_hold, params.track_start), old_h)
    count = np.where(lead, count, -1)
    source = np.where(hot | lead, m, -1)

    nearby = source.copy()
    carried = count.copy()
    for offset in range(1, SPREAD + 1):
        nearby[offset:] = np.maximum(nearby[offset:], source[:-offset])
        nearby[:-offset] = np.maximum(nearby[:-offset], source[offset:])
        carried[offset:] = np.maximum(carried[offset:], count[:-offset])
        carried[:-offset] = np.maximum(carried[:-offset], count[offset:])
    return nearby, np.maximum(carried, np.maximum(old_h - 1, 0))


def equalize(y_re, y_im, g_re, g_im, t, tv, params, t_weight=None):
    l_g = lg(g_re * g_re + g_im * g_im) - STORE_LOG
    q = l_g - (t + params.noise_bias)
    q_weight = q if t_weight is None else l_g - (t_weight + params.noise_bias)
    omega = np.where(tv, WLOG[np.clip((q_weight + 8192) >> 6, 0, 511)], 0)
    scale = np.where(tv, np.clip((q + params.llr_offset) >> 8, 0, 63), 0)
    lam = LAMBDA_UNIT - l_g + omega

    p_re = y_re * g_re + y_im * g_im
    p_im = y_im * g_re - y_re * g_im
    sigma = np.maximum(0, bitlen(np.maximum(np.abs(p_re), np.abs(p_im))) - 17)
    p_re = sat(round_shift(p_re, sigma), 18)
    p_im = sat(round_shift(p_im, sigma), 18)

    mantissa = EXP[lam % 1024]
    eta = 16 - sigma - (lam // 1024)
    right = np.maximum(eta, 0)
    left = np.maximum(-eta, 0)
    x_re = sat(round_shift(p_re * mantissa, right) << left, 12)
    x_im = sat(round_shift(p_im * mantissa, right) << left, 12)
    return x_re, x_im, scale


def pack(x_re, x_im, scale, flag, pilot):
    return (((x_re & 0xFFF) << 20) | ((x_im & 0xFFF) << 8) | (scale << 2)
            | (flag.astype(np.int64) << 1) | pilot.astype(np.int64))


def empty_trace():
    minus = np.full(SIZE, -1, dtype=np.int64)
    return {"m": minus.copy(), "r": minus.copy(), "choice": minus.copy()}


def process_symbol(state, re, im, map_entries, symbol_index, valid, params=LaneParams()):
    y_re = np.asarray(re, dtype=np.int64)
    y_im = np.asarray(im, dtype=np.int64)
    entry = np.asarray(map_entries, dtype=np.int64)
    kind = entry & 3
    unused = kind == UNUSED
    active = kind >= ACTIVE
    pilot = active & (((entry >> 2) & 3) == symbol_index % 4)

    # invalid symbol clears the port
    if not valid:
        state.clear()
        trace = empty_trace()
        trace.update(state_trace(state))
        trace["pilot"] = pilot
        trace["flag"] = state.f.copy()
        return np.zeros(int(active.sum()), dtype=np.int64), trace

    old = state.copy()
    s_re, s_im = PILOT_RE, PILOT_IM

    # measurement
    m = np.full(SIZE, -1, dtype=np.int64)
    m[unused] = lg(y_re * y_re + y_im * y_im)[unused]

    # pilot residuals
    measured = pilot & old.gv
    e_re = sat(y_re - ((old.g_re * s_re - old.g_im * s_im + 2) >> 2), 18)
    e_im = sat(y_im - ((old.g_re * s_im + old.g_im * s_re + 2) >> 2), 18)
    m_own = lg(e_re * e_re + e_im * e_im)
    m_pair, pair_excess = pair_residual(e_re, e_im, measured)

    gi_re, gi_im, has_int = interpolated_channel(old)
    e_re = sat(y_re - ((gi_re * s_re - gi_im * s_im + 2) >> 2), 18)
    e_im = sat(y_im - ((gi_re * s_im + gi_im * s_re + 2) >> 2), 18)
    m_int = lg(e_re * e_re + e_im * e_im)

    use_int = measured & old.f & has_int & (m_int < m_own)
    m[measured] = np.where(use_int, m_int, m_own)[measured]
    choice = np.where(measured, np.where(use_int, INTERPOLATED, OWN), -1)

    # reference and tracker
    mixed = np.zeros(SIZE, dtype=bool)
    r = reference(m, old.f, unused, params.trim, params.trim_by_kind, params.split, mixed=mixed)
    update = (m >= 0) & (r >= 0)
    t_prior = np.where(old.tv, old.t, r)
    t_slow = np.clip(t_prior + ((m - t_prior + ((1 << params.k_s) >> 1)) >> params.k_s), 0, T_MAX)
    t_fast = np.clip(t_prior + ((m - t_prior + ((1 << params.k_f) >> 1)) >> params.k_f), 0, T_MAX)
    # a rise that the pair shares is the stores' error after a common change, where the
    # reference holds too few pilots to split and so does not rise with them
    shared = measured & ~old.f & mixed & (m_pair >= 0) & (m_pair < r + params.a_on + pair_excess)
    shared &= bool(params.shared)
    if params.pair_alone:
        # a pair member whose own rise its pair does not share holds ingress, so the pilot's
        # rise is not taken as shared; judged against the pilot's R
        shared &= ~member_alone(m, m_pair, pair_excess, measured, old.f, r + params.a_on)
    onset = ~old.f & ~shared & (t_fast >= r + params.a_on)
    release = old.f & (t_fast < r + params.a_off)
    flag = np.where(update, (old.f & ~release) | onset, old.f)
    release &= update
    # a reload takes the neighbours' store, whose error the release measurement holds
    # where it lies A_TRACK or more above the level that T tracks
    t_release = r + params.trim_bias
    if params.reload_t:
        t_release = np.where(use_int & (t_fast >= t_release + params.a_track), t_fast, t_release)
    t_new = np.where(release, t_release, np.where(flag, t_fast, t_slow))
    state.t = np.where(update, t_new, old.t)
    state.tv = old.tv | update
    state.f = flag

    # hot measurements, the tracks they start or carry on, and their spread
    nearby, state.h = spread_and_track(update, m, r, old.f, old.h, params, shared)
    shown = flag | (nearby >= 0)

    # report count, restarted by the first symbol of a period
    state.count = np.where(symbol_index % PERIOD == 0, 0, old.count) + shown

    # channel store
    z_re = sat(2 * (y_re * s_re + y_im * s_im), 18)
    z_im = sat(2 * (y_im * s_re - y_re * s_im), 18)
    load = pilot & ~old.gv
    smooth = pilot & old.gv & ~flag & ~release
    reload = pilot & release & use_int
    state.g_re = np.where(load, z_re, old.g_re)
    state.g_im = np.where(load, z_im, old.g_im)
    state.g_re = np.where(smooth, sat(old.g_re + ((z_re - old.g_re + 2) >> 2), 18), state.g_re)
    state.g_im = np.where(smooth, sat(old.g_im + ((z_im - old.g_im + 2) >> 2), 18), state.g_im)
    state.g_re = np.where(reload, gi_re, state.g_re)
    state.g_im = np.where(reload, gi_im, state.g_im)
    state.gv = old.gv | load

    # equalizer and word
    # reference floor, taken at zero as in the RTL, and lifted to the neighbourhood's noise
    # where the neighbourhood has risen over its own tracked power
    lifted = risen(m, old.f, old.t, old.tv, params.common_rise)
    # and where the neighbourhood lies OWN_RISE over the index's own T, as in a burst on
    # another pilot phase than the index's own
    if params.own_rise:
        lifted |= state.tv & (r >= 0) & (r + params.trim_bias >= state.t + params.own_rise)
    floor = np.where(r >= 0, np.where(lifted, r + params.trim_bias, np.maximum(r - params.floor, 0)), 0)
    # where the neighbourhood has fallen below its own T, T lowered by the members' mean fall
    # but not below the neighbourhood's noise, so an index keeps its own excess over the fall
    total, count = excess_over_t(m, old.f, old.t, old.tv)
    dropped = (r >= 0) & ~state.f & (total <= -(params.common_fall >> 5) * count)
    ceiling = r + params.trim_bias
    if params.lowered:
        ceiling = np.maximum(state.t + (trimmed_mean(total, np.maximum(count, 1)) << 5), ceiling)
    tracked = np.where(dropped, np.minimum(state.t, ceiling), state.t)
    noise = np.maximum(np.maximum(tracked, nearby), floor)
    # the weight takes the spread no higher than the level that flags an index, because a
    # carrier on a bin centre leaves its neighbours clean and m_h would shrink their words
    weight_noise = None
    if params.weight_cap:
        spread = np.where((r >= 0) & (nearby >= 0), np.minimum(nearby, r + params.a_on), nearby)
        weight_noise = np.maximum(np.maximum(tracked, spread), floor)
    x_re, x_im, scale = equalize(y_re, y_im, state.g_re, state.g_im, noise, state.tv, params, weight_noise)
    stored = state.gv
    x_re = np.where(stored, x_re, 0)
    x_im = np.where(stored, x_im, 0)
    scale = np.where(stored, scale, 0)
    words = pack(x_re, x_im, scale, shown, pilot)[active]

    trace = {"m": m, "r": r, "choice": choice, "pilot": pilot, "flag": shown, "pair": m_pair,
             "shared": shared}
    trace.update(state_trace(state))
    return words, trace


def state_trace(state):
    return {"t": state.t.copy(), "tv": state.tv.copy(), "f": state.f.copy(), "h": state.h.copy(),
            "count": state.count.copy(),
            "g_re": state.g_re.copy(), "g_im": state.g_im.copy(), "gv": state.gv.copy()}


def report_min_register(value):
    """REPORT_MIN as stored from a host write of value."""
    return min(max(value & 31, 1), PERIOD)


def covered_symbols(previous, symbol_index, valid):
    """Symbols that the report counts cover after this one."""
    if not valid:
        return 0
    return 1 if symbol_index % PERIOD == 0 else previous + 1


def report_ranges(impaired):
    """First index and length of every maximal run of impaired indices."""
    edges = np.diff(np.concatenate(([0], impaired.astype(np.int64), [0])))
    starts = np.nonzero(edges == 1)[0]
    stops = np.nonzero(edges == -1)[0]
    return list(zip(starts.tolist(), (stops - starts).tolist()))


def report_words(state, shown, symbol_index, covered, report_min, port):
    """Header and stored entries of the report written in a report symbol, as 32-bit words;
    words past the stored entries keep an earlier report's content and are not given."""
    impaired = state.count >= report_min
    ranges = report_ranges(impaired)
    found = len(ranges)
    words = [(symbol_index & 0xFFFF) | (port << 16),
             found | (covered << 16) | (int(found > REPORT_ENTRIES) << 31)]
    for first, length in ranges[:REPORT_ENTRIES]:
        span = slice(first, first + length)
        flagged = int(shown[span].any())
        words.append(first | ((length & 0xFFF) << 16) | (flagged << 31))
        words.append(int(state.t[span].max()) | (int(state.count[span].max()) << 16))
    return np.array(words, dtype=np.int64)
