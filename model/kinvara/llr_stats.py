import argparse
import dataclasses
import json
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

from . import generator, lane, stats

STEP = 256
BIAS_LIMIT = 0.5
HIGH_LIMIT = stats.FLAG_LIMIT + 4
AFTER_END = stats.RELEASE_LIMIT
CLASSES = ("clean", "clean, settled", "ingress", "weak ingress", "after end", "burst symbol")

# clean words of symbols whose stores and T have had 24 pilot visits since the start
SETTLED = 96


# true LLR scale
#
# The generator sends points of unit mean power through channel H and adds complex
# noise of power 10^(-SNR/10) times the squared step or burst level, and the whole
# stream is scaled by the gain. A bin of the FFT model holds the stream's DFT over 128,
# so a point lands as gain*H*sqrt(2048)/128 and the noise per bin is
# noise_power*2048/128^2. The SNR of a subcarrier is therefore gain^2*|H|^2/noise_power,
# with the ingress of the bin added to the noise at its INR. The store holds
# 2*Y*conj(s) in quarter LSBs with |s|^2 = 2 and the pilot sent at s/sqrt(2), so
# |G|^2/16 is half the channel power in the bin and q = L_G - N is log2(SNR) - 1.
#
# The scale is meant to give the SNR of the equalized word, whose error holds the noise
# of the bin and the error of a settled channel store, 1/7 of it (weight 1/4), so the
# word truth counts the noise 8/7 times. The thermal truth counts the bin noise alone.
TRUTHS = {"word": 8.0 / 7.0, "thermal": 1.0}


def true_scale(signal, inr, params, truth="word"):
    count = len(signal.maps)
    first = signal.warmup
    channel = np.abs(signal.channel[first:first + count]) ** 2 * signal.gain ** 2
    noise = signal.noise_power[first:first + count, None] * (1.0 + 10.0 ** (inr / 10.0))
    noise = noise * TRUTHS[truth]
    snr = channel / noise
    q = 1024.0 * (np.log2(snr) - 1.0)
    scale = np.clip(np.floor((q + params.llr_offset) / STEP), 0, 63).astype(np.int64)
    return scale, noise * generator.FFT_SIZE / stats.FFT_SCALE ** 2, channel


def lane_run(re, im, maps, params):
    count = len(maps)
    state = lane.LaneState()
    scale = np.full((count, lane.SIZE), -1, dtype=np.int64)
    gv = np.zeros((count, lane.SIZE), dtype=bool)
    flag = np.zeros((count, lane.SIZE), dtype=bool)
    t = np.zeros((count, lane.SIZE), dtype=np.int64)
    l_g = np.zeros((count, lane.SIZE), dtype=np.int64)
    for n in range(count):
        words, trace = lane.process_symbol(state, re[n], im[n], maps[n], n, True, params)
        active = (maps[n] & 3) >= lane.ACTIVE
        scale[n, active] = (words >> 2) & 63
        gv[n] = trace["gv"]
        flag[n] = trace["flag"]
        t[n] = np.where(trace["tv"], trace["t"], -1)
        l_g[n] = lane.lg(trace["g_re"] ** 2 + trace["g_im"] ** 2) - lane.STORE_LOG
    return {"scale": scale, "gv": gv, "flag": flag, "t": t, "l_g": l_g}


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


# figures of one port run

def tally(error):
    error = error.astype(np.float64)
    return {"words": int(error.size), "sum": float(error.sum()), "square": float((error ** 2).sum()),
            "above": int((error > 1).sum()), "below": int((error < -1).sum())}


def runs_along_symbols(mask):
    """First symbol and length of every run of set entries along axis 0, with its column."""
    padded = np.concatenate((np.zeros((1, mask.shape[1]), bool), mask, np.zeros((1, mask.shape[1]), bool)))
    edges = np.diff(padded.astype(np.int8), axis=0)
    starts = np.argwhere(edges.T == 1)
    stops = np.argwhere(edges.T == -1)
    return [(int(column), int(start), int(stop - start))
            for (column, start), (_, stop) in zip(starts, stops)]


def after_end_mask(impaired, inr):
    count = len(impaired)
    ends = stats.ingress_ends(inr)
    mask = np.zeros_like(impaired)
    for k in np.nonzero(impaired.any(axis=0))[0]:
        previous = -1
        for n in np.nonzero(ends[:, k])[0]:
            if impaired[previous + 1:n + 1, k].any():
                mask[n + 1:min(n + 1 + AFTER_END, count), k] = True
            previous = n
    return mask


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


def tracker_bias(run, noise_bin, channel, maps, clean, settled, params):
    """Mean error of T + NOISE_BIAS against the noise per bin and of L_G against half the
    channel power per bin, in steps, on clean unflagged indices."""
    unused = (maps & 3) == lane.UNUSED
    active = (maps & 3) >= lane.ACTIVE
    quiet = run["t"] >= 0
    truth_n = 1024.0 * np.log2(noise_bin)
    error_n = (run["t"] + params.noise_bias - truth_n) / STEP
    chosen = active & clean & settled & quiet & ~run["flag"] & run["gv"]
    level = channel * generator.FFT_SIZE / stats.FFT_SCALE ** 2 / 2.0
    error_g = (run["l_g"] - 1024.0 * np.log2(level)) / STEP
    free = unused & settled & quiet & ~run["flag"]
    return {"active_t": tally(error_n[chosen]), "unused_t": tally(error_n[free]),
            "store": tally(error_g[chosen])}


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
    truth, noise_bin, channel = true_scale(signal, inr, params, truth_name)
    error = run["scale"] - truth

    # word classes
    impaired, clean = stats.truth(inr, maps)
    symbol = np.arange(count)[:, None]
    active = (maps & 3) >= lane.ACTIVE
    pilot = active & (((maps >> 2) & 3) == symbol % 4)
    settled = symbol >= stats.SETTLE
    events = noise_events(config, count)
    burst = np.zeros((count, 1), dtype=bool)
    for n, kind, _ in events:
        burst[n] |= kind == "burst"
    word = active & ~pilot & settled & run["gv"]
    present = inr >= stats.CLEAN_DB
    masks = {
        "clean": word & clean & ~burst,
        "clean, settled": word & clean & ~burst & (symbol >= SETTLED),
        "ingress": word & impaired,
        "weak ingress": word & present & ~impaired,
        "after end": word & after_end_mask(impaired, inr) & ~present,
        "burst symbol": word & clean & burst,
    }
    figures = {name: tally(error[mask]) for name, mask in masks.items()}

    # scale above the truth on impaired subcarriers
    high = active & settled & run["gv"] & impaired & (error > 1)
    runs = runs_along_symbols(high)
    long_runs = [{"scenario": scenario["name"], "seed": seed, "port": port, "index": k, "first": n,
                  "length": length, "excess": int(error[n:n + length, k].max()),
                  "flagged": int(run["flag"][n:n + length, k].sum())}
                 for k, n, length in runs if length > HIGH_LIMIT]

    # settle times against the same noise without the event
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
            "classes": figures, "high_words": int(high.sum()), "impaired_words": int((active & settled
            & run["gv"] & impaired).sum()), "runs": [length for _, _, length in runs],
            "long_runs": long_runs, "settle": settle,
            "bias": tracker_bias(run, noise_bin, channel, maps, clean, settled, params)}


# summaries

def merge(tallies):
    total = {"words": 0, "sum": 0.0, "square": 0.0, "above": 0, "below": 0}
    for item in tallies:
        for key in total:
            total[key] += item[key]
    return total


def moments(total):
    words = max(total["words"], 1)
    return {"words": total["words"], "mean": total["sum"] / words,
            "rms": float(np.sqrt(total["square"] / words)),
            "off": (total["above"] + total["below"]) / words, "above": total["above"] / words}


def group(results):
    classes = {name: moments(merge([item["classes"][name] for item in results])) for name in CLASSES}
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
    lines = [f"  {'words':14s} {'count':>10s} {'mean':>7s} {'rms':>6s} {'>1 off':>8s} {'>1 high':>8s}"]
    for name, entry in figures["classes"].items():
        if entry["words"]:
            lines.append(f"  {name:14s} {entry['words']:10d} {entry['mean']:+7.3f} {entry['rms']:6.2f} "
                         f"{100 * entry['off']:7.2f}% {100 * entry['above']:7.2f}%")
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


def faults(results):
    found = []
    by_snr = {}
    for item in results:
        by_snr.setdefault(item["snr_db"], []).append(item)
    for snr, chosen in sorted(by_snr.items()):
        entry = moments(merge([item["classes"]["clean"] for item in chosen]))
        if not entry["words"]:
            found.append(f"no clean words at {snr:g} dB")
        elif abs(entry["mean"]) > BIAS_LIMIT:
            found.append(f"clean mean error {entry['mean']:+.3f} steps at {snr:g} dB")
    long_runs = [run for item in results for run in item["long_runs"]]
    if long_runs:
        worst = max(long_runs, key=lambda run: run["length"])
        found.append(f"scale high under ingress for more than {HIGH_LIMIT} symbols on {len(long_runs)} "
                     f"subcarrier runs, longest {worst['length']} ({worst['scenario']} seed {worst['seed']} "
                     f"port {worst['port']} index {worst['index']} from symbol {worst['first']})")
    return found, by_snr


def evaluate(scenarios, seeds, ports, params, jobs, truth="word"):
    work = [(scenario, seed, port, params, truth) for scenario in scenarios for seed in seeds
            for port in ports]
    if jobs > 1:
        with ProcessPoolExecutor(max_workers=jobs) as pool:
            return list(pool.map(port_job, work))
    return [port_job(job) for job in work]


def report(results, scenarios, params):
    lines = [f"parameters {dataclasses.asdict(params)}"]
    record = {"parameters": dataclasses.asdict(params), "scenarios": {}, "snr": {}}
    for scenario in scenarios:
        chosen = [item for item in results if item["scenario"] == scenario["name"]]
        figures = group(chosen)
        record["scenarios"][scenario["name"]] = figures
        lines += block(scenario["name"], figures)
    found, by_snr = faults(results)
    lines.append("clean words by SNR")
    for snr, chosen in sorted(by_snr.items()):
        entry = moments(merge([item["classes"]["clean"] for item in chosen]))
        record["snr"][f"{snr:g}"] = entry
        late = moments(merge([item["classes"]["clean, settled"] for item in chosen]))
        record["snr"][f"{snr:g} settled"] = late
        lines.append(f"  {snr:4g} dB {entry['words']:10d} words, mean {entry['mean']:+.3f}, "
                     f"rms {entry['rms']:.2f}, >1 off {100 * entry['off']:.2f} %; from symbol "
                     f"{SETTLED}: mean {late['mean']:+.3f}, rms {late['rms']:.2f}")
    record["all"] = group(results)
    lines += block("all scenarios", record["all"])
    record["long_runs"] = [run for item in results for run in item["long_runs"]]
    for run in sorted(record["long_runs"], key=lambda run: -run["length"])[:10]:
        lines.append(f"  high run {run['scenario']} seed {run['seed']} port {run['port']} index "
                     f"{run['index']} symbols {run['first']} to {run['first'] + run['length'] - 1}, "
                     f"up to {run['excess']} steps above, flagged in {run['flagged']}")
    record["faults"] = found
    lines += [f"FAULT {text}" for text in found] or ["no fault"]
    return "\n".join(lines), record


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m kinvara.llr_stats")
    stats.add_run_arguments(parser)
    parser.add_argument("--truth", choices=sorted(TRUTHS), default="word",
                        help="noise of the true scale: the equalized word's, or the bin's alone")
    arguments = parser.parse_args(argv)

    params = stats.parameters(arguments)
    scenarios = stats.load_cases(arguments.cases)
    if not scenarios:
        sys.exit(f"no scenario matches {stats.CASES / arguments.cases}")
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
