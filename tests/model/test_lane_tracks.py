from pathlib import Path

import numpy as np

from kinvara import generator, lane, receiver
from kinvara.tables import PILOT_IM, PILOT_RE
from test_lane_cases import FALSE_FLAG, FLAG_DELAY, RELEASE, late_onsets

CASES = Path(__file__).resolve().parents[1] / "cases"
SIZE = 2048
BASE = 16384
RUN = np.arange(1000, 1064)


def unused_run_map(run=RUN):
    entries = np.zeros(SIZE, dtype=np.int64)
    entries[run] = generator.UNUSED
    return entries


def level(m):
    """Real part whose squared value has the log m, within one LSB of Q6.10."""
    return int(round(2 ** (m / 2048)))


def flat_symbol(raised=None):
    re = np.full(SIZE, level(BASE), dtype=np.int64)
    im = np.zeros(SIZE, dtype=np.int64)
    for index, m in (raised or {}).items():
        re[index] = level(m)
    return re, im


def test_level_gives_the_log_asked_for():
    assert int(lane.lg(np.array([level(BASE) ** 2]))[0]) == BASE
    for offset in (2500, 3000, 6000):
        m = int(lane.lg(np.array([level(BASE + offset) ** 2]))[0])
        assert abs(m - BASE - offset) <= 2


def test_flagged_index_never_leads():
    entries = unused_run_map()
    state = lane.LaneState()
    state.h[1027:1034] = 3
    state.f[1030] = True

    # below A_OFF, so the flag is released and the measurement does not lead
    re, im = flat_symbol({1030: BASE + 2500})
    _, trace = lane.process_symbol(state, re, im, entries, 0, True)
    assert trace["r"][1030] == BASE
    assert not state.f[1030]
    assert not trace["flag"][1027:1034].any()
    assert state.h[1027:1034].tolist() == [2] * 7

    # a hot index with its flag set spreads the flag but renews nothing
    state.f[1030] = True
    re, im = flat_symbol({1030: BASE + 6000})
    _, trace = lane.process_symbol(state, re, im, entries, 1, True)
    assert trace["flag"][1027:1034].all() and not trace["flag"][1026]
    assert state.h[1027:1034].tolist() == [1] * 7


def test_invalid_symbol_clears_tracks():
    entries = unused_run_map()
    state = lane.LaneState()
    re, im = flat_symbol({1030: BASE + 6000})
    lane.process_symbol(state, re, im, entries, 0, True)
    assert state.h[1027:1034].tolist() == [1] * 7

    lane.process_symbol(state, re, im, entries, 1, False)
    assert not state.h.any() and not state.f.any()

    # the first valid symbol after the outage has no track for a lead below A_ON
    re, im = flat_symbol({1031: BASE + 2500})
    _, trace = lane.process_symbol(state, re, im, entries, 2, True)
    assert not trace["flag"].any()
    assert not state.h.any()


def test_unmeasured_index_loses_its_track():
    entries = unused_run_map()
    state = lane.LaneState()
    state.h[1027:1034] = 3
    swapped = entries.copy()
    swapped[1026:1035] = generator.EXCLUDED

    # three symbols without a measurement use up a count of 3
    re, im = flat_symbol()
    for n in range(3):
        _, trace = lane.process_symbol(state, re, im, swapped, n, True)
        assert state.h[1027:1034].tolist() == [2 - n] * 7
        assert not trace["flag"].any()

    re, im = flat_symbol({1030: BASE + 2500})
    _, trace = lane.process_symbol(state, re, im, entries, 3, True)
    assert not trace["flag"].any()


def test_started_track_takes_no_lead_below_a_on():
    entries = unused_run_map()
    state = lane.LaneState()
    re, im = flat_symbol({1030: BASE + 6000})
    lane.process_symbol(state, re, im, entries, 0, True)
    assert state.h[1027:1034].tolist() == [1] * 7

    re, im = flat_symbol({1032: BASE + 2500})
    _, trace = lane.process_symbol(state, re, im, entries, 1, True)
    assert trace["m"][1032] - trace["r"][1032] in range(1800, 4300)
    assert not trace["flag"].any()
    assert not state.h.any()


def test_second_hot_measurement_renews_the_track():
    entries = unused_run_map()
    state = lane.LaneState()
    re, im = flat_symbol({1030: BASE + 6000})
    lane.process_symbol(state, re, im, entries, 0, True)
    re, im = flat_symbol({1032: BASE + 6000})
    lane.process_symbol(state, re, im, entries, 1, True)
    assert state.h[1029:1036].tolist() == [3] * 7

    # leads below A_ON carry the renewed track on
    for n, index in ((2, 1034), (3, 1036), (4, 1038)):
        re, im = flat_symbol({index: BASE + 2500})
        _, trace = lane.process_symbol(state, re, im, entries, n, True)
        assert trace["flag"][index - 3:index + 4].all(), f"no lead at {index} in symbol {n}"
        assert state.h[index - 3:index + 4].tolist() == [3] * 7


def pilot_symbol(state, n, raised=None, run=np.arange(990, 1070)):
    """Every index of the run is a pilot, with its residual against the store as asked."""
    entries = np.zeros(SIZE, dtype=np.int64)
    entries[run] = generator.ACTIVE | (n % 4) << 2
    e_re, e_im = flat_symbol(raised)
    s_re, s_im = PILOT_RE.astype(np.int64), PILOT_IM.astype(np.int64)
    re = e_re + ((state.g_re * s_re - state.g_im * s_im + 2) >> 2)
    im = e_im + ((state.g_re * s_im + state.g_im * s_re + 2) >> 2)
    return re, im, entries


def test_weaker_lead_keeps_a_renewed_track():
    state = lane.LaneState()
    state.gv[990:1070] = True
    state.h[997:1004] = 3
    state.h[1004:1011] = 1

    # the weak carrier's track is only started, so its measurement does not lead
    re, im, entries = pilot_symbol(state, 0, {1005: BASE + 2500})
    _, trace = lane.process_symbol(state, re, im, entries, 0, True)
    assert trace["m"][1005] - trace["r"][1005] in range(1800, 4300)
    assert not trace["flag"].any()
    assert state.h[997:1004].tolist() == [2] * 7 and not state.h[1004:].any()

    # the renewed track still holds a lead at 1003 in the next symbol
    re, im, entries = pilot_symbol(state, 1, {1003: BASE + 2500})
    _, trace = lane.process_symbol(state, re, im, entries, 1, True)
    assert trace["m"][1003] - trace["r"][1003] in range(1800, 4300)
    assert trace["flag"][1000], "a weaker lead cut the renewed track short"


def test_track_on_unused_tones_dies_on_noise():
    entries = unused_run_map(np.arange(1000, 1024))
    sigma = level(BASE) / np.sqrt(2)
    rng = np.random.default_rng(11)
    a_on = lane.LaneParams().a_on
    trials = 200
    alive = 0
    counted = 0
    for _ in range(trials):
        state = lane.LaneState()
        renewed = False
        for n in range(RELEASE + 1):
            re = np.rint(rng.normal(0, sigma, SIZE)).astype(np.int64)
            im = np.rint(rng.normal(0, sigma, SIZE)).astype(np.int64)
            if n == 0:
                re[1011] = level(BASE + 8000)
            _, trace = lane.process_symbol(state, re, im, entries, n, True)
            hot = (trace["m"] >= 0) & (trace["r"] >= 0) & (trace["m"] >= trace["r"] + a_on)
            renewed |= n > 0 and bool(hot.any())

        # a further hot measurement is a new start, so that trial does not count
        if not renewed:
            counted += 1
            alive += bool(state.h.any())
    assert counted >= trials // 4
    assert alive < 0.05 * counted, \
        f"{alive} of {counted} tracks from one hot measurement alive after {RELEASE} symbols"


def test_runs_of_unused_tones_keep_false_flags_low():
    scenario = generator.load_scenario(CASES / "lane_unused_runs.json")
    signal = generator.generate_port(scenario, 0, False)
    data = receiver.scenario_inputs(scenario, [signal] * receiver.PORTS)[0]
    output = receiver.run_port(0, data, receiver.lane_params(scenario), keep_trace=True)
    shown = np.array([trace["flag"] for trace in output.traces])
    active = (signal.maps[0] & 3) >= generator.ACTIVE
    assert ((signal.maps[0] & 3) == generator.UNUSED).sum() >= 450

    # stores load in the first four symbols and are first measured in the next four
    false_flags = shown[2 * FLAG_DELAY:, active].mean()
    assert false_flags < FALSE_FLAG, f"{false_flags:.2%} of clean subcarriers flagged"


def test_carrier_drifting_against_pilots_is_flagged_in_time():
    scenario = generator.load_scenario(CASES / "lane_track_reverse.json")
    assert scenario["ingress"][0]["drift"] < 0
    late = late_onsets(scenario, receiver.lane_params(scenario))
    assert not late, f"onsets flagged later than {FLAG_DELAY} symbols (symbol, index): {late}"
