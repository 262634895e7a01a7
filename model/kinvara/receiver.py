from dataclasses import dataclass, field, fields

import numpy as np

from . import frontend, generator, lane, link
from .fft import fft2048, index_order, natural_order

PORTS = 4
REGISTER_NAMES = ("a_on", "a_off", "k_s", "k_f", "trim", "noise_bias", "llr_offset")
LANE_FIELDS = tuple(item.name for item in fields(lane.LaneParams))


@dataclass
class PortInput:
    i: np.ndarray
    q: np.ndarray
    sample0: np.ndarray
    valid: np.ndarray
    maps: np.ndarray
    banks: np.ndarray
    window: int = 64


@dataclass
class PortOutput:
    window_re: np.ndarray = None
    window_im: np.ndarray = None
    bins_re: list = field(default_factory=list)
    bins_im: list = field(default_factory=list)
    words: list = field(default_factory=list)
    traces: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    reports: dict = field(default_factory=dict)


def reorder(re, im):
    """Output-order bins to index order, index i reading bin (i + 1024) mod 2048."""
    return index_order(*natural_order(re, im))


def run_port(port, data, params=lane.LaneParams(), keep_trace=False, report_min=None):
    """report_min, when given, is the REPORT_MIN taken with each symbol's descriptor."""
    count = len(data.valid)
    output = PortOutput()
    state = lane.LaneState()

    # invalid symbols carry whatever the buffer holds, so zeros stand in for them
    re = np.zeros((count, generator.FFT_SIZE), dtype=np.int64)
    im = np.zeros((count, generator.FFT_SIZE), dtype=np.int64)
    valid = np.asarray(data.valid, dtype=bool)
    if valid.any():
        chosen = np.nonzero(valid)[0]
        re[chosen], im[chosen] = frontend.window(data.i, data.q, np.asarray(data.sample0)[chosen],
                                                 data.window)
    output.window_re, output.window_im = re, im
    bins_re, bins_im = fft2048(re, im)
    y_re, y_im = reorder(bins_re, bins_im)

    covered = 0
    for n in range(count):
        words, trace = lane.process_symbol(state, y_re[n], y_im[n], data.maps[n], n,
                                           bool(valid[n]), params)
        covered = lane.covered_symbols(covered, n, bool(valid[n]))
        if n % lane.PERIOD == lane.PERIOD - 1:
            threshold = params.report_min if report_min is None else int(report_min[n])
            output.reports[n >> 4] = lane.report_words(state, trace["flag"], n, covered, threshold, port)
        output.bins_re.append(bins_re[n])
        output.bins_im.append(bins_im[n])
        output.words.append(words)
        if keep_trace:
            output.traces.append(trace)
        output.frames.append(link.frame(n, valid[n], int(data.banks[n]), port, words))
    return output


def run(inputs, params=lane.LaneParams(), keep_trace=False, report_min=None):
    return [run_port(port, data, params, keep_trace, report_min) for port, data in enumerate(inputs)]


def frames(outputs):
    """Link frames as an array (group, symbol, slot)."""
    return np.array([output.frames for output in outputs], dtype=np.int64)


# scenario timing

def lane_params(scenario):
    values = {name: value for name, value in scenario.get("registers", {}).items()
              if name in LANE_FIELDS}
    return lane.LaneParams(**values)


def initial_commit(signal):
    """Both banks boot with the default map, so only a different first map is written."""
    return not np.array_equal(signal.maps[0], generator.default_map())


def banks(signal):
    """Map bank of every symbol, bank 0 being active after reset and each commit swapping once."""
    count = signal.maps.shape[0]
    swaps = np.full(count, int(initial_commit(signal)), dtype=np.int64)
    for symbol in sorted(set(signal.map_changes)):
        if symbol > 0:
            swaps[symbol:] += 1
    return swaps & 1


def lost_spans(config):
    """Clock outages and framing faults, both of which cost the port its lock."""
    return list(config.get("outages", [])) + list(config.get("framing_faults", []))


def outage_symbols(config):
    """Symbols that an outage must invalidate, and those that it may."""
    count = int(config["symbols"])
    must = np.zeros(count, dtype=bool)
    may = np.zeros(count, dtype=bool)
    for outage in lost_spans(config):
        start, stop = int(outage["from"]), int(outage["to"])
        must[max(start, 0):min(stop, count)] = True
        may[max(start - 1, 0):min(stop + 10, count)] = True
    return must, may


def expected_valid(config):
    """Best estimate of the valid bits before a simulation tells."""
    count = int(config["symbols"])
    valid = np.ones(count, dtype=bool)
    resync = int(config.get("resync", 3))
    for outage in lost_spans(config):
        start, stop = int(outage["from"]), int(outage["to"])
        valid[max(start - 1, 0):min(stop + resync, count)] = False
    return valid


def scenario_inputs(scenario, signals=None, sample0=None, valid=None):
    if signals is None:
        signals = generator.generate(scenario)
    inputs = []
    for port, signal in enumerate(signals):
        config = signal.config
        inputs.append(PortInput(
            i=signal.i, q=signal.q,
            sample0=signal.sample0 if sample0 is None else np.asarray(sample0[port]),
            valid=expected_valid(config) if valid is None else np.asarray(valid[port], dtype=bool),
            maps=signal.maps,
            banks=banks(signal),
            window=int(config["window"])))
    return inputs


def run_scenario(scenario, signals=None, sample0=None, valid=None, keep_trace=False):
    inputs = scenario_inputs(scenario, signals, sample0, valid)
    return inputs, run(inputs, lane_params(scenario), keep_trace)
