import json
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from .tables import PILOT_IM, PILOT_RE

FFT_SIZE = 2048
PREFIX = 256
SYMBOL = FFT_SIZE + PREFIX
SAMPLE_RATE_MHZ = 51.2
SPACING_MHZ = 0.025
FULL_SCALE = 8192
PORTS = 4

EXCLUDED, UNUSED, ACTIVE = 0, 1, 2
TYPE_CODES = {"excluded": EXCLUDED, "unused": UNUSED, "active": ACTIVE}
DEFAULT_PROFILE = 10
FRAMING = (1, 1, 1, 0, 1, 0, 0, 0)

DEFAULTS = {
    "symbols": 32,
    "warmup": 3,
    "seed": 1,
    "snr_db": 30.0,
    "level_dbfs": -15.0,
    "echoes": [{"delay_us": 1.0, "level_db": -20.0}, {"delay_us": 2.5, "level_db": -30.0}],
    "map": [],
    "map_updates": [],
    "ingress": [],
    "channel_change": [],
    "noise_step": [],
    "noise_burst": [],
    "noise_ramp": [],
    "noise_profile": [],
    "delay": 0,
    "window": 64,
    "dc_offset": None,
}


def load_scenario(path):
    path = Path(path)
    scenario = json.loads(path.read_text())
    scenario.setdefault("name", path.stem)
    return scenario


def port_config(scenario, port):
    config = dict(DEFAULTS)
    config.update({key: value for key, value in scenario.items() if key != "ports"})
    overrides = scenario.get("ports", [])
    if port < len(overrides):
        config.update(overrides[port])
    config.setdefault("port_seed", [int(config["seed"]), port])
    return config


PILOTS = PILOT_RE + 1j * PILOT_IM


# maps

def map_entry(kind, phase=0, profile=0):
    return (profile & 15) << 4 | (phase & 3) << 2 | kind


def default_map():
    entries = np.zeros(FFT_SIZE, dtype=np.int64)
    active = np.arange(74, 1974)
    entries[active] = ACTIVE | (active % 4) << 2 | DEFAULT_PROFILE << 4
    entries[54:74] = UNUSED
    entries[1974:1994] = UNUSED
    return entries


def apply_ranges(entries, ranges):
    entries = entries.copy()
    for item in ranges:
        index = np.arange(item["first"], item["last"] + 1)
        kind = TYPE_CODES[item["type"]]
        if kind == ACTIVE:
            phase = index % 4 if item.get("phase") is None else np.full(len(index), item["phase"])
            profile = item.get("profile", DEFAULT_PROFILE)
            entries[index] = ACTIVE | (phase & 3) << 2 | (profile & 15) << 4
        else:
            entries[index] = kind
    return entries


def symbol_maps(config):
    """Map of every link symbol, with the symbols at which a new map takes effect."""
    count = config["symbols"]
    current = apply_ranges(default_map(), config["map"])
    updates = sorted(config["map_updates"], key=lambda item: item["symbol"])
    maps = np.zeros((count, FFT_SIZE), dtype=np.int64)
    changes = []
    position = 0
    for n in range(count):
        while position < len(updates) and updates[position]["symbol"] <= n:
            current = apply_ranges(current, updates[position]["ranges"])
            changes.append(n)
            position += 1
        maps[n] = current
    return maps, changes


def active_count(entries):
    return int(((np.asarray(entries) & 3) >= ACTIVE).sum())


# modulation

def qam(profile, count, rng):
    profile = int(min(max(profile, 2), 12))
    bits_i = (profile + 1) // 2
    bits_q = profile // 2
    levels_i = 1 << bits_i
    levels_q = 1 << bits_q
    power = (levels_i ** 2 - 1) / 3.0 + (levels_q ** 2 - 1) / 3.0
    i = 2 * rng.integers(0, levels_i, count) - levels_i + 1
    q = 2 * rng.integers(0, levels_q, count) - levels_q + 1
    return (i + 1j * q) / np.sqrt(power)


def modulate(entries, symbol_index, rng):
    """Transmitted points of one symbol in index order, unit average power."""
    entries = np.asarray(entries)
    points = np.zeros(FFT_SIZE, dtype=np.complex128)
    active = (entries & 3) >= ACTIVE
    pilot = active & (((entries >> 2) & 3) == symbol_index % 4)
    data = active & ~pilot
    points[pilot] = PILOTS[pilot] / np.sqrt(2.0)
    profiles = (entries >> 4) & 15
    for profile in np.unique(profiles[data]):
        chosen = data & (profiles == profile)
        points[chosen] = qam(profile, int(chosen.sum()), rng)
    return points


def to_bins(index_ordered):
    # index i sits in bin (i + 1024) mod 2048, and the shift is its own inverse
    return np.roll(index_ordered, FFT_SIZE // 2, axis=-1)


def frequency_mhz():
    return (np.arange(FFT_SIZE) - FFT_SIZE // 2) * SPACING_MHZ


def channel_response(echoes, rng):
    response = np.ones(FFT_SIZE, dtype=np.complex128)
    for echo in echoes:
        amplitude = 10.0 ** (echo["level_db"] / 20.0)
        if "phase_deg" in echo:
            phase = np.deg2rad(echo["phase_deg"])
        else:
            phase = rng.uniform(0, 2 * np.pi)
        response += amplitude * np.exp(1j * (phase - 2 * np.pi * frequency_mhz() * echo["delay_us"]))
    return response


def channel_per_symbol(config, total, first, rng):
    base = channel_response(config["echoes"], rng)
    responses = np.repeat(base[None, :], total, axis=0)
    for change in sorted(config["channel_change"], key=lambda item: item["symbol"]):
        if "echoes" in change:
            response = channel_response(change["echoes"], rng)
        else:
            response = base.copy()
        response *= 10.0 ** (change.get("gain_db", 0.0) / 20.0)
        response *= np.exp(1j * np.deg2rad(change.get("phase_deg", 0.0)))
        responses[first + change["symbol"]:] = response
    return responses


# impairments

def noise_levels(config, total, first):
    """Noise standard deviation factor per symbol, relative to the baseline."""
    levels = np.ones(total)
    for step in sorted(config["noise_step"], key=lambda item: item["symbol"]):
        levels[first + step["symbol"]:] = 10.0 ** (step["db"] / 20.0)

    symbol = np.arange(total) - first
    for ramp in config["noise_ramp"]:
        share = np.clip((symbol - ramp["symbol"]) / ramp["symbols"], 0.0, 1.0)
        levels *= 10.0 ** (ramp["db"] * share / 20.0)

    for burst in config["noise_burst"]:
        for symbol in burst_symbols(burst, total - first, -first):
            levels[first + symbol] *= 10.0 ** (burst["db"] / 20.0)
    return levels


def noise_profile(config):
    """Noise power of every index relative to the SNR's, in index order."""
    profile = np.ones(FFT_SIZE)
    for item in config["noise_profile"]:
        profile[item["first"]:item["last"] + 1] = 10.0 ** (item["db"] / 10.0)
    return profile


def burst_symbols(burst, stop, start=0):
    """Symbols from start to stop whose noise a wideband burst raises: symbol, then every
    period symbols (period 0 for one burst) up to end when given."""
    period = int(burst.get("period", 0))
    end = burst.get("end", stop)
    symbols = [burst["symbol"]] if period <= 0 else range(burst["symbol"], end, period)
    return [int(symbol) for symbol in symbols if start <= symbol < stop]


def narrowband(length, bandwidth, rng):
    spectrum = rng.normal(size=length) + 1j * rng.normal(size=length)
    frequency = np.fft.fftfreq(length) * FFT_SIZE
    spectrum[np.abs(frequency) > bandwidth / 2.0] = 0.0
    signal = np.fft.ifft(spectrum)
    return signal / np.sqrt(np.mean(np.abs(signal) ** 2))


def ingress_stream(config, length, first, noise_power, rng):
    stream = np.zeros(length, dtype=np.complex128)
    for carrier in config["ingress"]:
        start = (first + carrier.get("start", 0)) * SYMBOL
        end = carrier.get("end")
        stop = length if end is None else min(length, (first + end) * SYMBOL)
        if stop <= start:
            continue
        count = stop - start
        elapsed = np.arange(count)

        # drift in subcarriers per symbol, phase kept continuous
        position = carrier["index"] + carrier.get("drift", 0.0) * elapsed / SYMBOL
        cycles = np.cumsum((position - FFT_SIZE // 2) / FFT_SIZE)
        phase = carrier.get("phase_deg")
        phase = rng.uniform(0, 2 * np.pi) if phase is None else np.deg2rad(phase)
        tone = np.exp(1j * (2 * np.pi * cycles + phase))
        if carrier.get("kind", "cw") != "cw":
            tone *= narrowband(count, carrier.get("bandwidth", 2.0), rng)

        # power over the noise of one bin, or spread evenly over the band when given per subcarrier
        if "inr_per_subcarrier_db" in carrier:
            ratio = 10.0 ** (carrier["inr_per_subcarrier_db"] / 10.0) * carrier.get("bandwidth", 2.0)
        else:
            ratio = 10.0 ** (carrier["inr_db"] / 10.0)
        power = ratio * noise_power / FFT_SIZE
        stream[start:stop] += np.sqrt(power) * tone
    return stream


@dataclass
class PortSignal:
    port: int
    config: dict
    warmup: int
    maps: np.ndarray
    map_changes: list
    points: np.ndarray
    channel: np.ndarray
    gain: float
    i: np.ndarray
    q: np.ndarray
    signal: np.ndarray
    noise: np.ndarray
    ingress: np.ndarray
    noise_power: np.ndarray
    clipped: int
    noise_profile: np.ndarray = None

    @property
    def sample0(self):
        count = self.maps.shape[0]
        return (self.warmup + np.arange(count)) * SYMBOL - int(self.config["delay"])

    def slots(self):
        return slot_bytes(self.i, self.q)


def generate_port(scenario, port, with_ingress=True):
    config = port_config(scenario, port)
    count = int(config["symbols"])
    first = int(config["warmup"])
    total = first + count + 1
    length = total * SYMBOL

    streams = [np.random.default_rng(np.random.SeedSequence(list(config["port_seed"]) + [part]))
               for part in range(4)]
    data_rng, noise_rng, channel_rng, ingress_rng = streams

    maps, changes = symbol_maps(config)
    tx_maps = np.concatenate((np.repeat(maps[:1], first, axis=0), maps, maps[-1:]))
    channel = channel_per_symbol(config, total, first, channel_rng)

    # symbols with their prefix
    points = np.zeros((total, FFT_SIZE), dtype=np.complex128)
    signal = np.zeros(length, dtype=np.complex128)
    for symbol in range(total):
        points[symbol] = modulate(tx_maps[symbol], symbol - first, data_rng)
        body = np.fft.ifft(to_bins(points[symbol] * channel[symbol])) * np.sqrt(FFT_SIZE)
        signal[symbol * SYMBOL:(symbol + 1) * SYMBOL] = np.concatenate((body[-PREFIX:], body))

    # noise per subcarrier relative to unit transmit power
    baseline = 10.0 ** (-config["snr_db"] / 10.0)
    levels = np.repeat(noise_levels(config, total, first), SYMBOL)
    noise = (noise_rng.normal(size=length) + 1j * noise_rng.normal(size=length)) * np.sqrt(baseline / 2.0)
    noise *= levels

    # The shaped noise of each symbol is made cyclic over its body like the signal, so that
    # every bin of the window holds its index's level without leakage from its neighbours.
    profile = noise_profile(config)
    if config["noise_profile"]:
        body = noise.reshape(total, SYMBOL)[:, PREFIX:]
        body = np.fft.ifft(np.fft.fft(body, axis=-1) * np.sqrt(to_bins(profile)), axis=-1)
        noise = np.concatenate((body[:, -PREFIX:], body), axis=1).reshape(-1)

    ingress = ingress_stream(config, length, first, baseline, ingress_rng)
    if not with_ingress:
        ingress[:] = 0.0

    # fixed gain set by the clean signal and baseline noise
    expected = np.mean(np.abs(points[first:first + count] * channel[first:first + count]) ** 2) + baseline
    gain = FULL_SCALE * 10.0 ** (config["level_dbfs"] / 20.0) / np.sqrt(expected)

    # digitizer offset in LSBs, counted with the ingress
    offset = config["dc_offset"]
    if offset and with_ingress:
        begin = (first + offset.get("start", -first)) * SYMBOL
        ingress[max(begin, 0):] += (offset.get("i", 0.0) + 1j * offset.get("q", 0.0)) / gain
    composite = gain * (signal + noise + ingress)
    i = np.rint(composite.real)
    q = np.rint(composite.imag)
    clipped = int(np.sum((i < -FULL_SCALE) | (i >= FULL_SCALE) | (q < -FULL_SCALE) | (q >= FULL_SCALE)))
    i = np.clip(i, -FULL_SCALE, FULL_SCALE - 1).astype(np.int64)
    q = np.clip(q, -FULL_SCALE, FULL_SCALE - 1).astype(np.int64)

    noise_power = gain ** 2 * baseline * noise_levels(config, total, first) ** 2
    return PortSignal(port, config, first, maps, changes, points, channel, gain, i, q,
                      gain * signal, gain * noise, gain * ingress, noise_power, clipped, profile)


def generate(scenario, with_ingress=True):
    return [generate_port(scenario, port, with_ingress) for port in range(PORTS)]


# digitizer slots

def framing_bits(count, start=0):
    return np.array(FRAMING, dtype=np.int64)[(start + np.arange(count)) % 8]


def slot_bytes(i, q, start=0):
    """Bytes of pairs 0 to 3 for every slot, framing bit in bit 0."""
    i = np.asarray(i, dtype=np.int64) & 0x3FFF
    q = np.asarray(q, dtype=np.int64) & 0x3FFF
    framing = framing_bits(len(i), start)
    pairs = np.stack((i >> 7, i & 0x7F, q >> 7, q & 0x7F), axis=-1)
    return (pairs << 1) | framing[:, None]
