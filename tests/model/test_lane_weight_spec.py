from math import isqrt

import numpy as np
import pytest

from kinvara import lane
from kinvara.tables import EXP, PILOT_IM, PILOT_RE, RCP, WLOG

from spec_arithmetic import lg, mean, saturate

SIZE = 2048
UNUSED, ACTIVE = 1, 2
SYMBOL = 5
A_ON = 4300
A_TRACK = 1800
K_S = 3
TRIM = 64
FLOOR = 1024
TRIM_BIAS = 288
COMMON_RISE = 512
COMMON_FALL = 1024
OWN_RISE = 1536
NOISE_BIAS = 853
LLR_OFFSET = 2048

TONE = (45, 30)
TONE_LOG = lg(TONE[0] ** 2 + TONE[1] ** 2)
R = TONE_LOG >> 5 << 5
CAP = R + A_ON


def level_interval(target):
    # powers whose lg is exactly target, as [low, high)
    def first(value):
        low, high = 2, 1 << 36
        while low < high:
            middle = (low + high) // 2
            if lg(middle) >= value:
                high = middle
            else:
                low = middle + 1
        return low
    return first(target), first(target + 1)


def vector_at(target):
    low, high = level_interval(target)
    for x in range(isqrt(low // 2), isqrt(high) + 1):
        rest = max(low - x * x, 0)
        y = isqrt(rest)
        y += y * y < rest
        if y <= x and x * x + y * y < high:
            return x, y
    raise ValueError(f"no bin at lg {target}")


def stores_stepping_at(step):
    # stores whose WLOG address moves between a weight noise of step - 1 and step (before
    # NOISE_BIAS), so that a cap one unit off changes the word
    for g_im in (1000, -800, 1200, -600):
        for g_re in range(2600, 3400):
            level = lg(g_re * g_re + g_im * g_im) - 4096
            if (level - (step - 1) - NOISE_BIAS + 8192) % 64 == 0:
                yield g_re, g_im


class Scene:
    def __init__(self):
        self.state = lane.LaneState()
        self.entries = np.zeros(SIZE, dtype=np.int64)
        self.y_re = np.zeros(SIZE, dtype=np.int64)
        self.y_im = np.zeros(SIZE, dtype=np.int64)
        self.stores = {}
        self.words = []
        self.steps = {}
        self.capped = set()
        self.scale_capped = set()

    def tones(self, indices):
        for i in indices:
            self.entries[i] = UNUSED
            self.y_re[i], self.y_im[i] = TONE

    def source(self, index, level, leading=False):
        self.entries[index] = UNUSED
        self.y_re[index], self.y_im[index] = vector_at(level)
        if leading:
            self.state.h[index] = 3

    def word(self, index, t=R + TRIM_BIAS, flagged=False, capped=False, scale=False, step=CAP + 1):
        g = next(self.stores.setdefault(step, stores_stepping_at(step)))
        self.steps[index] = step
        self.entries[index] = ACTIVE | (((SYMBOL + 1) % 4) << 2)
        self.state.g_re[index], self.state.g_im[index] = g
        self.state.gv[index] = True
        self.state.t[index] = t
        self.state.tv[index] = True
        self.state.f[index] = flagged
        self.y_re[index] = (3 * g[0] - 2 * g[1]) >> 3
        self.y_im[index] = (3 * g[1] + 2 * g[0]) >> 3
        self.words.append(index)
        if capped:
            self.capped.add(index)
        if scale:
            self.scale_capped.add(index)
        return g

    def pilot(self, index, level):
        # a pilot whose bin lies a residual at level off its own store
        g = self.word(index)
        self.entries[index] = ACTIVE | ((SYMBOL % 4) << 2)
        s = int(PILOT_RE[index]), int(PILOT_IM[index])
        residual = vector_at(level)
        self.y_re[index] = ((g[0] * s[0] - g[1] * s[1] + 2) >> 2) + residual[0]
        self.y_im[index] = ((g[0] * s[1] + g[1] * s[0] + 2) >> 2) + residual[1]


# specification side

def is_pilot(scene, i):
    return scene.entries[i] >= ACTIVE and (scene.entries[i] >> 2) & 3 == SYMBOL % 4


def measurements(scene):
    old = scene.state
    m = [None] * SIZE
    for i in range(SIZE):
        y = int(scene.y_re[i]), int(scene.y_im[i])
        if scene.entries[i] == UNUSED:
            m[i] = lg(y[0] ** 2 + y[1] ** 2)
        elif is_pilot(scene, i) and old.gv[i]:
            # no pilot of a scene is flagged, so none has a residual against G_int
            assert not old.f[i]
            g = int(old.g_re[i]), int(old.g_im[i])
            s = int(PILOT_RE[i]), int(PILOT_IM[i])
            e = (saturate(y[0] - ((g[0] * s[0] - g[1] * s[1] + 2) >> 2), 18),
                 saturate(y[1] - ((g[0] * s[1] + g[1] * s[0] + 2) >> 2), 18))
            m[i] = lg(e[0] ** 2 + e[1] ** 2)
    return m


def members(m, flags, i):
    below = [j for j in range(i - 1, max(i - 64, 0) - 1, -1) if m[j] is not None][:16]
    above = [j for j in range(i + 1, min(i + 64, SIZE - 1) + 1) if m[j] is not None][:16]
    candidates = below + above
    counted = [j for j in candidates if not flags[j]]
    return counted if len(counted) >= 2 else candidates


def reference(scene, m, i):
    chosen = members(m, scene.state.f, i)
    if len(chosen) < 2:
        return None

    # no scene has eight pilots within reach, so the kinds are never split
    kept = []
    for tone in (True, False):
        values = [m[j] >> 5 for j in chosen if (scene.entries[j] == UNUSED) == tone]
        assert tone or len(values) < 8
        if values:
            first = mean(values)
            kept += [value for value in values if value <= first + TRIM]
    return mean(kept) << 5


def excess(m, old, i):
    chosen = members(m, old.f, i)
    total = sum((m[j] >> 5) - (int(old.t[j]) >> 5) for j in chosen if old.tv[j])
    return total, len(chosen)


def expected_word(y, g, noise, weight_noise, flag):
    level = lg(g[0] ** 2 + g[1] ** 2) - 4096
    q = level - noise
    q_weight = level - weight_noise
    omega = int(WLOG[max(0, min(511, (q_weight + 8192) >> 6))])
    exponent = 6656 - level + omega
    product = (y[0] * g[0] + y[1] * g[1], y[1] * g[0] - y[0] * g[1])
    sigma = max(0, max(abs(product[0]), abs(product[1])).bit_length() - 17)
    eta = 16 - sigma - exponent // 1024
    parts = []
    for part in product:
        part = saturate((part + ((1 << sigma) >> 1)) >> sigma, 18) * int(EXP[exponent % 1024])
        part = (part + (1 << (eta - 1))) >> eta if eta > 0 else part << -eta
        parts.append(saturate(part, 12))
    scale = max(0, min(63, (q + LLR_OFFSET) >> 8))
    return parts[0], parts[1], scale, flag


def expected(scene):
    old = scene.state
    m = measurements(scene)
    r = [reference(scene, m, i) for i in range(SIZE)]

    # no pilot has another pilot among its members, so no pilot's reference is mixed and
    # no rise is shared
    assert all(not is_pilot(scene, i) or m[i] is None or not is_pilot(scene, j)
               for i in range(SIZE) for j in members(m, old.f, i))
    source = [None] * SIZE
    for i in range(SIZE):
        if m[i] is None or r[i] is None:
            continue
        hot = m[i] >= r[i] + A_ON
        if hot or (not old.f[i] and old.h[i] >= 2 and m[i] >= r[i] + A_TRACK):
            source[i] = m[i]

    result = {}
    for i in scene.words:
        near = [source[j] for j in range(i - 3, i + 4) if source[j] is not None]
        m_h = max(near) if near else None
        t, f, g = int(old.t[i]), bool(old.f[i]), (int(old.g_re[i]), int(old.g_im[i]))
        y = int(scene.y_re[i]), int(scene.y_im[i])

        # tracker update with K_F 0, and the store after it
        if m[i] is not None and r[i] is not None:
            prior = t if old.tv[i] else r[i]
            fast = max(0, min(65535, m[i]))
            slow = max(0, min(65535, prior + ((m[i] - prior + (1 << (K_S - 1))) >> K_S)))
            f = fast >= r[i] + A_ON
            t = fast if f else slow
        if m[i] is not None and not f:
            s = int(PILOT_RE[i]), int(PILOT_IM[i])
            z = (saturate(2 * (y[0] * s[0] + y[1] * s[1]), 18),
                 saturate(2 * (y[1] * s[0] - y[0] * s[1]), 18))
            g = tuple(saturate(a + ((b - a + 2) >> 2), 18) for a, b in zip(g, z))

        tracked = t
        floor = None
        if r[i] is not None:
            total, count = excess(m, old, i)
            lifted = total >= (COMMON_RISE >> 5) * count or r[i] + TRIM_BIAS >= t + OWN_RISE
            floor = r[i] + TRIM_BIAS if lifted else r[i] - FLOOR
            if not f and total <= -(COMMON_FALL >> 5) * count:
                fall = (total * int(RCP[count]) + (1 << 14)) >> 15
                tracked = min(t, max(t + 32 * fall, r[i] + TRIM_BIAS))
        spread = m_h
        if m_h is not None and r[i] is not None:
            spread = min(m_h, r[i] + A_ON)
        terms = [tracked] + [value for value in (m_h, floor) if value is not None]
        weight_terms = [tracked] + [value for value in (spread, floor) if value is not None]
        noise = max(terms) + NOISE_BIAS
        weight_noise = max(weight_terms) + NOISE_BIAS
        flag = f or m_h is not None
        result[i] = {"r": r[i], "m_h": m_h, "t": t, "noise": noise, "weight_noise": weight_noise,
                     "word": expected_word(y, g, noise, weight_noise, flag),
                     "uncapped": expected_word(y, g, noise, noise, flag),
                     "scale_capped": expected_word(y, g, weight_noise, weight_noise, flag)[2]}
        step = scene.steps[i] + NOISE_BIAS
        result[i]["stepped"] = (expected_word(y, g, noise, step, flag)[:2]
                                != expected_word(y, g, noise, step - 1, flag)[:2])
    return result


def mismatches(scene, params=lane.LaneParams()):
    wanted = expected(scene)

    # the scene's own intent: the capped words are those whose weight noise lies below N,
    # each of them leaves a different I and Q under N, and the words that the scene names
    # a different LLR scale under N_W
    for i, word in wanted.items():
        assert (word["weight_noise"] < word["noise"]) == (i in scene.capped), f"scene at word {i}"
        assert (word["word"][:2] != word["uncapped"][:2]) == (i in scene.capped), f"scene at word {i}"
        assert i not in scene.scale_capped or word["scale_capped"] != word["word"][2], f"scene at word {i}"
        assert word["stepped"], f"scene at word {i}"
        assert all(abs(part) < 2047 for part in word["word"][:2]), f"scene saturates word {i}"

    words, trace = lane.process_symbol(scene.state.copy(), scene.y_re, scene.y_im, scene.entries,
                                       SYMBOL, True, params)
    active = [i for i in range(SIZE) if scene.entries[i] >= ACTIVE]
    found = []
    for i, word in wanted.items():
        value = int(words[active.index(i)])
        x_re = ((value >> 20) & 0xFFF) - ((value >> 20) & 0x800) * 2
        x_im = ((value >> 8) & 0xFFF) - ((value >> 8) & 0x800) * 2
        x_re_wanted, x_im_wanted, scale, flag = word["word"]
        if trace["r"][i] != (-1 if word["r"] is None else word["r"]):
            found.append((i, "R"))
        if (x_re, x_im) != (x_re_wanted, x_im_wanted):
            found.append((i, "I and Q"))
        if (value >> 2) & 63 != scale:
            found.append((i, "LLR scale"))
        if bool(value & 2) != flag or bool(value & 1) != is_pilot(scene, i):
            found.append((i, "flags"))
    return found, wanted


def tones_around(scene, centre, reach=40):
    scene.tones(list(range(centre - reach, centre - 4)) + list(range(centre + 5, centre + reach + 1)))


def threshold():
    # a lead one below the cap, a hot index exactly at it and one a unit above it, whose
    # words' stores step between m_h and one below it, and between the cap and one above it
    scene = Scene()
    for centre, level, leading in ((300, CAP - 1, True), (600, CAP, False), (900, CAP + 1, False)):
        tones_around(scene, centre)
        scene.source(centre, level, leading)
        for offset in (-3, -2, -1, 1, 2, 3):
            scene.word(centre + offset, capped=level > CAP, step=min(level, CAP + 1))
        scene.word(centre - 4)
        scene.word(centre + 4)
    return scene


def far_above():
    scene = Scene()
    tones_around(scene, 500)
    scene.source(500, CAP + 6000)
    for index in (497, 498, 501, 503):
        scene.word(index, capped=True, scale=True)

    # T between the cap and m_h leaves the weight at T, T above m_h leaves it unchanged
    scene.word(499, t=CAP + 3000, flagged=True, capped=True, scale=True)
    scene.word(502, t=CAP + 6500, flagged=True)
    return scene


def without_reference():
    # the hot index reaches three tones 62 to 64 above it, which lie beyond the reach of
    # the word three below it, so that word has no reference
    scene = Scene()
    scene.tones([562, 563, 564])
    scene.source(500, CAP + 2000)
    scene.word(497)
    for index in (498, 499, 501, 502, 503):
        scene.word(index, capped=True, scale=True)
    return scene


def outside():
    scene = Scene()
    tones_around(scene, 500, 60)
    scene.source(500, CAP + 6000)
    scene.word(497, capped=True, scale=True)
    scene.word(503, capped=True, scale=True)
    for index in (495, 505):
        scene.word(index)
    for index in (496, 504):
        scene.word(index, t=CAP + 3000, flagged=True)
    return scene


def hot_pilot():
    # the pilot's own word keeps its new T, which is m_h
    scene = Scene()
    tones_around(scene, 500)
    scene.pilot(500, CAP + 6000)
    for index in (497, 498, 499, 501, 502, 503):
        scene.word(index, capped=True, scale=True)
    return scene


SCENES = {
    "threshold": threshold,
    "far above the cap": far_above,
    "without a reference": without_reference,
    "outside the spread": outside,
    "hot pilot": hot_pilot,
}


@pytest.mark.parametrize("name", SCENES)
def test_weight_takes_the_spread_no_higher_than_the_cap(name):
    found, _ = mismatches(SCENES[name]())
    assert not found, f"words off the specification: {found}"
