from pathlib import Path

import numpy as np

from kinvara import generator, lane, receiver
from test_lane_cases import inr_db
from test_lane_tracks import BASE, flat_symbol, unused_run_map

CASES = Path(__file__).resolve().parents[1] / "cases"


def port_flags(scenario, port):
    signal = generator.generate_port(scenario, port, True)
    data = receiver.scenario_inputs(scenario, [signal] * receiver.PORTS)[port]
    output = receiver.run_port(port, data, receiver.lane_params(scenario), keep_trace=True)
    return signal, np.array([trace["flag"] for trace in output.traces])


def test_dc_index_keeps_its_own_flag_and_spreads_nothing():
    entries = unused_run_map()
    state = lane.LaneState()
    re, im = flat_symbol({lane.DC: BASE + 6000, 1040: BASE + 6000})
    _, trace = lane.process_symbol(state, re, im, entries, 0, True)
    assert state.f[lane.DC]
    assert trace["flag"][1037:1044].all()
    assert np.nonzero(trace["flag"][1000:1064])[0].tolist() == [lane.DC - 1000] + list(range(37, 44))
    assert not state.h[lane.DC - 3:lane.DC + 4].any()


def test_dc_offset_flags_no_neighbour():
    scenario = generator.load_scenario(CASES / "dc_offset.json")
    signal, flags = port_flags(scenario, 0)
    assert (signal.maps[0] & 3)[lane.DC] == generator.UNUSED
    assert (inr_db(signal)[:, lane.DC] > 25).all(), "the offset is too weak to be hot in every symbol"

    # stores load in the first four symbols and are first measured in the next four
    near = [k for k in range(lane.DC - 3, lane.DC + 4) if k != lane.DC]
    share = flags[8:, near].mean(axis=0)
    assert share.max() < 0.5, f"neighbours of DC flagged in {share.round(2).tolist()} of the symbols"


def test_carrier_crossing_dc_is_flagged():
    scenario = generator.load_scenario(CASES / "dc_offset.json")
    signal, flags = port_flags(scenario, 1)
    impaired = inr_db(signal) >= 15
    onset = impaired.copy()
    onset[1:] &= ~impaired[:-1]
    count = flags.shape[0]
    crossing = [(n, k) for n, k in zip(*np.nonzero(onset)) if abs(k - lane.DC) <= 3 and n + 4 <= count]
    assert crossing, "the carrier does not reach the DC index"
    late = [(int(n), int(k)) for n, k in crossing if not flags[n:n + 4, k].any()]
    assert not late, f"onsets next to DC flagged late (symbol, index): {late}"
