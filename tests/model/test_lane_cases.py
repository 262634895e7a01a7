from pathlib import Path

import numpy as np
import pytest

from kinvara import frontend, generator, lane, receiver

CASES = Path(__file__).resolve().parents[1] / "cases"
IMPAIRED_DB = 15.0
FLAG_DELAY = 4
RELEASE = 16
FALSE_FLAG = 0.01
MER_LOSS_DB = 0.5
WORD_RMS = 512


def run(scenario, port=0, with_ingress=True):
    signal = generator.generate_port(scenario, port, with_ingress)
    data = receiver.scenario_inputs(scenario, [signal] * receiver.PORTS)[port]
    output = receiver.run_port(port, data, receiver.lane_params(scenario), keep_trace=True)
    flags = np.array([trace["f"] for trace in output.traces])
    return signal, output, flags


def inr_db(signal):
    """Ingress over noise per symbol and index, through the receiver's own window."""
    re, im = frontend.window(signal.ingress.real, signal.ingress.imag, signal.sample0,
                             int(signal.config["window"]))
    spectrum = np.roll(np.fft.fft(re + 1j * im, axis=-1), 1024, axis=-1)
    count = signal.maps.shape[0]
    noise = 2048 * signal.noise_power[signal.warmup:signal.warmup + count]
    return 10 * np.log10(np.abs(spectrum) ** 2 / noise[:, None] + 1e-30)


def last_impaired(signal):
    impaired = inr_db(signal) >= IMPAIRED_DB
    subcarriers = np.nonzero(impaired.any(axis=0))[0]
    last = {int(k): int(np.nonzero(impaired[:, k])[0][-1]) for k in subcarriers}
    assert last, "scenario has no impaired subcarrier"
    return last


def release_delays(flags, last):
    delays = {}
    for k, symbol in last.items():
        clear = np.nonzero(~flags[symbol + 1:, k])[0]
        delays[k] = int(clear[0]) + 1 if len(clear) else None
    return delays


def assert_released(flags, last):
    count = flags.shape[0]
    assert all(symbol + RELEASE < count for symbol in last.values()), "scenario too short"
    late = {k: delay for k, delay in release_delays(flags, last).items()
            if delay is None or delay > RELEASE}
    assert not late, f"released later than {RELEASE} symbols: {late}"


def late_onsets(scenario, params):
    signal = generator.generate_port(scenario, 0, True)
    data = receiver.scenario_inputs(scenario, [signal] * receiver.PORTS)[0]
    output = receiver.run_port(0, data, params, keep_trace=True)
    shown = np.array([trace["flag"] for trace in output.traces])
    impaired = inr_db(signal) >= IMPAIRED_DB
    onset = impaired.copy()
    onset[1:] &= ~impaired[:-1]
    assert onset.sum() > 10, "too few onsets"
    count = shown.shape[0]
    return [(int(n), int(k)) for n, k in zip(*np.nonzero(onset))
            if n + FLAG_DELAY <= count and not shown[n:n + FLAG_DELAY, k].any()]


def words_iq(words):
    re = (words >> 20) & 0xFFF
    im = (words >> 8) & 0xFFF
    return re - ((re >> 11) << 12), im - ((im >> 11) << 12)


def mer_db(signal, output, positions):
    error = 0.0
    power = 0.0
    for n, k in positions:
        entries = signal.maps[n]
        active = np.nonzero((entries & 3) >= 2)[0]
        slot = np.searchsorted(active, k)
        re, im = words_iq(output.words[n][slot])
        sent = WORD_RMS * signal.points[signal.warmup + n, k]
        error += (re - sent.real) ** 2 + (im - sent.imag) ** 2
        power += abs(sent) ** 2
    return 10 * np.log10(power / error)


def case(name):
    return generator.load_scenario(CASES / f"{name}.json")


@pytest.mark.parametrize("port", [0, pytest.param(1, marks=pytest.mark.slow),
                                  pytest.param(2, marks=pytest.mark.slow)])
def test_carrier_switched_off_is_released(port):
    signal, _, flags = run(case("lane_carrier_off"), port)
    last = last_impaired(signal)
    assert any(flags[symbol, k] for k, symbol in last.items()), "carrier never flagged"
    assert_released(flags, last)


@pytest.mark.parametrize("port", [0, pytest.param(1, marks=pytest.mark.slow)])
def test_drifting_carrier_leaves_no_trail(port):
    scenario = case("lane_drift")
    signal, output, flags = run(scenario, port)
    clean_signal, clean_output, clean_flags = run(scenario, port, with_ingress=False)
    last = last_impaired(signal)
    span = max(last) - min(last)
    assert span >= 50, f"carrier crossed only {span} subcarriers"
    count = flags.shape[0]

    # every position 16 symbols or more after the carrier passed
    after = [(n, k) for k, symbol in last.items() for n in range(symbol + RELEASE, count)]
    assert len(after) > 200, "scenario too short"
    rows, columns = np.array(after).T
    added = flags[rows, columns].mean() - clean_flags[rows, columns].mean()
    assert added < FALSE_FLAG, f"{added:.1%} more flags than the ingress-free run"

    data = [(n, k) for n, k in after
            if (signal.maps[n, k] >> 2) & 3 != n % 4 and signal.maps[n, k] & 3 >= 2]
    loss = mer_db(clean_signal, clean_output, data) - mer_db(signal, output, data)
    assert loss < MER_LOSS_DB, f"MER {loss:.2f} dB below the ingress-free run"


def test_drifting_weak_carrier_is_followed():
    scenario = case("lane_track")
    assert late_onsets(scenario, lane.LaneParams(track_start=0, track_hold=0)), \
        "the lane without tracks flags every onset"
    late = late_onsets(scenario, receiver.lane_params(scenario))
    assert not late, f"onsets flagged later than {FLAG_DELAY} symbols (symbol, index): {late}"


@pytest.mark.parametrize("port", [0, pytest.param(3, marks=pytest.mark.slow)])
def test_common_noise_rise_flags_nothing(port):
    scenario = case("lane_noise_rise")
    step = scenario["noise_step"][0]["symbol"]
    signal, _, flags = run(scenario, port)
    steady = {key: value for key, value in scenario.items() if key != "noise_step"}
    _, _, steady_flags = run(steady, port)
    active = (signal.maps[step] & 3) >= 2
    added = flags[step:, active].mean() - steady_flags[step:, active].mean()
    assert added < FALSE_FLAG / 10, f"the noise rise added {added:.2%} flags"


@pytest.mark.parametrize("port", [0, pytest.param(2, marks=pytest.mark.slow)])
def test_phase_change_during_ingress_is_released(port):
    scenario = case("lane_phase_change")
    assert scenario["channel_change"][0]["symbol"] < scenario["ingress"][0]["end"]
    signal, _, flags = run(scenario, port)
    assert_released(flags, last_impaired(signal))
