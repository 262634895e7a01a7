import argparse
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np

from . import generator, lane, stats

THRESHOLDS = tuple(range(1, lane.PERIOD + 1))
REACH = 1


def counts_at_reports(re, im, maps, params):
    """Report counts and flags of every report symbol of one port run."""
    state = lane.LaneState()
    reports = []
    for n in range(len(maps)):
        _, trace = lane.process_symbol(state, re[n], im[n], maps[n], n, True, params)
        if n % lane.PERIOD == lane.PERIOD - 1:
            reports.append((n, state.count.copy()))
    return reports


def carrier_indices(carrier, first, last):
    """Indices within REACH of a carrier's position in symbols first to last."""
    start = int(carrier.get("start", 0))
    end = carrier.get("end")
    stop = last + 1 if end is None else min(last + 1, int(end))
    symbols = np.arange(max(first, start), stop)
    if not len(symbols):
        return None
    position = carrier["index"] + carrier.get("drift", 0.0) * (symbols - start)
    centre = np.rint(position).astype(np.int64)
    near = (centre[:, None] + np.arange(-REACH, REACH + 1)[None, :]).ravel()
    return np.unique(near[(near >= 0) & (near < lane.SIZE)])


def job(task):
    scenario, seed, port, params = task
    scenario = dict(scenario, seed=seed)
    inputs = stats.port_inputs(scenario, port)
    config = generator.port_config(scenario, port)
    noisy = counts_at_reports(inputs["re"], inputs["im"], inputs["maps"], params)
    quiet = counts_at_reports(inputs["clean_re"], inputs["clean_im"], inputs["maps"], params)

    # false ranges of the ingress-free run, from the second report on
    false = {k: [len(lane.report_ranges(count >= k)) for n, count in quiet[1:]] for k in THRESHOLDS}

    # carriers in the first and second report after their onset
    seen = {k: [0, 0] for k in THRESHOLDS}
    carriers = 0
    for carrier in config.get("ingress", []):
        onset = int(carrier.get("start", 0))
        later = [(n, count) for n, count in noisy if n >= onset]
        if len(later) < 2:
            continue
        carriers += 1
        for order, (n, count) in enumerate(later[:2]):
            near = carrier_indices(carrier, n - lane.PERIOD + 1, n)
            if near is None:
                continue
            for k in THRESHOLDS:
                seen[k][order] += int((count[near] >= k).any())
    return {"scenario": scenario["name"], "seed": seed, "port": port, "false": false,
            "seen": seen, "carriers": carriers}


def main():
    parser = argparse.ArgumentParser(prog="python3 -m kinvara.report_stats")
    parser.add_argument("--cases", default="stats_*.json")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4, 5])
    parser.add_argument("--jobs", type=int, default=6)
    arguments = parser.parse_args()

    scenarios = stats.load_cases(arguments.cases)
    if not scenarios:
        sys.exit("report_stats: no scenario matches " + arguments.cases)
    params = lane.LaneParams()
    tasks = [(scenario, seed, port, params) for scenario in scenarios
             for seed in arguments.seeds for port in range(4)]
    with ProcessPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(job, tasks))

    print(f"seeds {' '.join(map(str, arguments.seeds))}, false ranges per port per report in the "
          "ingress-free run, carriers in the first and second report after onset")
    print("| Scenario | REPORT_MIN | False ranges | First report | Second report |")
    print("|---|---|---|---|---|")
    for scenario in [s["name"] for s in scenarios] + ["all"]:
        chosen = [r for r in results if scenario in ("all", r["scenario"])]
        carriers = sum(r["carriers"] for r in chosen)
        for k in THRESHOLDS:
            false = [value for r in chosen for value in r["false"][k]]
            first = sum(r["seen"][k][0] for r in chosen)
            second = sum(r["seen"][k][1] for r in chosen)
            print(f"| {scenario} | {k} | {np.mean(false):.3f} | {first} of {carriers} | "
                  f"{second} of {carriers} |")


if __name__ == "__main__":
    main()
