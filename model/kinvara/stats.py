import argparse
import dataclasses
import json
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

from . import fft, frontend, generator, lane

IMPAIRED_DB = 15.0
CLEAN_DB = -10.0
LOOKBACK = 4
FLAG_LIMIT = 4
RELEASE_LIMIT = 16
CLEAN_HOLD = 16
SETTLE = 8
FALSE_LIMIT = 0.01
MER_LIMIT = 0.5
UNIT = 512.0
FFT_SCALE = 128.0

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"


# full chain of one port

def chain_bins(signal):
    i, q = frontend.deframe(signal.slots())
    wi, wq = frontend.window(i, q, signal.sample0, int(signal.config["window"]))
    re, im = fft.index_order(*fft.fft2048_natural(wi, wq))
    return re, im, wi, wq


def ingress_inr(signal):
    index = signal.sample0[:, None] + frontend.WINDOW_START + int(signal.config["window"])
    index = index + np.arange(generator.FFT_SIZE)[None, :]
    bins = generator.to_bins(np.fft.fft(signal.ingress[index], axis=-1)) / FFT_SCALE
    noise = signal.noise_power[signal.warmup:signal.warmup + len(index), None] * signal.noise_profile
    noise = noise * generator.FFT_SIZE / FFT_SCALE ** 2
    with np.errstate(divide="ignore"):
        return 10.0 * np.log10(np.abs(bins) ** 2 / noise)


def port_inputs(scenario, port):
    noisy = generator.generate_port(scenario, port, with_ingress=True)
    quiet = generator.generate_port(scenario, port, with_ingress=False)
    re, im, wi, wq = chain_bins(noisy)
    clean_re, clean_im, _, _ = chain_bins(quiet)
    start = noisy.warmup
    count = noisy.maps.shape[0]
    return {
        "maps": noisy.maps,
        "points": noisy.points[start:start + count],
        "inr": ingress_inr(noisy),
        "re": re, "im": im,
        "clean_re": clean_re, "clean_im": clean_im,
        "samples": (wi, wq),
        "clipped": noisy.clipped,
    }


# lane runs

def unpack(words):
    x_re = (words >> 20) & 0xFFF
    x_im = (words >> 8) & 0xFFF
    x_re = x_re - ((x_re >> 11) << 12)
    x_im = x_im - ((x_im >> 11) << 12)
    return x_re + 1j * x_im


def run_lane(re, im, maps, params):
    count = len(maps)
    state = lane.LaneState()
    flags = np.zeros((count, lane.SIZE), dtype=bool)
    output = np.zeros((count, lane.SIZE), dtype=np.complex128)
    for n in range(count):
        words, trace = lane.process_symbol(state, re[n], im[n], maps[n], n, True, params)
        active = (maps[n] & 3) >= lane.ACTIVE
        flags[n] = trace["flag"]
        output[n, active] = unpack(words)
    return flags, output


# floating-point reference of the same lane

class FloatLane:
    def __init__(self, params):
        self.params = params
        self.g = np.zeros(lane.SIZE, dtype=np.complex128)
        self.gv = np.zeros(lane.SIZE, dtype=bool)
        self.t = np.zeros(lane.SIZE)
        self.tv = np.zeros(lane.SIZE, dtype=bool)
        self.f = np.zeros(lane.SIZE, dtype=bool)
        self.h = np.zeros(lane.SIZE, dtype=np.int64)

    def reference(self, m, unused):
        params = self.params
        chosen, present = lane.nearest_measured(m >= 0)
        clear = present & ~self.f[chosen]
        member = np.where((clear.sum(axis=1) >= 2)[:, None], clear, present)
        mu = np.where(member, m[chosen] / 32.0, 0.0)
        exists = member.sum(axis=1) >= 2
        tone = unused[chosen]
        kinds = (member & tone, member & ~tone) if params.trim_by_kind else (member,)
        limit = np.zeros(member.shape)
        means = []
        for kind in kinds:
            first = np.where(kind, mu, 0.0).sum(axis=1) / np.maximum(kind.sum(axis=1), 1)
            limit = np.where(kind, (first + params.trim)[:, None], limit)
            means.append((first, kind.sum(axis=1)))
        if params.trim_by_kind and params.split:
            (tones, c_tone), (_, c_pilot) = means
            low = (member & ~tone & (mu <= (tones + lane.SPLIT_RISE)[:, None])).any(axis=1)
            apart = (c_tone >= lane.SPLIT_TONES) & (c_pilot >= lane.SPLIT_PILOTS) & ~low
            member = member & (~apart[:, None] | np.where(unused[:, None], tone, ~tone))
        kept = member & (mu <= limit)
        second = np.where(kept, mu, 0.0).sum(axis=1) / np.maximum(kept.sum(axis=1), 1)
        pilots = (member & ~tone).sum(axis=1)
        mixed = exists & (member & tone).any(axis=1) & (pilots > 0) & (pilots < lane.SPLIT_PILOTS)
        return np.where(exists, second * 32.0, -1.0), mixed

    def excess(self, m):
        chosen, present = lane.nearest_measured(m >= 0)
        clear = present & ~self.f[chosen]
        member = np.where((clear.sum(axis=1) >= 2)[:, None], clear, present)
        excess = np.where(self.tv[chosen], m[chosen] - self.t[chosen], 0.0)
        return (excess * member).sum(axis=1), member.sum(axis=1)

    def process(self, y, entries, symbol_index):
        params = self.params
        kind = entries & 3
        active = kind >= lane.ACTIVE
        pilot = active & (((entries >> 2) & 3) == symbol_index % 4)
        s = lane.PILOT_RE + 1j * lane.PILOT_IM

        def log(power):
            return 1024.0 * np.log2(np.maximum(power, 1.0))

        m = np.full(lane.SIZE, -1.0)
        unused = kind == lane.UNUSED
        m[unused] = log(np.abs(y[unused]) ** 2)
        measured = pilot & self.gv
        own = log(np.abs(y - self.g * s / 4) ** 2)

        usable = self.gv & ~self.f
        position = np.arange(lane.SIZE)
        left = np.concatenate(([-1], np.maximum.accumulate(np.where(usable, position, -1))[:-1]))
        right = np.concatenate((np.minimum.accumulate(np.where(usable, position, lane.SIZE)[::-1])[::-1][1:],
                                [lane.SIZE]))
        has_left = (left >= 0) & (position - left <= lane.SPAN)
        has_right = (right < lane.SIZE) & (right - position <= lane.SPAN)
        g_left = self.g[np.clip(left, 0, lane.SIZE - 1)]
        g_right = self.g[np.clip(right, 0, lane.SIZE - 1)]
        g_int = np.where(has_left & has_right, (g_left + g_right) / 2, np.where(has_left, g_left, g_right))
        interpolated = log(np.abs(y - g_int * s / 4) ** 2)
        use_int = measured & self.f & (has_left | has_right) & (interpolated < own)
        m[measured] = np.where(use_int, interpolated, own)[measured]

        # residual less the mean residual of the pair, each turned to this pilot
        error = y - self.g * s / 4
        pair = np.zeros(lane.SIZE, dtype=np.complex128)
        count = np.zeros(lane.SIZE)
        for offset in (-lane.PAIR_STEP, lane.PAIR_STEP):
            other = np.clip(position + offset, 0, lane.SIZE - 1)
            found = measured & measured[other] & (position + offset >= 0) & (position + offset < lane.SIZE)
            pair += np.where(found, error[other] * np.conj(s[other]) * s / 2, 0.0)
            count += found
        paired = measured & (count > 0)
        m_pair = log(np.abs(error - pair / np.maximum(count, 1)) ** 2)
        excess = 1024.0 * np.log2(1 + 1 / np.maximum(count, 1))

        r, mixed = self.reference(m, unused)
        update = (m >= 0) & (r >= 0)
        prior = np.where(self.tv, self.t, r)
        slow = np.clip(prior + (m - prior) / 2 ** params.k_s, 0, lane.T_MAX)
        fast = np.clip(prior + (m - prior) / 2 ** params.k_f, 0, lane.T_MAX)
        shared = paired & ~self.f & mixed & (m_pair < r + params.a_on + excess) & bool(params.shared)
        onset = ~self.f & ~shared & (fast >= r + params.a_on)
        release = self.f & (fast < r + params.a_off) & update
        flag = np.where(update, (self.f & ~release) | onset, self.f)
        total, count = self.excess(m)
        lifted = total >= self.params.common_rise * count
        dropped = total <= -self.params.common_fall * count
        self.t = np.where(update, np.where(release, r + params.trim_bias, np.where(flag, fast, slow)), self.t)
        self.tv = self.tv | update

        z = 2 * y * np.conj(s)
        load = pilot & ~self.gv
        smooth = pilot & self.gv & ~flag & ~release
        g = np.where(load, z, self.g)
        g = np.where(smooth, self.g + (z - self.g) / 4, g)
        self.g = np.where(pilot & release & use_int, g_int, g)
        self.gv = self.gv | load

        nearby, self.h = lane.spread_and_track(update, m, r, self.f, self.h, params, shared)
        self.f = flag
        shown = flag | (nearby >= 0)
        ceiling = r + params.trim_bias
        if params.lowered:
            ceiling = np.maximum(self.t + total / np.maximum(count, 1), ceiling)
        capped = np.where((r >= 0) & dropped & ~flag, np.minimum(self.t, ceiling), self.t)
        noise = np.maximum(capped, nearby)
        noise = np.where(r >= 0, np.maximum(noise, np.where(lifted, r + params.trim_bias, r - params.floor)), noise)

        weight_noise = noise
        if params.weight_cap:
            spread = np.where((r >= 0) & (nearby >= 0), np.minimum(nearby, r + params.a_on), nearby)
            weight_noise = np.maximum(capped, spread)
            weight_noise = np.where(r >= 0, np.maximum(weight_noise, np.where(lifted, r + params.trim_bias,
                                                                          r - params.floor)), weight_noise)

        level = log(np.abs(self.g) ** 2) - lane.STORE_LOG
        q = level - (weight_noise + params.noise_bias)
        weight = np.where(self.tv, -1024.0 * np.log2(1 + 2.0 ** (-q / 1024.0)), 0.0)
        x = y * np.conj(self.g) * 2.0 ** ((lane.LAMBDA_UNIT - level + weight) / 1024.0)
        return np.where(self.gv, x, 0.0), shown


def run_float_lane(bins, maps, params):
    model = FloatLane(params)
    output = np.zeros(bins.shape, dtype=np.complex128)
    flags = np.zeros(bins.shape, dtype=bool)
    for n in range(len(maps)):
        output[n], flags[n] = model.process(bins[n], maps[n], n)
    return flags, output


# truth from the ingress alone

def truth(inr, maps):
    count = len(maps)
    active = (maps & 3) >= lane.ACTIVE
    impaired = (inr >= IMPAIRED_DB) & active
    quiet = inr < CLEAN_DB

    # clean for this symbol and the four before it
    recent = quiet.copy()
    for back in range(1, LOOKBACK + 1):
        recent[back:] &= quiet[:-back]

    # a subcarrier that was ever impaired waits out the hold
    ever = np.maximum.accumulate(impaired, axis=0)
    held = quiet.copy()
    for back in range(1, CLEAN_HOLD):
        held[back:] &= quiet[:-back]
    clean = active & recent & (~ever | held)
    return impaired, clean


def flag_events(impaired, flags, first, inr, maps):
    count = len(impaired)
    latencies, misses, seen, unchecked = [], 0, 0, 0
    onset = impaired.copy()
    onset[1:] &= ~impaired[:-1]
    for n, k in zip(*np.nonzero(onset)):
        if n < first:
            continue
        if n + FLAG_LIMIT > count:
            unchecked += 1
            continue
        hit = np.nonzero(flags[n:, k])[0]
        delay = int(hit[0]) if len(hit) else count - n
        latencies.append(delay)
        if delay >= FLAG_LIMIT:
            misses += 1

            # the subcarrier's own pilot saw the ingress at or above the limit
            visit = n + (((int(maps[n, k]) >> 2) & 3) - n) % 4
            seen += bool(inr[visit, k] >= IMPAIRED_DB)
    return latencies, misses, seen, unchecked


def ingress_ends(inr):
    # an end has RELEASE_LIMIT symbols without ingress after it, or the end of the run
    present = inr >= CLEAN_DB
    quiet_after = np.ones_like(present)
    for step in range(1, RELEASE_LIMIT + 1):
        quiet_after[:-step] &= ~present[step:]
    return present & quiet_after


def release_events(impaired, flags, first, inr):
    count = len(impaired)
    ends = ingress_ends(inr)

    latencies, misses, unchecked = [], 0, 0
    for k in np.nonzero(impaired.any(axis=0))[0]:
        previous = -1
        for n in np.nonzero(ends[:, k])[0]:
            judged = impaired[previous + 1:n + 1, k].any() and n >= first
            previous = n
            if not judged:
                continue
            if n + RELEASE_LIMIT >= count:
                unchecked += 1
                continue
            clear = np.nonzero(~flags[n + 1:, k])[0]
            delay = int(clear[0]) + 1 if len(clear) else int(count - n)
            latencies.append(delay)
            misses += int(delay > RELEASE_LIMIT)
    return latencies, misses, unchecked


def last_impaired_events(impaired, flags, first, inr):
    count = len(impaired)
    latencies, misses, ended, unchecked = [], 0, 0, 0
    last = impaired.copy()
    last[:-1] &= ~impaired[1:]
    for n, k in zip(*np.nonzero(last)):
        if n < first:
            continue
        if n + RELEASE_LIMIT >= count:
            unchecked += 1
            continue
        after = slice(n + 1, n + RELEASE_LIMIT + 1)
        if impaired[after, k].any():
            continue
        clear = np.nonzero(~flags[n + 1:, k])[0]
        delay = int(clear[0]) + 1 if len(clear) else count - n
        latencies.append(delay)
        if delay > RELEASE_LIMIT:
            misses += 1

            # the ingress left the subcarrier altogether
            ended += bool((inr[after, k] < CLEAN_DB).all())
    return latencies, misses, ended, unchecked


def port_figures(inputs, params):
    maps = inputs["maps"]
    count = len(maps)
    impaired, clean = truth(inputs["inr"], maps)
    flags, output = run_lane(inputs["re"], inputs["im"], maps, params)
    clean_flags, clean_output = run_lane(inputs["clean_re"], inputs["clean_im"], maps, params)

    settled = np.arange(count)[:, None] >= SETTLE
    symbol = np.arange(count)[:, None]
    pilot = (((maps >> 2) & 3) == symbol % 4) & ((maps & 3) >= lane.ACTIVE)
    counted = clean & settled
    data = counted & ~pilot

    sent = UNIT * inputs["points"]
    flag_latency, flag_misses, flag_seen, flag_open = flag_events(impaired, flags, SETTLE, inputs["inr"], maps)
    release_latency, release_misses, release_open = release_events(impaired, flags, SETTLE, inputs["inr"])
    last_latency, last_misses, last_ended, last_open = last_impaired_events(
        impaired, flags, SETTLE, inputs["inr"])
    active = ((maps & 3) >= lane.ACTIVE) & settled
    return {
        "flag_latency": flag_latency, "flag_misses": flag_misses, "flag_seen": flag_seen,
        "flag_unchecked": flag_open,
        "release_latency": release_latency, "release_misses": release_misses,
        "release_unchecked": release_open,
        "last_latency": last_latency, "last_misses": last_misses, "last_ended": last_ended,
        "last_unchecked": last_open,
        "clean": int(counted.sum()), "false": int((flags & counted).sum()),
        "quiet_active": int(active.sum()), "quiet_false": int((clean_flags & active).sum()),
        "impaired": int((impaired & settled).sum()),
        "data": int(data.sum()),
        "power": float(np.sum(np.abs(sent[data]) ** 2)),
        "error": float(np.sum(np.abs(output[data] - sent[data]) ** 2)),
        "quiet_error": float(np.sum(np.abs(clean_output[data] - sent[data]) ** 2)),
        "clipped": inputs["clipped"],
    }


# word widths against the floating-point reference

def float_bins(signal, samples=None):
    index = signal.sample0[:, None] + frontend.WINDOW_START + int(signal.config["window"])
    index = index + np.arange(generator.FFT_SIZE)[None, :]
    if samples is None:
        stream = signal.signal + signal.noise + signal.ingress
        frames = stream[index]
    else:
        frames = samples[0] + 1j * samples[1]
    return generator.to_bins(np.fft.fft(frames, axis=-1)) / FFT_SCALE


def mer(output, sent, mask):
    error = np.sum(np.abs(output[mask] - sent[mask]) ** 2)
    return 10 * np.log10(np.sum(np.abs(sent[mask]) ** 2) / error)


def width_job(job):
    scenario, seed, port, params, with_ingress = job
    scenario = dict(scenario, seed=seed)
    signal = generator.generate_port(scenario, port, with_ingress=with_ingress)
    re, im, wi, wq = chain_bins(signal)
    maps = signal.maps
    count = len(maps)
    sent = UNIT * signal.points[signal.warmup:signal.warmup + count]
    _, clean = truth(ingress_inr(signal), maps)
    symbol = np.arange(count)[:, None]
    pilot = (((maps >> 2) & 3) == symbol % 4) & ((maps & 3) >= lane.ACTIVE)
    data = clean & ~pilot & (symbol >= SETTLE)

    # fixed chain with its word maxima
    state = lane.LaneState()
    fixed = np.zeros((count, lane.SIZE), dtype=np.complex128)
    fixed_flags = np.zeros((count, lane.SIZE), dtype=bool)
    peaks = {"bins": 0, "store": 0, "product": 0, "measurement": 0, "tracked": 0, "output": 0}
    saturated = 0
    for n in range(count):
        words, trace = lane.process_symbol(state, re[n], im[n], maps[n], n, True, params)
        active = (maps[n] & 3) >= lane.ACTIVE
        fixed[n, active] = unpack(words)
        fixed_flags[n] = trace["flag"]
        g_re, g_im = trace["g_re"], trace["g_im"]
        p_re = re[n] * g_re + im[n] * g_im
        p_im = im[n] * g_re - re[n] * g_im
        sigma = np.maximum(0, lane.bitlen(np.maximum(np.abs(p_re), np.abs(p_im))) - 17)
        p_re = lane.sat(lane.round_shift(p_re, sigma), 18)
        peaks["bins"] = max(peaks["bins"], int(np.abs(re[n]).max()), int(np.abs(im[n]).max()))
        peaks["store"] = max(peaks["store"], int(np.abs(g_re).max()), int(np.abs(g_im).max()))
        peaks["product"] = max(peaks["product"], int(np.abs(p_re[active]).max()))
        peaks["measurement"] = max(peaks["measurement"], int(trace["m"].max()))
        peaks["tracked"] = max(peaks["tracked"], int(trace["t"].max()))
        if n >= SETTLE:
            part = np.maximum(np.abs(fixed[n].real), np.abs(fixed[n].imag))
            peaks["output"] = max(peaks["output"], int(part[data[n]].max()) if data[n].any() else 0)
            saturated += int((part[data[n]] >= 2047).sum())

    # float lane on the fixed bins, on a float FFT of the 14-bit samples, and on float samples
    fixed_bins = re + 1j * im
    digitized = float_bins(signal, (wi, wq))
    ideal = float_bins(signal)
    lane_float_flags, lane_float = run_float_lane(fixed_bins.astype(np.complex128), maps, params)
    _, fft_float = run_float_lane(digitized, maps, params)
    _, all_float = run_float_lane(ideal, maps, params)

    noise_bin = np.sqrt(signal.noise_power[signal.warmup] * generator.FFT_SIZE) / FFT_SCALE
    active = (maps & 3) >= lane.ACTIVE
    return {
        "mer": {"fixed": mer(fixed, sent, data), "float lane": mer(lane_float, sent, data),
                "float FFT and lane": mer(fft_float, sent, data), "float": mer(all_float, sent, data)},
        "errors": {"fft": float(np.sqrt(np.mean(np.abs(fixed_bins - digitized) ** 2))),
                   "digitizer": float(np.sqrt(np.mean(np.abs(digitized - ideal) ** 2))),
                   "noise": float(noise_bin),
                   "output": float(np.sqrt(np.mean(np.abs(fixed[data] - lane_float[data]) ** 2)))},
        "flag_difference": float(np.mean(fixed_flags[active] != lane_float_flags[active])),
        "peaks": peaks, "saturated": saturated, "words": int(data.sum()), "ingress": with_ingress,
        "scenario": scenario["name"], "seed": seed, "port": port,
    }


def width_report(results):
    lines = []
    for with_ingress in (False, True):
        chosen = [item for item in results if item["ingress"] == with_ingress]
        if not chosen:
            continue
        label = "with ingress" if with_ingress else "ingress-free"
        words = sum(item["words"] for item in chosen)
        lines.append(f"{label}, {len(chosen)} port runs, {words} clean data words")
        for name in chosen[0]["mer"]:
            values = np.array([item["mer"][name] for item in chosen])
            lines.append(f"  MER {name:20s} {values.mean():6.2f} dB (worst port {values.min():.2f})")
        loss = np.array([item["mer"]["float lane"] - item["mer"]["fixed"] for item in chosen])
        lines.append(f"  lane arithmetic loss  {loss.mean():.3f} dB (largest {loss.max():.3f})")
        errors = {key: np.sqrt(np.mean([item["errors"][key] ** 2 for item in chosen]))
                  for key in chosen[0]["errors"]}
        lines.append(f"  FFT error {errors['fft']:.3f} LSB RMS, digitizer {errors['digitizer']:.3f}, "
                     f"noise per bin {errors['noise']:.1f}, output error {errors['output']:.2f}")
        difference = np.mean([item["flag_difference"] for item in chosen])
        lines.append(f"  flags differing from the float lane {100 * difference:.3f} %")
        peaks = {key: max(item["peaks"][key] for item in chosen) for key in chosen[0]["peaks"]}
        saturated = sum(item["saturated"] for item in chosen)
        lines.append(f"  peaks {peaks}, saturated output parts {saturated}")
    return "\n".join(lines)


# scenarios and jobs

def load_cases(patterns="stats_*.json"):
    patterns = [patterns] if isinstance(patterns, str) else patterns
    paths = {path for pattern in patterns for path in CASES.glob(pattern)}
    return [generator.load_scenario(path) for path in sorted(paths)]


def run_job(job):
    scenario, seed, port, params = job
    scenario = dict(scenario, seed=seed)
    figures = port_figures(port_inputs(scenario, port), params)
    figures.update(scenario=scenario["name"], seed=seed, port=port)
    return figures


def combine(results):
    total = {key: 0 for key in ("flag_misses", "flag_seen", "flag_unchecked", "release_misses",
                                "release_unchecked", "last_misses", "last_ended", "last_unchecked",
                                "clean", "false", "quiet_active", "quiet_false", "impaired", "data",
                                "clipped")}
    total.update(power=0.0, error=0.0, quiet_error=0.0, flag_latency=[], release_latency=[],
                 last_latency=[])
    for figures in results:
        for key, value in total.items():
            if isinstance(value, list):
                value.extend(figures[key])
            else:
                total[key] = value + figures[key]
    return total


def summary(total):
    mer = 10 * np.log10(total["power"] / total["error"]) if total["error"] else float("inf")
    quiet_mer = 10 * np.log10(total["power"] / total["quiet_error"]) if total["quiet_error"] else float("inf")
    flags = np.array(total["flag_latency"] or [0])
    releases = np.array(total["release_latency"] or [0])
    last = np.array(total["last_latency"] or [0])
    return {
        "flag_events": len(total["flag_latency"]), "flag_misses": total["flag_misses"],
        "flag_seen": total["flag_seen"],
        "flag_worst": int(flags.max()), "flag_unchecked": total["flag_unchecked"],
        "release_events": len(total["release_latency"]), "release_misses": total["release_misses"],
        "release_worst": int(releases.max()), "release_unchecked": total["release_unchecked"],
        "last_events": len(total["last_latency"]), "last_misses": total["last_misses"],
        "last_ended": total["last_ended"], "last_worst": int(last.max()),
        "last_unchecked": total["last_unchecked"],
        "clean": total["clean"], "false": total["false"],
        "false_rate": total["false"] / max(total["clean"], 1),
        "quiet_false_rate": total["quiet_false"] / max(total["quiet_active"], 1),
        "data": total["data"], "mer_db": mer, "quiet_mer_db": quiet_mer,
        "mer_loss_db": quiet_mer - mer, "impaired": total["impaired"], "clipped": total["clipped"],
    }


def verdict(figures):
    # a scenario without ingress has no onset or end to judge, so its latencies pass as n/a
    quiet = figures["impaired"] == 0 and figures["flag_events"] == 0 and figures["release_events"] == 0
    return {
        "flag latency": None if quiet else figures["flag_events"] > 0 and figures["flag_misses"] == 0,
        "release": None if quiet else figures["release_events"] > 0 and figures["release_misses"] == 0,
        "false flags": figures["clean"] > 0 and figures["false_rate"] < FALSE_LIMIT,
        "MER": figures["data"] > 0 and figures["mer_loss_db"] <= MER_LIMIT,
    }


def mark(value):
    return "n/a, no ingress" if value is None else "pass" if value else "FAIL"


def report(name, figures, seeds):
    passed = verdict(figures)
    seeds = " ".join(str(seed) for seed in seeds)
    lines = [
        f"{name} (seeds {seeds})",
        f"  flag latency  {figures['flag_misses']} of {figures['flag_events']} onsets late "
        f"({figures['flag_seen']} seen by the own pilot)  {mark(passed['flag latency'])}",
        f"  release       {figures['release_misses']} of {figures['release_events']} ends late, "
        f"worst {figures['release_worst']} symbols  {mark(passed['release'])}",
        f"                {figures['last_misses']} of {figures['last_events']} late against the last "
        f"impaired symbol ({figures['last_ended']} after the ingress left)",
        f"  false flags   {figures['false']} of {figures['clean']} clean subcarrier-symbols, "
        f"{100 * figures['false_rate']:.3f} %  {mark(passed['false flags'])}",
        f"  MER           {figures['mer_db']:.2f} dB against {figures['quiet_mer_db']:.2f} dB without ingress, "
        f"loss {figures['mer_loss_db']:.3f} dB over {figures['data']} words  "
        f"{mark(passed['MER'])}",
    ]
    return "\n".join(lines), all(value is not False for value in passed.values())


def parameters(arguments):
    fields = {field.name for field in dataclasses.fields(lane.LaneParams)}
    return lane.LaneParams(**{name: value for name, value in vars(arguments).items()
                              if name in fields and value is not None})


def add_run_arguments(parser):
    parser.add_argument("--cases", nargs="+", default=["stats_*.json"], help="scenario files in tests/cases")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--ports", type=int, nargs="+", default=[0, 1, 2, 3])
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--json", help="write the figures to this file")
    for field in dataclasses.fields(lane.LaneParams):
        parser.add_argument("--" + field.name.replace("_", "-"), dest=field.name, type=int)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m kinvara.stats")
    add_run_arguments(parser)
    parser.add_argument("--widths", action="store_true", help="compare the word widths with a float reference")
    arguments = parser.parse_args(argv)

    params = parameters(arguments)
    scenarios = load_cases(arguments.cases)
    if not scenarios:
        sys.exit(f"no scenario matches {' '.join(arguments.cases)} in {CASES}")
    if arguments.widths:
        jobs = [(scenario, seed, port, params, with_ingress) for scenario in scenarios
                for seed in arguments.seeds for port in arguments.ports for with_ingress in (False, True)]
        with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
            results = list(pool.map(width_job, jobs))
        print(f"parameters {dataclasses.asdict(params)}")
        print(width_report(results))
        if arguments.json:
            Path(arguments.json).write_text(json.dumps(results, indent=1))
        return 0

    jobs = [(scenario, seed, port, params) for scenario in scenarios
            for seed in arguments.seeds for port in arguments.ports]
    with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(run_job, jobs))

    print(f"parameters {dataclasses.asdict(params)}")
    passed = True
    record = {"parameters": dataclasses.asdict(params), "scenarios": {}}
    for scenario in scenarios:
        chosen = [figures for figures in results if figures["scenario"] == scenario["name"]]
        figures = summary(combine(chosen))
        text, ok = report(scenario["name"], figures, arguments.seeds)
        print(text)
        record["scenarios"][scenario["name"]] = figures
    figures = summary(combine(results))
    text, passed = report("all scenarios", figures, arguments.seeds)
    print(text)
    record["all"] = figures
    if arguments.json:
        Path(arguments.json).write_text(json.dumps(record, indent=1))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
