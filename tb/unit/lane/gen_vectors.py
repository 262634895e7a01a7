#!/usr/bin/env python3
"""Stimulus and expected results for the lane testbench, from the lane model."""

import argparse
import json
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from kinvara import lane  # noqa: E402
from kinvara.lane import RCP, LaneParams, LaneState, process_symbol  # noqa: E402

SIZE = 2048
PORTS = 4
FIRST_SYMBOL = 5


def default_map():
    entry = np.zeros(SIZE, dtype=np.int64)
    active = np.arange(74, 1974)
    entry[active] = (10 << 4) | ((active % 4) << 2) | 2
    entry[54:74] = 1
    entry[1974:1994] = 1
    return entry


def channel(rng):
    taps = rng.normal(size=4) + 1j * rng.normal(size=4)
    taps *= np.array([1.0, 0.4, 0.2, 0.1])
    delays = np.array([0, 7, 19, 40])
    index = np.arange(SIZE)
    return np.exp(-2j * np.pi * np.outer(index - 1024, delays) / SIZE) @ taps


def pilot_values():
    register = 0x7FF
    bits = []
    for _ in range(2 * SIZE):
        out = (register >> 10) & 1
        bits.append(out)
        register = ((register << 1) | (out ^ ((register >> 8) & 1))) & 0x7FF
    bits = np.array(bits)
    return (1 - 2 * bits[0::2]) + 1j * (1 - 2 * bits[1::2])


def ingress(centre, power, spread=3):
    index = np.arange(SIZE)
    offset = index - centre
    shape = np.where(np.abs(offset) <= spread, np.sinc(offset), 0.0)
    return power * shape


def scenario(symbols, seed, reset_symbol=-1, reset_valid=False):
    rng = np.random.default_rng(seed)
    h = [channel(rng) for _ in range(PORTS)]
    pilots = pilot_values() / np.sqrt(2)
    rms = 517.0
    noise = rms / 10 ** (30 / 20)
    base = default_map()

    for s in range(symbols):
        n = FIRST_SYMBOL + s
        valid = [s != 0] * PORTS
        if s == 7:
            valid[3] = False
        # the device reset is seen by the lane as invalid symbols
        if reset_symbol >= 0 and s == reset_symbol + 1 and not reset_valid:
            valid = [False] * PORTS
        maps, banks, bins = [], [], []
        for p in range(PORTS):
            entry = base.copy()
            bank = 0
            if p == 0 and s >= 10:
                # map change on the other bank: a hole of unused tones and a head exclusion
                entry[1000:1012] = 1
                entry[74:90] = 0
                # a lone unused tone with nothing measured within 64 has no reference
                entry[1974:1994] = 0
                entry[2040] = 1
                bank = 1
            phase = (entry >> 2) & 3
            kind = entry & 3
            data = (rng.choice([-3, -1, 1, 3], SIZE) + 1j * rng.choice([-3, -1, 1, 3], SIZE)) / np.sqrt(10)
            x = np.where(kind >= 2, np.where(phase == n % 4, pilots, data), 0)
            y = rms * h[p] * x + noise * (rng.normal(size=SIZE) + 1j * rng.normal(size=SIZE)) / np.sqrt(2)
            if p == 1 and 4 <= s <= 9:
                y += ingress(700.3, rms * 8.0) * np.exp(2j * np.pi * rng.random())
            if p == 2 and 3 <= s <= 12:
                y += ingress(60.5, rms * 30.0) * np.exp(2j * np.pi * rng.random())
                y += ingress(1500.2, rms * 4.0) * np.exp(2j * np.pi * rng.random())
            if p == 3 and s == 12:
                y[1200:1210] *= 400.0
            if p == 1 and s == 14:
                # a burst of the whole symbol, 20 dB over the noise
                y += 10 * noise * (rng.normal(size=SIZE) + 1j * rng.normal(size=SIZE)) / np.sqrt(2)
            re = np.clip(np.round(y.real), -131072, 131071).astype(np.int64)
            im = np.clip(np.round(y.imag), -131072, 131071).astype(np.int64)
            if p == 0 and s == 15:
                # unused tones at zero leave the indices above them a reference below FLOOR
                re = np.where(kind == 1, 0, re)
                im = np.where(kind == 1, 0, im)
            maps.append(entry)
            banks.append(bank)
            bins.append((re, im))
        yield n, valid, banks, maps, bins, 0


def case_map(ranges):
    entry = np.zeros(SIZE, dtype=np.int64)
    for part in ranges:
        index = np.arange(part["first"], part["last"] + 1)
        if part["type"] == "unused":
            entry[index] = 1
        else:
            entry[index] = (10 << 4) | (((index + part.get("phase", 0)) % 4) << 2) | 2
    return entry


def case_scenario(case):
    rng = np.random.default_rng(case["seed"])
    h = [channel(rng) for _ in range(PORTS)]
    pilots = pilot_values() / np.sqrt(2)
    rms = 517.0
    noise = rms / 10 ** (30 / 20)
    maps = {name: case_map(ranges) for name, ranges in case["maps"].items()}
    starts = {start["symbol"]: start["after"] for start in case.get("early_starts", [])}

    for s in range(case["symbols"]):
        n = FIRST_SYMBOL + s
        valid = [s != 0] * PORTS
        entries, banks, bins = [], [], []
        for p in range(PORTS):
            # each map change moves the port to its other bank
            changes = [change for change in case["ports"][p] if change["from"] <= s]
            entry = maps[changes[-1]["map"]]
            phase = (entry >> 2) & 3
            kind = entry & 3
            data = (rng.choice([-3, -1, 1, 3], SIZE) + 1j * rng.choice([-3, -1, 1, 3], SIZE)) / np.sqrt(10)
            x = np.where(kind >= 2, np.where(phase == n % 4, pilots, data), 0)
            turn = sum(np.deg2rad(change["deg"]) for change in case.get("turns", [])
                       if change["port"] == p and change["from"] <= s)
            y = rms * h[p] * np.exp(1j * turn) * x + noise * (rng.normal(size=SIZE) + 1j * rng.normal(size=SIZE)) / np.sqrt(2)
            for tone in case.get("tones", []):
                if tone["port"] == p and tone["start"] <= s <= tone["end"]:
                    index = np.arange(tone["first"], tone["last"] + 1)
                    y[index] += rms * 10 ** (tone["db"] / 20) * np.exp(2j * np.pi * rng.random(len(index)))
            re = np.clip(np.round(y.real), -131072, 131071).astype(np.int64)
            im = np.clip(np.round(y.imag), -131072, 131071).astype(np.int64)
            entries.append(entry)
            banks.append((len(changes) - 1) & 1)
            bins.append((re, im))
        yield n, valid, banks, entries, bins, starts.get(s, 0)


def write(out, symbols, source, reset_symbol=-1, params=LaneParams()):
    states = [LaneState() for _ in range(PORTS)]
    lines = [f"symbols {symbols} {reset_symbol} {params.a_on} {params.a_off} {params.k_s} {params.k_f} "
             f"{params.trim} {params.noise_bias} {params.llr_offset} {params.report_min}"]
    words_total = 0
    covered = [0] * PORTS
    for n, valid, banks, maps, bins, after in source:
        # the lanes clear their state and covered counts after a device reset
        if reset_symbol >= 0 and n == FIRST_SYMBOL + reset_symbol + 1:
            states = [LaneState() for _ in range(PORTS)]
            covered = [0] * PORTS
        valid_mask = sum(1 << p for p in range(PORTS) if valid[p])
        bank_mask = sum(banks[p] << p for p in range(PORTS))
        lines.append(f"symbol {n} {valid_mask} {bank_mask}" + (f" {after}" if after else ""))
        for p in range(PORTS):
            re, im = bins[p]
            words, trace = process_symbol(states[p], re, im, maps[p], n, valid[p], params)
            words_total += len(words)
            covered[p] = lane.covered_symbols(covered[p], n, valid[p])
            report = []
            if n % lane.PERIOD == lane.PERIOD - 1:
                report = lane.report_words(states[p], trace["flag"], n, covered[p], params.report_min, p)
            # reorder buffer order: bin b holds index (b + 1024) mod 2048
            order = (np.arange(SIZE) + 1024) % SIZE
            packed_bins = ((re[order] & 0x3FFFF) << 18) | (im[order] & 0x3FFFF)
            state = (trace["count"] << 57) | (trace["h"] << 55) | ((trace["g_re"] & 0x3FFFF) << 37) | ((trace["g_im"] & 0x3FFFF) << 19) \
                | (trace["gv"].astype(np.int64) << 18) | (trace["t"] << 2) \
                | (trace["tv"].astype(np.int64) << 1) | trace["f"].astype(np.int64)
            lines.append(" ".join(f"{int(v):x}" for v in packed_bins))
            lines.append(" ".join(f"{int(v):x}" for v in maps[p]))
            lines.append(f"{len(words):x} " + " ".join(f"{int(v):x}" for v in words))
            lines.append(" ".join(f"{int(v):x}" for v in state))
            lines.append(f"{len(report):x} " + " ".join(f"{int(v):x}" for v in report))
    Path(out).write_text("\n".join(lines) + "\n")
    return words_total


def sequence_reference(m, previous_flag, unused, trim, by_kind=True, split=True, nearest=(16, 16), reach=(64, 64),
                       lower_ahead=0, fallback=True, centre_counted=False, split_pilots=lane.SPLIT_PILOTS,
                       split_rise=lane.SPLIT_RISE, split_tones=lane.SPLIT_TONES, split_on_means=False, mixed=None):
    position = np.nonzero(m >= 0)[0]
    if mixed is not None:
        mixed[:] = False
    if not len(position):
        return np.full(SIZE, -1, dtype=np.int64)
    index = np.arange(SIZE)
    measured = m >= 0

    # candidate bounds from counts of measured indices, as the running first pass forms them
    below = np.searchsorted(position, index, side="left")
    upto = np.searchsorted(position, index, side="right")
    far_below = np.searchsorted(position, index - reach[0], side="left")
    far_above = np.searchsorted(position, index + reach[1], side="right")
    lo = np.maximum(below - nearest[0], far_below + lower_ahead)
    hi = np.minimum(upto + nearest[1], far_above)
    lo = np.minimum(lo, hi)
    number = lo[:, None] + np.arange(nearest[0] + nearest[1] + 1)[None, :]
    present = (number < hi[:, None]) & ~(measured[:, None] & (number == below[:, None]))
    chosen = position[np.clip(number, 0, len(position) - 1)]

    # two passes of the trimmed mean
    clear = present & ~previous_flag[chosen]
    mu = np.where(present, m[chosen] >> 5, 0)
    member = clear
    if fallback:
        member = np.where((clear.sum(axis=1) >= 2)[:, None], clear, present)
    exists = member.sum(axis=1) >= 2
    tone = unused[chosen]
    kinds = ((member & tone, unused), (member & ~tone, ~unused)) if by_kind else ((member, index >= 0),)
    limit = np.zeros(member.shape, dtype=np.int64)
    first = []
    for kind, centre_kind in kinds:
        divisor = np.minimum(kind.sum(axis=1) + (measured & centre_kind if centre_counted else 0), len(RCP) - 1)
        m1 = lane.trimmed_mean((mu * kind).sum(axis=1), np.maximum(divisor, 1))
        limit = np.where(kind, (m1 + trim)[:, None], limit)
        first.append((m1, kind.sum(axis=1)))
    if by_kind and split:
        (m1_tone, c_tone), (m1_pilot, c_pilot) = first
        if split_on_means:
            apart = (c_tone >= split_tones) & (c_pilot >= split_pilots) & (m1_pilot > m1_tone + split_rise)
        else:
            low = (member & ~tone & (mu <= (m1_tone + split_rise)[:, None])).any(axis=1)
            apart = (c_tone >= split_tones) & (c_pilot >= split_pilots) & ~low
        member = member & (~apart[:, None] | np.where((measured & unused)[:, None], tone, ~tone))
    kept = member & (mu <= limit)
    c2 = np.minimum(kept.sum(axis=1), len(RCP) - 1)
    m2 = np.where(c2 > 0, lane.trimmed_mean((mu * kept).sum(axis=1), np.maximum(c2, 1)), 0)
    if mixed is not None:
        pilots = (member & ~tone).sum(axis=1)
        mixed[:] = exists & (member & tone).any(axis=1) & (pilots > 0) & (pilots < split_pilots)
    return np.where(exists, m2 << 5, -1)


VARIANTS = [
    ("bounds from counts", {}, False, False),
    ("reach 63 below", {"reach": (63, 64)}, True, False),
    ("reach 65 below", {"reach": (65, 64)}, True, False),
    ("reach 63 above", {"reach": (64, 63)}, True, False),
    ("reach 65 above", {"reach": (64, 65)}, True, False),
    ("15 nearest below", {"nearest": (15, 16)}, True, False),
    ("17 nearest below", {"nearest": (17, 16)}, True, False),
    ("15 nearest above", {"nearest": (16, 15)}, True, False),
    ("17 nearest above", {"nearest": (16, 17)}, True, False),
    ("no fall back to every candidate", {"fallback": False}, True, False),
    ("measured centre in the count", {"centre_counted": True}, True, False),
    ("one trim for both kinds", {"by_kind": False}, True, False),
    ("kinds never split", {"split": False}, True, False),
    ("split from seven pilots", {"split_pilots": 7}, True, False),
    ("split from nine pilots", {"split_pilots": 9}, True, False),
    ("split from seven tones", {"split_tones": 7}, True, False),
    ("split from nine tones", {"split_tones": 9}, True, False),
    ("split from one tone on the means of the kinds", {"split_tones": 1, "split_on_means": True}, True, False),
    ("split on the means of the kinds", {"split_on_means": True}, True, False),
    ("lower count one ahead after an early start", {"lower_ahead": 1}, True, True),
]


def run_case(case, params, reference=None, early_only=False):
    early = {start["symbol"] for start in case.get("early_starts", [])}
    model_reference = lane.reference
    states = [LaneState() for _ in range(PORTS)]
    results = []
    try:
        for s, (n, valid, banks, maps, bins, after) in enumerate(case_scenario(case)):
            use = reference is not None and (not early_only or s in early)
            lane.reference = reference if use else model_reference
            for p in range(PORTS):
                words, trace = process_symbol(states[p], bins[p][0], bins[p][1], maps[p], n, valid[p], params)
                results.append((words, np.stack([trace[name].astype(np.int64)
                                                 for name in ("g_re", "g_im", "gv", "t", "tv", "f", "h")])))
    finally:
        lane.reference = model_reference
    return results


def separation(case, params):
    """Every wrong reference must change a word or a state entry of the case, the right one none."""
    expected = run_case(case, params)
    failed = False
    for name, options, differs, early_only in VARIANTS:
        def reference(m, previous_flag, unused, trim, by_kind=True, split=True, mixed=None, options=options):
            return sequence_reference(m, previous_flag, unused, trim,
                                      **dict({"by_kind": by_kind, "split": split, "mixed": mixed}, **options))
        got = run_case(case, params, reference, early_only)
        states = sum(int((a[1] != b[1]).any(axis=0).sum()) for a, b in zip(expected, got))
        words = sum(int((a[0] != b[0]).sum()) for a, b in zip(expected, got))
        wrong = (states + words > 0) != differs
        failed |= wrong
        print(f"{name}: {states} state entries and {words} words differ{'  FAIL' if wrong else ''}")
    return not failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--symbols", type=int, default=20)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reset", type=int, default=-1, help="symbol in which the device is reset")
    parser.add_argument("--reset-valid", action="store_true", help="the symbol after the device reset is valid")
    parser.add_argument("--registers", action="store_true", help="tracker and equalizer registers off their defaults")
    parser.add_argument("--case", help="directed case file, checked against wrong references first")
    parser.add_argument("--no-separation", action="store_true",
                        help="directed case not meant to tell the wrong references apart")
    parser.add_argument("--floor", type=int, default=LaneParams().floor,
                        help="FLOOR of the model, moved only to plant a wrong expectation")
    parser.add_argument("--one-trim", action="store_true",
                        help="one trim threshold for pilots and unused tones, only to plant a wrong expectation")
    parser.add_argument("--trim-bias", type=int, default=LaneParams().trim_bias,
                        help="TRIM_BIAS of the model, moved only to plant a wrong expectation")
    parser.add_argument("--common-rise", type=int, default=LaneParams().common_rise,
                        help="COMMON_RISE of the model, moved only to plant a wrong expectation")
    parser.add_argument("--common-fall", type=int, default=LaneParams().common_fall,
                        help="COMMON_FALL of the model, moved only to plant a wrong expectation")
    parser.add_argument("--no-split", action="store_true",
                        help="reference never split by kind, only to plant a wrong expectation")
    parser.add_argument("--split-on-means", action="store_true",
                        help="kinds split from one tone on the means of the kinds alone, only to plant a wrong expectation")
    parser.add_argument("--no-shared", action="store_true",
                        help="no rise taken as shared by the pair, only to plant a wrong expectation")
    parser.add_argument("--clamped", action="store_true",
                        help="T clamped to the ceiling instead of lowered by the fall, only to plant a wrong expectation")
    parser.add_argument("--a-on", type=int, default=LaneParams().a_on,
                        help="A_ON register, below 32 so that R + A_ON can lie under the spread of an index "
                             "whose only measured neighbour is hot")
    args = parser.parse_args()
    planted = dict(floor=args.floor, trim_by_kind=not args.one_trim, trim_bias=args.trim_bias,
                   common_rise=args.common_rise, common_fall=args.common_fall, split=not args.no_split,
                   shared=not args.no_shared, lowered=not args.clamped)
    params = LaneParams(a_on=args.a_on, **planted)
    if args.registers:
        params = LaneParams(a_on=1024, a_off=512, k_s=2, k_f=0, trim=32, noise_bias=700, llr_offset=3000,
                            report_min=2, **planted)

    if args.split_on_means:
        def old_split(m, previous_flag, unused, trim, by_kind=True, split=True, mixed=None):
            return sequence_reference(m, previous_flag, unused, trim, by_kind, split, split_tones=1, split_on_means=True,
                                      mixed=mixed)
        lane.reference = old_split

    if args.case:
        case = json.loads(Path(args.case).read_text())
        checked = not (args.no_split or args.split_on_means or args.no_shared or args.no_separation)
        if checked and not separation(case, params):
            sys.exit("directed case does not separate every wrong reference")
        total = write(args.out, case["symbols"], case_scenario(case), params=params)
        print(f"{case['symbols']} symbols, {total} words")
        return

    source = scenario(args.symbols, args.seed, args.reset, args.reset_valid)
    total = write(args.out, args.symbols, source, args.reset, params)
    print(f"{args.symbols} symbols, {total} words")


if __name__ == "__main__":
    main()
