import argparse
import dataclasses
import json
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

from . import frontend, generator, lane, stats

STEP = 256
BIAS_LIMIT = 0.5
CONFIDENCE_LIMIT = 1.0
HIGH_LIMIT = stats.FLAG_LIMIT + 4
AFTER_EVENT = stats.RELEASE_LIMIT
AFTER_STEP = 60
QUIET_DB = 3.0

# clean words of symbols whose stores and T have had 24 pilot visits since the start
SETTLED = 96

CLASSES = ("clean, from 96", "clean, before 96", "burst symbol", "after burst, own phase",
           "after burst, other phases", "ingress", "weak ingress", "after ingress end", "after release",
           "after noise step", "noise ramp", "quiet index")
CONVENTION = "error = LLR scale - true scale in steps, positive when the scale is above the truth (over-confident)"


# true LLR scale
#
# The channel c of a bin is the signal's own bin through the window, over the point sent,
# and a bin of the FFT model holds the stream's DFT over 128. The store holds the channel
# over sqrt(2) in quarter LSBs, so a word is equalized by g = G/(2*sqrt(2)), and for points
# of unit power its error X - x = ((c - g)*x + w)/g has the power (|g - c|^2 + noise)/|g|^2.
# The noise is that of the bin (steps, bursts, ramps and profile) plus the ingress of the
# bin. q = log2(SNR) - 1 as in the lane, because L_G is half the store's channel power.
#
# The settled truth counts the noise 8/7 times against the true channel, the error of a
# store settled with weight 1/4, and the thermal truth the noise alone.
TRUTHS = ("store", "settled", "thermal")


def true_scale(channel, store, noise, params, truth="store"):
    estimate = store / (2.0 * np.sqrt(2.0))
    if truth == "store":
        signal = np.abs(estimate) ** 2
        noise = np.abs(estimate - channel) ** 2 + noise
    elif truth == "settled":
        signal = np.abs(channel) ** 2
        noise = noise * 8.0 / 7.0
    else:
        signal = np.abs(channel) ** 2
    with np.errstate(divide="ignore"):
        q = 1024.0 * (np.log2(signal / noise) - 1.0)
    return np.clip(np.floor((q + params.llr_offset) / STEP), 0, 63).astype(np.int64), noise


def channel_bins(signal):
    count = len(signal.maps)
    index = signal.sample0[:, None] + frontend.WINDOW_START + int(signal.config["window"])
    frames = signal.signal[index + np.arange(generator.FFT_SIZE)[None, :]]
    bins = generator.to_bins(np.fft.fft(frames, axis=-1)) / stats.FFT_SCALE
    points = signal.points[signal.warmup:signal.warmup + count]
    sent = np.abs(points) > 0
    return np.where(sent, bins / np.where(sent, points, 1.0), 0.0)


def noise_bins(signal, inr):
    """Noise power of every bin, without and with the ingress of the bin."""
    count = len(signal.maps)
    thermal = signal.noise_power[signal.warmup:signal.warmup + count, None] * signal.noise_profile
    thermal = thermal * generator.FFT_SIZE / stats.FFT_SCALE ** 2
    return thermal, thermal * (1.0 + 10.0 ** (inr / 10.0))


def lane_run(re, im, maps, params):
    count = len(maps)
    state = lane.LaneState()
    scale = np.full((count, lane.SIZE), -1, dtype=np.int64)
    gv = np.zeros((count, lane.SIZE), dtype=bool)
    flag = np.zeros((count, lane.SIZE), dtype=bool)
    held = np.zeros((count, lane.SIZE), dtype=bool)
    t = np.zeros((count, lane.SIZE), dtype=np.int64)
    g = np.zeros((count, lane.SIZE), dtype=np.complex128)
    for n in range(count):
        words, trace = lane.process_symbol(state, re[n], im[n], maps[n], n, True, params)
        active = (maps[n] & 3) >= lane.ACTIVE
        scale[n, active] = (words >> 2) & 63
        gv[n] = trace["gv"]
        flag[n] = trace["flag"]
        held[n] = trace["f"]
        t[n] = np.where(trace["tv"], trace["t"], -1)
        g[n] = trace["g_re"] + 1j * trace["g_im"]
    l_g = lane.lg(g.real.astype(np.int64) ** 2 + g.imag.astype(np.int64) ** 2) - lane.STORE_LOG
    return {"scale": scale, "gv": gv, "flag": flag, "held": held, "t": t, "g": g, "l_g": l_g}


# scenario variants without an event

def with_key(scenario, key, value):
    scenario = dict(scenario, **{key: value})
    if "ports" in scenario:
        scenario["ports"] = [{name: item for name, item in entry.items() if name != key}
                             for entry in scenario["ports"]]
    return scenario


def noise_events(config, count):
    """Bursts and steps of a port as (symbol, kind, db), in symbol order."""
    events = []
    for burst in config["noise_burst"]:
        events += [(symbol, "burst", float(burst["db"])) for symbol in generator.burst_symbols(burst, count)]
    for step in config["noise_step"]:
        if 0 <= step["symbol"] < count:
            events.append((int(step["symbol"]), "step", float(step["db"])))
    return sorted(events)


def twin(scenario, config, kind, db):
    if kind == "burst":
        return with_key(scenario, "noise_burst", [])
    return with_key(scenario, "noise_step", [{"symbol": -int(config["warmup"]), "db": db}])


# word classes

def after(mask, length):
    """Symbols 1 to length after every set entry of mask, along axis 0."""
    spread = np.zeros_like(mask)
    for shift in range(1, length + 1):
        spread[shift:] |= mask[:-shift]
    return spread


def after_end_mask(impaired, inr):
    count = len(impaired)
    ends = stats.ingress_ends(inr)
    mask = np.zeros_like(impaired)
    for k in np.nonzero(impaired.any(axis=0))[0]:
        previous = -1
        for n in np.nonzero(ends[:, k])[0]:
            if impaired[previous + 1:n + 1, k].any():
                mask[n + 1:min(n + 1 + AFTER_EVENT, count), k] = True
            previous = n
    return mask


def quiet_mask(maps, profile):
    """Active indices whose noise lies QUIET_DB or more below the mean noise of the active
    indices within REACH."""
    mask = np.zeros(maps.shape, dtype=bool)
    if np.all(profile == 1.0):
        return mask
    kernel = np.ones(2 * lane.REACH + 1)
    for n, entries in enumerate(maps):
        active = (entries & 3) >= lane.ACTIVE
        local = np.convolve(np.where(active, profile, 0.0), kernel, "same")
        local /= np.maximum(np.convolve(active.astype(float), kernel, "same"), 1.0)
        mask[n] = active & (10.0 * np.log10(profile) <= 10.0 * np.log10(np.maximum(local, 1e-12)) - QUIET_DB)
    return mask


def word_classes(maps, inr, run, config, profile):
    count = len(maps)
    impaired, clean = stats.truth(inr, maps)
    symbol = np.arange(count)[:, None]
    active = (maps & 3) >= lane.ACTIVE
    phase = (maps >> 2) & 3
    pilot = active & (phase == symbol % 4)
    word = active & ~pilot & (symbol >= stats.SETTLE) & run["gv"]
    present = inr >= stats.CLEAN_DB

    # bursts, and the 16 symbols after each on its own pilot phase and on the others
    burst = np.zeros((count, 1), dtype=bool)
    own = np.zeros_like(active)
    near = np.zeros_like(active)
    for n, kind, _ in noise_events(config, count):
        if kind == "burst":
            burst[n] = True
            span = slice(n + 1, n + 1 + AFTER_EVENT)
            near[span] = True
            own[span] |= phase[span] == n % 4
    own &= ~burst
    other = near & ~own & ~burst

    # steps, ramps and the releases of the tracker
    stepped = np.zeros((count, 1), dtype=bool)
    for step in config["noise_step"]:
        stepped[max(int(step["symbol"]), 0):max(int(step["symbol"]) + AFTER_STEP, 0)] = True
    ramped = np.zeros((count, 1), dtype=bool)
    for ramp in config["noise_ramp"]:
        stop = int(ramp["symbol"]) + int(ramp["symbols"]) + AFTER_STEP
        ramped[max(int(ramp["symbol"]), 0):max(stop, 0)] = True
    release = np.zeros_like(run["held"])
    release[1:] = run["held"][:-1] & ~run["held"][1:]
    released = after(release, AFTER_EVENT)
    ended = after_end_mask(impaired, inr)
    quiet = quiet_mask(maps, profile)

    event = burst | own | other | stepped | ramped | released | ended | quiet
    calm = word & clean & ~event
    masks = {
        "clean, from 96": calm & (symbol >= SETTLED),
        "clean, before 96": calm & (symbol < SETTLED),
        "burst symbol": word & clean & burst,
        "after burst, own phase": word & clean & own,
        "after burst, other phases": word & clean & other,
        "ingress": word & impaired,
        "weak ingress": word & present & ~impaired,
        "after ingress end": word & ended & ~present,
        "after release": word & released,
        "after noise step": word & clean & stepped,
        "noise ramp": word & clean & ramped,
        "quiet index": word & clean & quiet,
    }
    return masks, impaired, clean


# figures of one port run

def tally(error):
    error = np.asarray(error, dtype=np.float64)
    return {"words": int(error.size), "sum": float(error.sum()), "square": float((error ** 2).sum()),
            "positive": float(np.maximum(error, 0).sum()), "negative": float(np.minimum(error, 0).sum()),
            "above": int((error > 1).sum()), "below": int((error < -1).sum())}


def class_tallies(error, masks):
    return {name: tally(error[masks[name]]) for name in CLASSES}


def runs_along_symbols(mask):
    """First symbol and length of every run of set entries along axis 0, with its column."""
    padded = np.concatenate((np.zeros((1, mask.shape[1]), bool), mask, np.zeros((1, mask.shape[1]), bool)))
    edges = np.diff(padded.astype(np.int8), axis=0)
    starts = np.argwhere(edges.T == 1)
    stops = np.argwhere(edges.T == -1)
    return [(int(column), int(start), int(stop - start))
            for (column, start), (_, stop) in zip(starts, stops)]


def settle_times(run, events, twins, clean, stop_all):
    """Settle time of every clean subcarrier after each event of one kind and level."""
    figures = {}
    for position, (symbol, kind, db) in enumerate(events):
        if symbol < stats.SETTLE:
            continue
        stop = events[position + 1][0] if position + 1 < len(events) else stop_all
        start = symbol + 1 if kind == "burst" else symbol
        if stop - start < 2:
            continue
        span = slice(symbol, stop)
        chosen = clean[span].all(axis=0) & run["gv"][symbol] & (run["scale"][symbol] >= 0)
        deviation = np.abs(run["scale"][start:stop] - twins[position]["scale"][start:stop])[:, chosen] > 1
        off = deviation.any(axis=0)
        last = np.where(off, deviation.shape[0] - 1 - np.argmax(deviation[::-1], axis=0), -1)
        label = f"{kind} {db:+.0f} dB"
        entry = figures.setdefault(label, {"times": [], "open": 0, "window": 0})
        entry["times"] += (last + 1).tolist()
        entry["open"] += int((last == deviation.shape[0] - 1).sum())
        entry["window"] = max(entry["window"], stop - start)
    return figures


def tracker_bias(run, word_noise, bin_noise, channel, maps, clean, params):
    """Mean error of T + NOISE_BIAS against the truth's noise of the word on active indices and
    the bin noise on unused ones, and of L_G against half the channel power, in steps, on
    clean unflagged indices."""
    settled = np.arange(len(maps))[:, None] >= stats.SETTLE
    unused = (maps & 3) == lane.UNUSED
    active = (maps & 3) >= lane.ACTIVE
    quiet = run["t"] >= 0
    with np.errstate(divide="ignore"):
        error_word = (run["t"] + params.noise_bias - 1024.0 * np.log2(word_noise)) / STEP
        error_bin = (run["t"] + params.noise_bias - 1024.0 * np.log2(bin_noise)) / STEP
        error_g = (run["l_g"] - 1024.0 * np.log2(np.abs(channel) ** 2 / 2.0)) / STEP
    chosen = active & clean & settled & quiet & ~run["flag"] & run["gv"]
    free = unused & settled & quiet & ~run["flag"]
    return {"active_t": tally(error_word[chosen]), "unused_t": tally(error_bin[free]),
            "store": tally(error_g[chosen])}


def plain(config):
    return not any(config[key] for key in ("noise_burst", "noise_step", "noise_ramp", "channel_change"))


def port_job(job):
    scenario, seed, port, params, truth_name = job
    scenario = dict(scenario, seed=seed)
    config = generator.port_config(scenario, port)
    signal = generator.generate_port(scenario, port, with_ingress=True)
    re, im, _, _ = stats.chain_bins(signal)
    inr = stats.ingress_inr(signal)
    maps = signal.maps
    count = len(maps)
    run = lane_run(re, im, maps, params)
    channel = channel_bins(signal)
    thermal, noise = noise_bins(signal, inr)
    truth, word_noise = true_scale(channel, run["g"], noise, params, truth_name)
    error = run["scale"] - truth

    masks, impaired, clean = word_classes(maps, inr, run, config, signal.noise_profile)
    figures = class_tallies(error, masks)

    # scale above the truth on impaired subcarriers
    active = (maps & 3) >= lane.ACTIVE
    settled = np.arange(count)[:, None] >= stats.SETTLE
    high = active & settled & run["gv"] & impaired & (error > 1)
    runs = runs_along_symbols(high)
    long_runs = [{"scenario": scenario["name"], "seed": seed, "port": port, "index": k, "first": n,
                  "length": length, "excess": int(error[n:n + length, k].max()),
                  "flagged": int(run["flag"][n:n + length, k].sum())}
                 for k, n, length in runs if length > HIGH_LIMIT]

    # settle times against the same noise without the event
    events = noise_events(config, count)
    others = {}
    twins = []
    for _, kind, db in events:
        key = (kind, db) if kind == "step" else (kind, 0.0)
        if key not in others:
            variant = generator.generate_port(twin(scenario, config, kind, db), port, with_ingress=True)
            others[key] = lane_run(*stats.chain_bins(variant)[:2], maps, params)
        twins.append(others[key])
    settle = settle_times(run, events, twins, clean & active, count)

    return {"scenario": scenario["name"], "seed": seed, "port": port, "snr_db": float(config["snr_db"]),
            "plain": plain(config), "classes": figures, "high_words": int(high.sum()),
            "impaired_words": int((active & settled & run["gv"] & impaired).sum()),
            "runs": [length for _, _, length in runs], "long_runs": long_runs, "settle": settle,
            "bias": tracker_bias(run, word_noise, noise, channel, maps, clean, params)}


# summaries

def merge(tallies):
    total = {"words": 0, "sum": 0.0, "square": 0.0, "positive": 0.0, "negative": 0.0, "above": 0, "below": 0}
    for item in tallies:
        for key in total:
            total[key] += item[key]
    return total


def moments(total):
    words = max(total["words"], 1)
    return {"words": total["words"], "mean": total["sum"] / words,
            "rms": float(np.sqrt(total["square"] / words)),
            "over": total["positive"] / words, "under": total["negative"] / words,
            "above": total["above"] / words, "below": total["below"] / words}


def class_figure(results, name):
    return moments(merge([item["classes"][name] for item in results]))


def group(results):
    classes = {name: class_figure(results, name) for name in CLASSES}
    bias = {name: moments(merge([item["bias"][name] for item in results]))
            for name in ("active_t", "unused_t", "store")}
    runs = [length for item in results for length in item["runs"]]
    settle = {}
    for item in results:
        for label, entry in item["settle"].items():
            total = settle.setdefault(label, {"times": [], "open": 0, "window": 0})
            total["times"] += entry["times"]
            total["open"] += entry["open"]
            total["window"] = max(total["window"], entry["window"])
    settle = {label: {"subcarriers": len(entry["times"]),
                      "median": float(np.median(entry["times"])) if entry["times"] else None,
                      "p95": float(np.percentile(entry["times"], 95)) if entry["times"] else None,
                      "worst": int(max(entry["times"])) if entry["times"] else None,
                      "open": entry["open"], "window": entry["window"]}
              for label, entry in sorted(settle.items())}
    return {"classes": classes, "bias": bias, "high_words": sum(item["high_words"] for item in results),
            "impaired_words": sum(item["impaired_words"] for item in results),
            "runs": len(runs), "longest": max(runs) if runs else 0,
            "long_runs": sum(len(item["long_runs"]) for item in results), "settle": settle}


def class_lines(figures):
    lines = [f"  {'words':26s} {'count':>9s} {'mean':>7s} {'rms':>6s} {'over':>6s} {'under':>6s} "
             f"{'>1 high':>8s} {'>1 low':>8s}"]
    for name, entry in figures["classes"].items():
        if entry["words"]:
            lines.append(f"  {name:26s} {entry['words']:9d} {entry['mean']:+7.3f} {entry['rms']:6.2f} "
                         f"{entry['over']:+6.2f} {entry['under']:+6.2f} {100 * entry['above']:7.2f}% "
                         f"{100 * entry['below']:7.2f}%")
    return lines


def block(name, figures):
    lines = [name] + class_lines(figures)
    bias = figures["bias"]
    lines.append(f"  tracker error T+NOISE_BIAS: active {bias['active_t']['mean']:+.3f} steps, "
                 f"unused {bias['unused_t']['mean']:+.3f}; store L_G {bias['store']['mean']:+.3f}")
    if figures["impaired_words"]:
        lines.append(f"  scale high under ingress: {figures['high_words']} of {figures['impaired_words']} "
                     f"impaired words, {figures['runs']} runs, longest {figures['longest']} symbols, "
                     f"{figures['long_runs']} longer than {HIGH_LIMIT}")
    for label, entry in figures["settle"].items():
        if entry["subcarriers"]:
            lines.append(f"  settle after {label}: median {entry['median']:.0f}, 95 % {entry['p95']:.0f}, "
                         f"worst {entry['worst']} symbols over {entry['subcarriers']} subcarrier events, "
                         f"{entry['open']} not settled within {entry['window']}")
    return lines


def by_key(results, key):
    chosen = {}
    for item in results:
        chosen.setdefault(item[key], []).append(item)
    return dict(sorted(chosen.items()))


def faults(results):
    found = []

    # no class over-confident on average, in any scenario
    for scenario, chosen in by_key(results, "scenario").items():
        for name in CLASSES:
            entry = class_figure(chosen, name)
            if entry["words"] and entry["mean"] > CONFIDENCE_LIMIT:
                found.append(f"{name} words {entry['mean']:+.3f} steps on {scenario} ({entry['words']} words)")

    # settled clean words of the scenarios without bursts, steps, ramps or channel changes
    for snr, chosen in by_key([item for item in results if item["plain"]], "snr_db").items():
        entry = class_figure(chosen, "clean, from 96")
        if not entry["words"]:
            found.append(f"no clean words from symbol {SETTLED} at {snr:g} dB")
        elif abs(entry["mean"]) > BIAS_LIMIT:
            found.append(f"clean words from symbol {SETTLED} {entry['mean']:+.3f} steps at {snr:g} dB")

    long_runs = [run for item in results for run in item["long_runs"]]
    if long_runs:
        worst = max(long_runs, key=lambda run: run["length"])
        found.append(f"scale high under ingress for more than {HIGH_LIMIT} symbols on {len(long_runs)} "
                     f"subcarrier runs, longest {worst['length']} ({worst['scenario']} seed {worst['seed']} "
                     f"port {worst['port']} index {worst['index']} from symbol {worst['first']})")
    return found


def clean_mean(results):
    """Mean error of all clean words from symbol 8 at every SNR, the bias limit of the whole run."""
    figures = {}
    for snr, chosen in by_key(results, "snr_db").items():
        total = merge([item["classes"][name] for item in chosen
                       for name in ("clean, from 96", "clean, before 96")])
        figures[snr] = moments(total)
    return figures


def evaluate(scenarios, seeds, ports, params, jobs, truth="store"):
    work = [(scenario, seed, port, params, truth) for scenario in scenarios for seed in seeds
            for port in ports]
    if jobs > 1:
        with ProcessPoolExecutor(max_workers=jobs) as pool:
            return list(pool.map(port_job, work))
    return [port_job(job) for job in work]


def mean_text(entry):
    return f"{entry['mean']:+.3f}" if entry["words"] else "none"


def report(results, scenarios, params):
    lines = [f"parameters {dataclasses.asdict(params)}", CONVENTION,
             "over and under: mean of the positive and of the negative errors over all words of the class"]
    record = {"parameters": dataclasses.asdict(params), "scenarios": {}, "snr": {}}
    for scenario in scenarios:
        chosen = [item for item in results if item["scenario"] == scenario["name"]]
        figures = group(chosen)
        record["scenarios"][scenario["name"]] = figures
        lines += block(scenario["name"], figures)

    lines.append(f"clean words by SNR: all scenarios, and from symbol {SETTLED} on those without "
                 f"bursts, steps, ramps or channel changes")
    whole = clean_mean(results)
    calm = by_key([item for item in results if item["plain"]], "snr_db")
    for snr, chosen in by_key(results, "snr_db").items():
        early = class_figure(chosen, "clean, before 96")
        late = class_figure(chosen, "clean, from 96")
        quiet = class_figure(calm.get(snr, []), "clean, from 96")
        record["snr"][f"{snr:g}"] = {"whole run": whole[snr], "before 96": early, "from 96": late,
                                     "from 96, plain": quiet}
        text = (f"mean {quiet['mean']:+.3f}, rms {quiet['rms']:.2f} over {quiet['words']} words"
                if quiet["words"] else "none")
        lines.append(f"  {snr:4g} dB whole run {whole[snr]['mean']:+.3f} over {whole[snr]['words']} words; "
                     f"before {SETTLED} {mean_text(early)}, from {SETTLED} {mean_text(late)}; "
                     f"plain from {SETTLED}: {text}")
    record["all"] = group(results)
    lines += block("all scenarios", record["all"])
    record["long_runs"] = [run for item in results for run in item["long_runs"]]
    for run in sorted(record["long_runs"], key=lambda run: -run["length"])[:10]:
        lines.append(f"  high run {run['scenario']} seed {run['seed']} port {run['port']} index "
                     f"{run['index']} symbols {run['first']} to {run['first'] + run['length'] - 1}, "
                     f"up to {run['excess']} steps above, flagged in {run['flagged']}")
    found = faults(results)
    record["faults"] = found
    lines += [f"FAULT {text}" for text in found] or ["no fault"]
    return "\n".join(lines), record


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m kinvara.llr_stats")
    stats.add_run_arguments(parser)
    parser.add_argument("--truth", choices=TRUTHS, default="store",
                        help="noise of the true scale: the word's against its own store, a settled "
                             "store's, or the bin's alone")
    arguments = parser.parse_args(argv)

    params = stats.parameters(arguments)
    scenarios = stats.load_cases(arguments.cases)
    if not scenarios:
        sys.exit(f"no scenario matches {' '.join(arguments.cases)} in {stats.CASES}")
    began = time.monotonic()
    results = evaluate(scenarios, arguments.seeds, arguments.ports, params, arguments.jobs, arguments.truth)
    text, record = report(results, scenarios, params)
    print(f"truth {arguments.truth}")
    print(text)
    print(f"{len(results)} port runs in {time.monotonic() - began:.0f} s")
    if arguments.json:
        Path(arguments.json).write_text(json.dumps(record, indent=1))
    return 1 if record["faults"] else 0


if __name__ == "__main__":
    sys.exit(main())
