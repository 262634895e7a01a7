#!/usr/bin/env python3

import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "tb"
BINARY = BUILD / "obj" / "Vtb_top"
sys.path.insert(0, str(ROOT / "model"))

from kinvara import fft, frontend, generator, link, receiver, vectors  # noqa: E402

import reports  # noqa: E402

SYMBOL = 2304
SYMBOL_CORE = 4608
PORTS = 4

# host registers of the interface manual
REGISTERS = {"a_on": 0x10, "a_off": 0x11, "trim": 0x13, "noise_bias": 0x14, "llr_offset": 0x15}
SHIFTS = 0x12
COMMIT = 0x18
ID_ADDRESS = 0x0
ID_WORD = 0x4B4E5641
NOT_READY = 0x4E524459
HOST_ERRORS = 0x6
MAP_STATUS = 0x19
MISSING_COUNT = 0x4
STRAY_COUNT = 0x5
RELOCK_COUNT = 0x7
REPORT_MIN = 0x16
INVALID_COUNT = 0x22

# link figures of the full-length case
LINK_PAIRS = 16
PAIR_RATE = 409.6e6
SYMBOL_SECONDS = 45e-6
FIFO_DEPTH = 2048
STROBE_TO_HEADER = 8713


def window_register(port):
    return 0x20 + 8 * port


def map_address(port, index):
    return 0x100000 | port << 16 | index


# testbench keys, beside the model's timing keys
TB_DEFAULTS = {
    "clock_wander_ns": 0.0,
    "clock_wander_symbols": 16.0,
    "data_delay_ns": 0.3,
    "pair_delay_ns": [0.0, 0.0, 0.0, 0.0],
    "jitter_ns": 0.08,
    "outage_phase_ns": 1.7,
}


def default_map():
    lines = (ROOT / "rtl" / "host" / "default_map.mem").read_text().split("\n")
    return [int(line, 16) for line in lines if line.strip() and not line.startswith("//")]


def host_plan(folder, scenario):
    """Accesses of host.txt as bursts, with the writes that the reset map already holds left out."""
    reset_map = default_map()
    shifts = {"k_s": receiver.lane_params(scenario).k_s, "k_f": receiver.lane_params(scenario).k_f}
    accesses = []
    commits = {}
    for line in (folder / "host.txt").read_text().splitlines():
        fields = line.split()
        symbol, kind = int(fields[0]), fields[1]
        if kind == "register":
            name, value = fields[3], int(fields[4])
            if name == "window":
                accesses.append((symbol, "w", window_register(int(fields[2])), [value]))
            elif name in REGISTERS:
                accesses.append((symbol, "w", REGISTERS[name], [value]))
            elif name in shifts:
                shifts[name] = value
            else:
                raise ValueError(f"register {name} has no address")
        elif kind == "map":
            port, index, entry = int(fields[2]), int(fields[3]), int(fields[4], 16)
            if symbol < 0 and entry == reset_map[index]:
                continue
            address = map_address(port, index)
            last = accesses[-1] if accesses else None
            if last and last[0] == symbol and last[2] + len(last[3]) == address and address & 0xFFFF:
                last[3].append(entry)
            else:
                accesses.append((symbol, "w", address, [entry]))
        elif kind == "commit":
            commits.setdefault(symbol, 0)
            commits[symbol] |= 1 << int(fields[2])
            # one commit write per symbol, after that symbol's map writes
            accesses = [a for a in accesses if not (a[0] == symbol and a[2] == COMMIT)]
            accesses.append((symbol, "w", COMMIT, [commits[symbol]]))
        else:
            raise ValueError(f"unknown host line {line}")
    # every map access waits until the ports it names are no longer busy with a bank copy
    boot = [a for a in accesses if a[0] < 0]
    if "report_min" in scenario.get("registers", {}):
        boot.insert(0, (-1, "w", REPORT_MIN, [int(scenario["registers"]["report_min"])]))
    boot.insert(0, (-1, "w", SHIFTS, [shifts["k_f"] << 4 | shifts["k_s"]]))
    boot.insert(0, (-1, "b", MAP_STATUS, 0xF))
    boot.insert(0, (-2, "r", ID_ADDRESS, 1))
    # every register written at boot is read back
    written = {}
    for symbol, kind, address, data in boot:
        if kind == "w" and address < 0x100000 and address != COMMIT:
            written[address] = data[-1]
    boot += [(-3, "r", address, 1) for address in written]
    boot.append((-1, "r", HOST_ERRORS, 1))
    updates = sorted((a for a in accesses if a[0] >= 0), key=lambda a: (a[0], a[2] == COMMIT))
    for symbol in sorted({a[0] for a in updates}):
        first = next(k for k, a in enumerate(updates) if a[0] == symbol)
        updates.insert(first, (symbol, "b", MAP_STATUS, commits.get(symbol, 0xF)))
    return boot + updates


def plan(case, folder):
    """Vectors from the model and the testbench plan."""
    path = vectors.find_case(case)
    scenario = generator.load_scenario(path)
    vectors.write(path, folder)
    timing = {}
    for line in (folder / "timing.txt").read_text().splitlines():
        fields = line.split()
        if fields[0] == "port":
            timing[int(fields[1])] = int(fields[3])

    lines = [f"symbols {int(scenario.get('symbols', 32))}",
             f"dump_bins {int(bool(scenario.get('tb_dump_bins', True)))}",
             f"lock_timeout_ns {int(scenario.get('tb_lock_timeout_us', 150)) * 1000}",
             f"sck_half_ps {int(scenario.get('tb_sck_half_ps', 10000))}",
             f"grid_delay {int(scenario.get('tb_grid_delay_cycles', 0))}"]
    for port in range(PORTS):
        config = {**TB_DEFAULTS, **generator.port_config(scenario, port)}
        skew = [int(s) for s in config.get("skew", [0, 0, 0, 0])]
        length = sum(1 for _ in open(folder / f"port{port}.slots"))
        wander_period_ns = config["clock_wander_symbols"] * 45000.0
        lines.append(" ".join(str(v) for v in (
            "port", port, int(config["window"]), round(config.get("clock_phase_ns", 0.0) * 1000),
            round(config.get("clock_ppm", 0.0) * 1000), round(config["clock_wander_ns"] * 1000),
            round(wander_period_ns), round(config["data_delay_ns"] * 1000), round(config["jitter_ns"] * 1000),
            int(config.get("bit_offset", 0)), *skew, *(round(d * 1000) for d in config["pair_delay_ns"]),
            length, timing[port])))
        for outage in config.get("outages", []):
            phase = outage.get("phase_ns", config.get("clock_phase_ns", 0.0) + config["outage_phase_ns"])
            lines.append(f"outage {port} {int(outage['from'])} {int(outage['to'])} {round(phase * 1000)}")
        for gap in config.get("tb_clock_gaps", []):
            lines.append(f"gap {port} {int(gap['symbol'])} {int(gap['slot'])} {int(gap['slots'])}")
    strobe = scenario.get("strobe", {})
    for symbol in strobe.get("missing", []):
        lines.append(f"missing {int(symbol)}")
    for stray in strobe.get("stray", []):
        lines.append(f"stray {int(stray['symbol'])} {int(stray['cycle'])}")
    for first, last, cycles in strobe_moves(scenario):
        lines.append(f"strobe_move {first} {last} {cycles}")
    for first, last, edge, pattern in strobe_sides(scenario):
        lines.append(f"strobe_sides {first} {last} {edge} {pattern}")
    if int(scenario.get("tb_relocks", 0)):
        lines.append("relocks 1")
    for symbol, kind, address, data in host_plan(folder, scenario):
        if kind in "rb":
            lines.append(f"host {symbol} {kind} {address:06x} {data}")
        else:
            lines.append(f"host {symbol} w {address:06x} {len(data)} " + " ".join(f"{d:x}" for d in data))
    reset = scenario.get("tb_device_reset")
    if reset:
        kinds = ("pin-write", "pin-read", "pll-write", "pll-read")
        lines.append(f"device_reset {int(reset['symbol'])} {kinds.index(reset['kind'])}")
        if "stop_us" in reset:
            lines.append(f"reset_stop_ns {round(float(reset['stop_us']) * 1000)}")
        if "strobe_after_lock_ns" in reset:
            lines.append(f"reset_strobe_ns {int(reset['strobe_after_lock_ns'])}")
        (folder / "after_reset").mkdir()
    reads = scenario.get("tb_reads", []) + [[int(scenario.get("symbols", 32)) - 1, f"{HOST_ERRORS:06x}"]]
    for symbol, address in reads:
        lines.append(f"host {int(symbol)} r {int(address, 16):06x} 1")
    lines = with_host_steps(lines, scenario) + fault_lines(scenario) + reports.plan_lines(scenario, segments(scenario))
    lines += step_segment_lines(scenario)
    (folder / "plan.txt").write_text("\n".join(lines) + "\n")
    return scenario


def strobe_moves(scenario):
    """First and last symbol (-1 for every later one) and core cycles of every strobe move."""
    moves = []
    for move in scenario.get("tb_strobe_moves", []):
        if "symbol" in move:
            first = last = int(move["symbol"])
        else:
            first, last = int(move["from"]), int(move.get("to", -1))
        if first < 1:
            raise ValueError("the strobe of symbol 0 places the grid and cannot be moved")
        moves.append((first, last, int(move["cycles"])))
    return moves


# A move with sides places each of its strobes EDGE_PS before ('-') or after ('+') the core edge that would
# first sample it in the middle of its cycle, the pattern repeating over its symbols.
EDGE_PS = 100
CORE_PS = 9765.625


def strobe_sides(scenario):
    """First and last symbol (-1 for every later one), distance from the core edge in ps and pattern of every
    move with sides."""
    sides = []
    for (first, last, _), move in zip(strobe_moves(scenario), scenario.get("tb_strobe_moves", [])):
        pattern = move.get("sides")
        if pattern is None:
            continue
        edge = int(move.get("edge_ps", EDGE_PS))
        if not pattern or set(pattern) - {"+", "-"}:
            raise ValueError(f"strobe sides {pattern!r} hold a character other than + and -")
        if not 0 < edge < CORE_PS / 2:
            raise ValueError(f"strobe sides {edge} ps from the core edge, not within half a core cycle")
        sides.append((first, last, edge, pattern))
    return sides


def step_segment_lines(scenario):
    """Host steps that run in one segment of the run only."""
    lines = []
    for number, step in enumerate(scenario.get("tb_host_steps", []), 1):
        if "segment" in step:
            if step["op"] == "wait":
                raise ValueError("a wait step runs in every segment")
            lines.append(f"step_segment {number} {int(step['segment'])}")
    return lines


def segments(scenario):
    """Symbols of each segment of the run, two when a device reset cuts it."""
    symbols = int(scenario.get("symbols", 32))
    reset = scenario.get("tb_device_reset")
    return [int(reset["symbol"]), symbols] if reset else [symbols]


# host steps: plan letter of each operation
STEP_OPS = {"read": "r", "write": "w", "late": "l", "fast": "f", "cut": "c", "command": "u", "pause": "p"}
PORT_STATUS = 0x21


def host_step_lines(scenario):
    """Plan lines of the scenario's host steps, numbered from 1, each with its symbol."""
    steps = []
    for number, step in enumerate(scenario.get("tb_host_steps", []), 1):
        symbol, op = int(step["symbol"]), step["op"]
        if op == "wait":
            steps.append((symbol, f"host {symbol} b {MAP_STATUS:06x} {int(step['ports'])}"))
            continue
        if op == "pause":
            steps.append((symbol, f"step {number} {symbol} p 000000 {int(step['cycles'])} 0"))
            continue
        address = int(step["address"], 16)
        data = [int(word, 16) for word in step.get("data", [])]
        count = int(step.get("count", len(step.get("expect", [])) or 1)) if op in ("read", "late") else len(data)
        steps.append((symbol, f"step {number} {symbol} {STEP_OPS[op]} {address:06x} {count} "
                              f"{int(step.get('cut_nibbles', 0))}" + "".join(f" {word:x}" for word in data)))
    return steps


def with_host_steps(lines, scenario):
    """Host steps placed ahead of the first planned access of the same or a later symbol."""
    def symbol_of(line):
        return int(line.split()[1]) if line.startswith("host ") else None

    places = []
    for symbol, line in host_step_lines(scenario):
        place = next((k for k, planned in enumerate(lines)
                      if symbol_of(planned) is not None and symbol_of(planned) >= symbol), len(lines))
        places.append((place, line))
    merged = list(lines)
    for place, line in reversed(sorted(places, key=lambda item: item[0])):
        merged.insert(place, line)
    return merged


def fault_lines(scenario):
    """Framing faults of every port and the status read around a port reset."""
    lines = []
    for port in range(PORTS):
        for fault in generator.port_config(scenario, port).get("framing_faults", []):
            lines.append(f"framing {port} {int(fault['from'])} {int(fault['to'])} {int(fault.get('pair', 0))}")
    held = scenario.get("tb_held_write")
    if held:
        lines.append(f"held_write {int(held['symbol'])} {held['address']} {held['data']}")
    reset_read = scenario.get("tb_port_reset_read")
    if reset_read:
        port = int(reset_read["port"])
        lines.append(f"port_reset_read {port} {reset_read_address(reset_read):06x} {len(reset_read['during'])} "
                     f"{len(reset_read['after'])}")
    return lines


def reset_read_address(spec):
    """PORT_STATUS of the port, or the first address that the scenario names."""
    return int(spec.get("address", f"{PORT_STATUS + 8 * int(spec['port']):06x}"), 16)


def simulate(folder, timeout, binary, plusargs=()):
    if not binary.is_file():
        raise FileNotFoundError(f"{binary} is missing, run the build first")
    # memory files are named from the run folder, some bare and some from the top
    for memory in list((ROOT / "rtl").rglob("*.mem")):
        target = folder / memory.name
        if not target.exists():
            target.symlink_to(memory)
    if not (folder / "rtl").exists():
        (folder / "rtl").symlink_to(ROOT / "rtl")
    start = time.monotonic()
    with open(folder / "sim.log", "w") as log:
        result = subprocess.run([str(binary), f"+folder={folder}", *plusargs], cwd=folder, stdout=log,
                                stderr=subprocess.STDOUT, timeout=timeout)
    wall = time.monotonic() - start
    return result.returncode, wall


# Every assertion is logged and the run goes on, so that a run shows all of them and its checks.
ASSERTION_LIMIT = ("+verilator+error+limit+1000000",)


def assertions(folder):
    """Every $error and $fatal of the bench or the RTL in the simulation log."""
    path = folder / "sim.log"
    if not path.is_file():
        return [f"{path} is missing"]
    first, count = {}, {}
    for line in path.read_text(errors="replace").splitlines():
        if "%Error" in line or "%Fatal" in line:
            place = line.split("%", 1)[1].split()[1]
            first.setdefault(place, line.strip())
            count[place] = count.get(place, 0) + 1
    return [f"assertion {place} fired {count[place]} times, first: {line}" for place, line in first.items()]


def read_events(folder):
    path = folder / "events.txt"
    if not path.is_file():
        raise FileNotFoundError(f"{path} is missing")
    return [line.split() for line in path.read_text().splitlines() if line.strip()]


def check(case, folder, scenario=None):
    """Every rule of the testbench, then the frames against the model, per segment of the run."""
    if scenario is None:
        scenario = generator.load_scenario(vectors.find_case(case))
    everything = read_events(folder)
    errors = []
    if not any(e[0] == "end" for e in everything):
        errors.append("simulation ended early (no end record)")
    errors += [" ".join(e) for e in everything if e[0] == "error"]
    errors += host_read_timing(folder, everything)
    # a relock after the FFT read of the interrupted symbol has begun cuts that read, and the
    # interface manual has it set FFT_SCHEDULE
    cuts_fft = bool(scenario.get("tb_relock_cuts_fft", False))
    flags = [e for e in everything if e[0] == "flags"]
    if not flags:
        errors.append("no flags record")
    for e in flags:
        underrun, hazard, schedule = int(e[2]), int(e[4]), int(e[6])
        if underrun:
            errors.append(f"framer underrun in {underrun} cycles")
        if hazard:
            errors.append(f"lane hazard in {hazard} cycles")
        if schedule and not cuts_fft:
            errors.append(f"FFT schedule error in {schedule} cycles")
        if cuts_fft and not schedule:
            errors.append("a relock cut the FFT read and the FFT schedule flag stayed clear")
    for e in everything:
        if e[0] == "stray_words" and int(e[2]):
            errors.append(f"group {e[1]}: {e[2]} words outside a frame that are not idle")

    symbols = int(scenario.get("symbols", 32))
    reset = scenario.get("tb_device_reset")
    if not reset:
        model_symbols, segment_errors, counts, _ = check_segment(case, folder, scenario, symbols, everything)
        return model_symbols, errors + segment_errors, counts, everything
    split = next((k for k, e in enumerate(everything) if e[0] == "segment"), len(everything))
    _, first_errors, first_counts, left = check_segment(case, folder, scenario, int(reset["symbol"]),
                                                        everything[:split])
    model_symbols, second_errors, counts, _ = check_segment(case, folder / "after_reset", scenario, symbols,
                                                            everything[split:], 1, left)
    errors += [f"before the reset: {line}" for line in first_errors] + second_errors
    if first_counts != counts:
        errors.append(f"strobe-to-header {sorted(first_counts)} before the reset, {sorted(counts)} after it")
    if not any(e[0] == "device_reset" for e in everything):
        errors.append("the device reset was not applied")
    return model_symbols, errors, counts, everything


def host_read_timing(folder, events):
    """Margins of the host's read sampling, which must have checked some nibbles."""
    record = next((e for e in events if e[0] == "host_read_timing"), None)
    if record is None:
        return ["no host read timing record"]
    values = dict(zip(record[1::2], record[2::2]))
    print(f"{folder.name}: host read timing, {values['nibbles']} nibbles sampled on the SCK rise, "
          f"setup margin {values['setup']} ns, hold margin {values['hold']} ns")
    return [] if int(values["nibbles"]) else ["no host read nibble was timed"]


def report_context(folder, scenario, symbols, events, images=None, plant=False):
    """The model's reports of a segment, or None when the case reads none."""
    if not reports.wanted(scenario):
        return None
    plan_folder = folder.parent if folder.name == "after_reset" else folder
    plan = (plan_folder / "plan.txt").read_text().splitlines()
    return reports.context(scenario, folder, plan, events, symbols, images, plant)


def check_segment(case, folder, scenario, symbols, events, segment=0, images=None):
    errors = []
    context = report_context(folder, scenario, symbols, events, images)
    configs = [{**TB_DEFAULTS, **generator.port_config(scenario, port)} for port in range(PORTS)]

    # link schedule, strobe-to-header count
    counts = set()
    frames = {g: [] for g in range(PORTS)}
    for line in (folder / "link.txt").read_text().splitlines():
        fields = line.split()
        values = dict(zip(fields[2::2], fields[3::2]))
        frames[int(fields[1])].append({key: int(float(value)) for key, value in values.items()})
    relocks = relock_records(events) if int(scenario.get("tb_relocks", 0)) else None
    carried = None
    if relocks is not None:
        carried = arrange_frames(folder, frames, symbols)
        schedule_errors, counts = relock_schedule(folder, scenario, frames, events, relocks, symbols)
        errors += schedule_errors
    else:
        for group in range(PORTS):
            seen = frames[group][:symbols]
            if len(seen) < symbols:
                errors.append(f"group {group}: {len(seen)} frames of {symbols}")
            for k, frame in enumerate(seen):
                if frame["symbol"] != k:
                    errors.append(f"group {group} frame {k} carries symbol {frame['symbol']}")
                if k and frame["header_cycle"] - seen[k - 1]["header_cycle"] != SYMBOL_CORE:
                    errors.append(f"group {group} symbol {k}: header "
                                  f"{frame['header_cycle'] - seen[k - 1]['header_cycle']} cycles after the previous one")
                counts.add(frame["header_cycle"] - frame["strobe_cycle"])
    if len(counts) != 1:
        errors.append(f"strobe-to-header counts differ: {sorted(counts)}")
    if reset_strobe(scenario) and segment == 1:
        errors += check_reset_strobe(folder, events, frames, symbols)
    starts = [int(e[3]) for e in events if e[0] == "flywheel"]
    if starts and frames[0]:
        counts_from_flywheel = frames[0][0]["header_cycle"] - starts[0]
        print(f"{folder.name}: header {counts_from_flywheel} cycles after flywheel count 0 of its symbol")

    # sample 0 and window contents of every valid symbol
    valid = []
    for group in range(PORTS):
        words = vectors.read_words(folder / f"frames{group}.txt")
        whole = words[:len(words) // link.SLOTS * link.SLOTS].reshape(-1, link.SLOTS)
        valid.append([link.parse_header(frame[1])["valid"] for frame in whole])
    windows = {}
    sample0 = {}
    intended = {}
    for e in events:
        if e[0] == "window":
            windows[(int(e[1]), int(e[3]))] = e[4]
        if e[0] == "sample0":
            sample0[(int(e[1]), int(e[3]))] = int(e[5])
            intended[(int(e[1]), int(e[3]))] = int(e[7])
    symbol_start = symbol_starts(events)
    for port in range(PORTS):
        config = configs[port]
        drifting = config.get("clock_ppm", 0) or config["clock_wander_ns"]
        for n, bit in enumerate(valid[port][:symbols]):
            if not bit:
                continue
            if windows.get((port, n)) != "good":
                errors.append(f"port {port} symbol {n}: valid, window {windows.get((port, n), 'missing')}")
            have, want = sample0.get((port, n)), intended.get((port, n))
            if have is None:
                errors.append(f"port {port} symbol {n}: valid without a sample 0")
            elif relocks and {n, n - 1} <= set(symbol_start) and sample0.get((port, n - 1), -1) >= 0:
                # a relock moves count 0, and sample 0 with it, by half its count in samples
                steps = symbol_start[n] - symbol_start[n - 1]
                moved = have - sample0[(port, n - 1)]
                if moved not in (steps // 2, (steps + 1) // 2):
                    errors.append(f"port {port} symbol {n}: sample 0 {have} is {moved} after that of symbol {n - 1}, "
                                  f"whose count 0 was {steps} cycles earlier")
            elif not drifting and have != want:
                errors.append(f"port {port} symbol {n}: sample 0 is {have}, intended {want}")
            elif drifting:
                bound = 2 + abs(config.get("clock_ppm", 0)) * 1e-6 * (n + 3) * SYMBOL
                if abs(have - want) > bound:
                    errors.append(f"port {port} symbol {n}: sample 0 {have} is {have - want} from {want}")

    # reads
    # an expected value applies to every read of its address, a list to the reads in turn
    expected_reads = {HOST_ERRORS: 0}
    expected_reads.update({int(a, 16): v for a, v in scenario.get("tb_expect", {}).items()})
    reads = [(int(e[1], 16), int(e[2], 16), int(e[6])) for e in events
             if e[0] == "read" and "step" not in e and int(e[6]) != -5]
    written = {}
    for line in (folder.parent if folder.name == "after_reset" else folder).joinpath("plan.txt").read_text().splitlines():
        fields = line.split()
        if fields[:3] == ["host", "-1", "w"] and int(fields[3], 16) < 0x100000:
            written[int(fields[3], 16)] = int(fields[-1], 16)
    turn = {}
    for address, value, symbol in reads:
        if symbol == -3:
            if value != written.get(address):
                errors.append(f"register {address:06x} reads back {value:08x} after a boot write of "
                              f"{written.get(address, 0):08x}")
            continue
        if symbol == -2:
            print(f"{folder.name}: first read after reset returned "
                  f"{'the identity' if value == ID_WORD else 'not ready' if value == NOT_READY else f'{value:08x}'}")
            if value not in (ID_WORD, NOT_READY):
                errors.append(f"read {address:06x} right after reset returned {value:08x}")
            continue
        want = expected_reads.get(address)
        if isinstance(want, list):
            if symbol < 0:
                continue
            k = turn[address] = turn.get(address, -1) + 1
            want = want[k] if k < len(want) else None
        if want is not None and value != want:
            errors.append(f"read {address:06x} in symbol {symbol} returned {value:08x}, expected {want:08x}")
    for address, want in expected_reads.items():
        if isinstance(want, list) and turn.get(address, -1) + 1 < len(want):
            errors.append(f"{turn.get(address, -1) + 1} reads of {address:06x}, {len(want)} expected")

    errors += check_host_steps(folder, scenario, events, segment)
    errors += check_first_read(scenario, events)
    errors += check_strobe_moves(folder, scenario, events)
    errors += check_strobe_sides(folder, scenario, events, symbols)
    errors += check_relock_strobes(folder, scenario, events, relocks)
    must, may, rule_errors = valid_rules(folder, scenario, events, valid, symbols, segment, relocks)
    errors += rule_errors
    errors += check_port_reset(folder, scenario, events, valid, context)
    errors += check_held_write(folder, scenario, events)
    if context is not None:
        errors += reports.check(context, scenario, segments(scenario), segment, events, folder.name)
    errors += reports.done_times(events, symbols, folder.name)[1]

    # the model with the observed valid bits and sample 0
    start_banks = reset_banks(folder, events) if segment == 1 else None
    if carried is None and not must and not may and not any(start_banks or []):
        model_symbols, model_errors = vectors.check(str(vectors.find_case(case)), folder)
    else:
        model_symbols, model_errors = masked_check(case, folder, scenario, symbols, carried, must, may, start_banks)
    if model_symbols < symbols:
        errors.append(f"{model_symbols} symbols compared of {symbols}")
    if (folder / "fft0.txt").is_file():
        errors += compare_bins(case, folder, symbols, events)
    expected = model_frames(case, folder, start_banks)
    errors += index_order(folder, scenario, expected, symbols, carried=carried)
    if model_errors:
        for group in range(PORTS):
            words = vectors.read_words(folder / f"frames{group}.txt").reshape(-1, link.SLOTS)[:expected.shape[1]]
            wrong = words != expected[group, :len(words)]
            if carried is not None:
                wrong &= np.arange(link.SLOTS)[None, :] < carried[group, :len(words), None]
            active = expected[group, :len(words), 1] & 0xFFF
            slot = np.arange(link.SLOTS)
            in_words = slot[None, :] >= link.SLOTS - active[:, None]
            print(f"{folder.name}: group {group} mismatched slots: header {wrong[:, :2].sum()}, "
                  f"idle {(wrong & ~in_words)[:, 2:].sum()}, subcarrier words {(wrong & in_words).sum()} "
                  f"of {in_words.sum()}")
    errors += model_errors
    return model_symbols, errors, counts, context.final if context is not None else None


# flywheel counts of the specification's Strobe and flywheel and Schedule sections
FFT_READ_A = 2720
FFT_READ_B = 4768
HEADER_COUNT = 4096
FIRST_WINDOW_SAMPLE = 384
DEFRAMER_LATENCY = 24


def symbol_starts(events):
    """Core cycle of the flywheel's count 0 of every symbol."""
    return {int(e[1]): int(e[3]) for e in events if e[0] == "symbol_start"}


def relock_records(events):
    """Symbol that each relock starts, its core cycle and the count of the interrupted symbol."""
    return [(int(e[2]), int(e[4]), int(e[6])) for e in events if e[0] == "relock"]


def arrange_frames(folder, frames, symbols):
    """Frames of a run with relocks in symbol order, an absent frame as zeros, and the slots that each frame
    carried. The frames as they arrived are kept in arrival0.txt to arrival3.txt."""
    carried = np.zeros((PORTS, symbols), dtype=np.int64)
    for group in range(PORTS):
        ordered_path = folder / f"frames{group}.txt"
        arrival = folder / f"arrival{group}.txt"
        if not arrival.is_file():
            ordered_path.rename(arrival)
        words = vectors.read_words(arrival)
        words = words[:len(words) // link.SLOTS * link.SLOTS].reshape(-1, link.SLOTS)
        ordered = np.zeros((symbols, link.SLOTS), dtype=np.int64)
        for record, frame in zip(frames[group], words):
            n = record["symbol"]
            if 0 <= n < symbols:
                ordered[n] = frame
                carried[group, n] = record.get("slots", link.SLOTS)
        vectors.write_lines(ordered_path, vectors.word_lines(ordered))
    return carried


def relock_schedule(folder, scenario, frames, events, relocks, symbols):
    """Frames around every relock. A lane start whose header went before the relock delivers its frame, which
    the next header cuts short. Every other event still due in the interrupted count is dropped, and so is the
    interrupted symbol when its FFT read had not begun. Every header leaves at one count from the count 0 of the
    next symbol, and the strobes that lock and relock the flywheel give one strobe-to-header count."""
    errors = []
    expected = int(scenario["tb_relocks"])
    if len(relocks) != expected:
        errors.append(f"{len(relocks)} relocks, {expected} expected")
    starts = symbol_starts(events)
    pins = sorted(int(e[3]) for e in events if e[0] == "strobe_pin")
    dropped, optional, cut = set(), set(), set()
    for symbol, cycle, count in relocks:
        interrupted = symbol - 1
        print(f"{folder.name}: relock at count {count} of symbol {interrupted}, symbol {symbol} from cycle {cycle}")
        if count <= HEADER_COUNT:
            dropped.add(interrupted - 1)
        else:
            cut.add(interrupted - 1)
        if count <= FFT_READ_A:
            optional.add(interrupted)
    locking = {0} | {symbol for symbol, _, _ in relocks}

    from_start, from_pin = set(), set()
    for group in range(PORTS):
        seen = [f for f in frames[group] if f["symbol"] < symbols]
        numbers = [f["symbol"] for f in seen]
        for before, after in zip(numbers, numbers[1:]):
            if after <= before:
                errors.append(f"group {group}: frame of symbol {after} after that of symbol {before}")
        for n in range(symbols):
            if n in dropped and n in numbers:
                errors.append(f"group {group} symbol {n}: frame sent, although its header was due after the relock")
            elif n not in dropped | optional and n not in numbers:
                errors.append(f"group {group}: no frame of symbol {n}")
        for frame, following in zip(seen, seen[1:] + [None]):
            n, slots = frame["symbol"], frame.get("slots", link.SLOTS)
            if slots < link.SLOTS:
                if n not in cut:
                    errors.append(f"group {group} symbol {n}: frame cut after {slots} slots without a relock")
                elif following is None or not 0 <= following["header_cycle"] - frame["header_cycle"] - 2 * slots < 2:
                    errors.append(f"group {group} symbol {n}: frame cut after {slots} slots, not by the next header")
            elif n in cut:
                errors.append(f"group {group} symbol {n}: frame not cut by the header after the relock")
            if n + 1 in starts:
                from_start.add(frame["header_cycle"] - starts[n + 1])
            if n in locking and n in starts:
                edges = [pin for pin in pins if pin <= starts[n]]
                if edges:
                    from_pin.add(frame["header_cycle"] - edges[-1])
    if len(from_start) != 1:
        errors.append(f"headers at {sorted(from_start)} cycles from the count 0 of the next symbol")
    print(f"{folder.name}: headers {sorted(from_start)} cycles after count 0 of the next symbol, {sorted(from_pin)} "
          f"after the strobe that locked or relocked the flywheel")
    return errors, from_pin


def reset_strobe(scenario):
    reset = scenario.get("tb_device_reset")
    return bool(reset) and "strobe_after_lock_ns" in reset


def check_reset_strobe(folder, events, frames, symbols):
    """A strobe that rose in the core reset and was high at its end locks nothing, and the next strobe locks the
    flywheel with the specification's strobe-to-header count."""
    errors = []
    record = next((e for e in events if e[0] == "reset_strobe"), None)
    if record is None:
        return ["no strobe was placed in the core reset"]
    values = dict(zip(record[1::2], record[2::2]))
    print(f"{folder.name}: strobe rose at {float(values['rise']) / 1e6:.3f} us, the core reset ended at "
          f"{float(values['reset_end']) / 1e6:.3f} us with the strobe {'high' if values['high_at_end'] == '1' else 'low'}")
    if values["in_reset"] != "1" or values["high_at_end"] != "1":
        errors.append("the strobe placed in the core reset did not rise in it and stay high at its end")
    pins = {int(e[1]): e for e in events if e[0] == "strobe_pin"}
    first = pins.get(1)
    if first is None:
        errors.append("no strobe after the one in the core reset")
    elif not 500 <= float(first[9]) <= 9765.625 - 500:
        errors.append(f"the strobe after the core reset lies {first[9]} ps after a core edge, too close to decide")
    for group in range(PORTS):
        for frame in frames[group][:symbols]:
            count = frame["header_cycle"] - frame["strobe_cycle"]
            if count != STROBE_TO_HEADER:
                errors.append(f"group {group} symbol {frame['symbol']}: strobe to header {count} cycles after the "
                              f"strobe that follows the core reset, {STROBE_TO_HEADER} specified")
                break
    return errors


# an on-time strobe is sampled within two cycles of the locked position (interface manual, Symbol strobe)
ON_TIME_CYCLES = 2


def check_strobe_moves(folder, scenario, events):
    """Counters read after strobes moved by whole core cycles from their place, which judge each move on time
    or stray. A move of at most ON_TIME_CYCLES either way must be on time, and a longer one stray."""
    if int(scenario.get("tb_relocks", 0)) or not scenario.get("tb_strobe_moves"):
        return []
    moved = {}
    for first, last, cycles in strobe_moves(scenario):
        if last < 0:
            return ["a strobe move without an end in a case without relocks"]
        for n in range(first, last + 1):
            moved[n] = moved.get(n, 0) + cycles
    counters = {}
    for e in events:
        if e[0] == "read" and "step" not in e and int(e[6]) >= 0 and int(e[1], 16) in (MISSING_COUNT, STRAY_COUNT,
                                                                                      RELOCK_COUNT):
            counters.setdefault(int(e[6]), {})[int(e[1], 16)] = int(e[2], 16)
    errors = []
    on_time, stray = set(), set()
    judged = set()
    previous = 0
    for symbol in sorted(counters):
        group = [n for n in sorted(moved) if previous <= n < symbol]
        previous = symbol
        if not group:
            continue
        values = counters[symbol]
        if len(values) != 3:
            errors.append(f"counters read in symbol {symbol}: {len(values)} of STROBE_MISSING, STROBE_STRAY and "
                          "STROBE_RELOCK")
            continue
        cycles = {moved[n] for n in group}
        if len(cycles) != 1:
            errors.append(f"strobes of symbols {group} moved by {sorted(cycles)} cycles, judged by one read")
            continue
        cycle = cycles.pop()
        judged |= set(group)
        missing, strays, relocks = values[MISSING_COUNT], values[STRAY_COUNT], values[RELOCK_COUNT]
        if (missing, strays, relocks) == (0, 0, 0):
            on_time.add(cycle)
            verdict = "on time"
        elif (missing, strays, relocks) == (len(group), len(group), 0):
            stray.add(cycle)
            verdict = "stray"
        else:
            verdict = "neither"
            errors.append(f"strobes of symbols {group} moved by {cycle:+d} cycles: STROBE_MISSING {missing}, "
                          f"STROBE_STRAY {strays}, STROBE_RELOCK {relocks}, neither on time nor stray")
        print(f"{folder.name}: strobes of symbols {group} moved by {cycle:+d} cycles, read in symbol {symbol}: "
              f"STROBE_MISSING {missing}, STROBE_STRAY {strays}, STROBE_RELOCK {relocks}, {verdict}")
    for n in sorted(set(moved) - judged):
        errors.append(f"the strobe moved in symbol {n} was not judged by a counter read")
    print(f"{folder.name}: on time at {sorted(on_time)}, stray at {sorted(stray)} cycles from the locked position")
    for cycle in sorted(on_time | stray):
        if abs(cycle) <= ON_TIME_CYCLES and cycle in stray:
            errors.append(f"a strobe {abs(cycle)} cycle{'s' if abs(cycle) > 1 else ''} "
                          f"{'early' if cycle < 0 else 'late'} is stray, on time within {ON_TIME_CYCLES} cycles")
        if abs(cycle) > ON_TIME_CYCLES and cycle in on_time:
            errors.append(f"a strobe {abs(cycle)} cycles {'early' if cycle < 0 else 'late'} is on time, stray beyond "
                          f"{ON_TIME_CYCLES} cycles")
    return errors


# The simulator places a core edge to 1 ps, and the pin edge is recorded to 1 ps.
SIDE_TOLERANCE_PS = 2


def check_strobe_sides(folder, scenario, events, symbols):
    """Every strobe of a move with sides placed at its distance before or after a core edge, as its side says."""
    errors = []
    pins = {int(e[1]): float(e[e.index("phase") + 1]) for e in events if e[0] == "strobe_pin"}
    for first, last, edge, pattern in strobe_sides(scenario):
        end = symbols - 1 if last < 0 else min(last, symbols - 1)
        placed = []
        for n in range(first, end + 1):
            side = pattern[(n - first) % len(pattern)]
            want = CORE_PS - edge if side == "-" else edge
            if n not in pins:
                errors.append(f"strobe {n}: no pin edge recorded")
                continue
            placed.append(side)
            if abs(pins[n] - want) > SIDE_TOLERANCE_PS:
                errors.append(f"strobe {n} ({side}): pin edge {pins[n]:.0f} ps after a core edge, {want:.0f} ps "
                              "intended")
        print(f"{folder.name}: strobes {first} to {end} placed {edge} ps before (-) or after (+) a core edge: "
              f"{''.join(placed)}")
    return errors


def check_relock_strobes(folder, scenario, events, relocks):
    """The strobes that relock the flywheel. Each is judged as the first strobe is, so the count 0 that a relock
    starts comes as many core cycles after the relocking strobe's pin edge as count 0 of symbol 0 comes after the
    first strobe's."""
    wanted = [int(n) for n in scenario.get("tb_relock_strobes", [])]
    if not wanted:
        return []
    pins = {int(e[1]): int(e[3]) for e in events if e[0] == "strobe_pin"}
    starts = [int(e[3]) for e in events if e[0] == "flywheel"]
    if not starts or 0 not in pins:
        return ["no flywheel start or no pin edge of strobe 0 recorded"]
    lock = starts[0] - pins[0]
    found = []
    for _, cycle, _ in relocks or []:
        found.append(next((n for n, pin in sorted(pins.items()) if cycle - pin == lock), None))
    print(f"{folder.name}: count 0 {lock} cycles after the pin edge of strobe 0, relocks by strobes "
          f"{', '.join('none' if n is None else str(n) for n in found) or 'none'}")
    if found != wanted:
        return [f"relocks by strobes {found}, expected by strobes {wanted}"]
    return []


def valid_rules(folder, scenario, events, valid, symbols, segment, relocks):
    """Symbols that must be invalid and those that may be, beside the model's outages and framing faults: a
    clock gap in a window, a relock, and a port that reacquires after the device reset. Each maps (port,
    symbol) to its reason."""
    must, may, errors = {}, {}, []

    # clock gaps, and INVALID_COUNT read after them
    applied = {(int(e[1]), int(e[3])): int(e[e.index("cycle") + 1]) for e in events if e[0] == "gap"}
    starts = symbol_starts(events)
    for port in range(PORTS):
        gaps = generator.port_config(scenario, port).get("tb_clock_gaps", []) if segment == 0 else []
        for gap in gaps:
            n, slots = int(gap["symbol"]), int(gap["slots"])
            if (port, n) not in applied:
                errors.append(f"port {port}: the clock gap in symbol {n} was not applied")
                must[(port, n)] = f"a clock gap of {slots} slots in its window"
                continue
            gap_must, gap_may, gap_errors = gap_symbols(events, starts, port, n, slots, applied[(port, n)])
            errors += gap_errors
            for later, reason in gap_may.items():
                may.setdefault((port, later), reason)
            for later, reason in gap_must.items():
                must[(port, later)] = reason
                if later < min(len(valid[port]), symbols) and not valid[port][later]:
                    words = vectors.read_words(folder / f"frames{port}.txt").reshape(-1, link.SLOTS)[later]
                    count = link.parse_header(words[1])["active"]
                    if np.any(words[link.SLOTS - count:]):
                        errors.append(f"group {port} symbol {later}: invalid with "
                                      f"{int(np.count_nonzero(words[link.SLOTS - count:]))} words not zero")
            print(f"{folder.name}: port {port} clock gap of {slots} slots in symbol {n}, symbols {sorted(gap_must)} "
                  f"invalid and {sorted(gap_may)} either, the others valid")
        if gaps:
            errors += invalid_counts(folder, events, valid, port, max(int(g["symbol"]) for g in gaps))

    # relocks
    for symbol, _, count in relocks or []:
        interrupted = symbol - 1
        for port in range(PORTS):
            must[(port, symbol)] = f"the symbol after a relock at count {count}"
            must[(port, interrupted)] = f"interrupted by a relock at count {count}"

    # reacquisition after the device reset, when the grid does not wait for the ports
    if reset_strobe(scenario) and segment == 1:
        starts = symbol_starts(events)
        for port in range(PORTS):
            locks = [int(e[4]) for e in events if e[0] == "port_lock" and int(e[1]) == port and e[2] == "1"]
            if not locks:
                errors.append(f"port {port} never locked after the device reset")
                continue
            first = FIRST_WINDOW_SAMPLE + 2 * int(generator.port_config(scenario, port)["window"])
            for n, start in starts.items():
                if n >= symbols:
                    continue
                if locks[0] > start + first + DEFRAMER_LATENCY + 4:
                    must[(port, n)] = "the port locked after its first window sample"
                elif locks[0] > start + first - 4:
                    may[(port, n)] = "the port locked about its first window sample"
    return must, may, errors


# a sample gap spoils every symbol whose span, from count 0 to the cycle before the decision point, it
# overlaps (specification, Validity), give or take the flag's register and the cycle that ends the gap
DECISION_COUNT = 4800
GAP_MARGIN = 2
SAMPLE_GAP_SEARCH = 64

# a gap that loses the lock is followed by an acquisition of 68 to 78 us (specification, Acquisition), so the
# first symbol whose count 0 follows the clock's return is invalid, the second either and the third valid
PATTERN_SLOTS = 8
CLOCK_PRESENT_CYCLES = 64


def gap_symbols(events, starts, port, symbol, slots, stop):
    """Symbols that a clock gap of whole slots, stopped at core cycle stop, must and may make invalid. A gap of
    whole pattern periods shorter than clock-present passes the framing and clock checks, and only its sample
    gap counts. Any other gap loses the lock within CLOCK_PRESENT_CYCLES of the clock's return, and the port
    acquires again from then."""
    must, may, errors = {}, {}, []
    cuts = bool(slots % PATTERN_SLOTS) or 2 * slots >= CLOCK_PRESENT_CYCLES
    observed = [(int(e[3]), int(e[5])) for e in events
                if e[0] == "sample_gap" and int(e[1]) == port and stop <= int(e[3]) <= stop + SAMPLE_GAP_SEARCH]
    if not observed and not cuts:
        errors.append(f"port {port}: the clock gap of {slots} slots in symbol {symbol} left no sample gap")
        return {symbol: f"a clock gap of {slots} slots in its window"}, may, errors
    for first, last in observed[:1]:
        for n, start in starts.items():
            if first <= start + DECISION_COUNT - 1 - GAP_MARGIN and last - 1 >= start + GAP_MARGIN:
                must[n] = f"a sample gap at cycles {first} to {last}, its count 0 at {start}"
            elif first - GAP_MARGIN <= start + DECISION_COUNT - 1 and last + GAP_MARGIN >= start:
                may[n] = f"a sample gap at cycles {first} to {last}, its count 0 at {start}"
    if cuts:
        back = stop + 2 * slots
        for n, start in starts.items():
            if start > back or start + DECISION_COUNT - 1 < stop:
                continue
            if start + DECISION_COUNT - 1 >= back + CLOCK_PRESENT_CYCLES:
                must[n] = f"the lock lost in a clock gap of {slots} slots"
            else:
                may.setdefault(n, f"the lock lost in a clock gap of {slots} slots near its decision point")
        following = sorted(n for n, start in starts.items() if start > back)
        if following:
            must[following[0]] = f"the first strobe after a clock gap of {slots} slots that loses the lock"
        if len(following) > 1:
            may.setdefault(following[1], f"the second strobe after a clock gap of {slots} slots that loses the lock")
    for n in must:
        may.pop(n, None)
    return must, may, errors


def reset_banks(folder, events):
    """Active bank of every port as the core reset left it, from the first MAP_STATUS read of the boot. The
    headers after a device reset are judged from these banks, and which bank the reset makes active is not."""
    for e in events:
        if (e[0] == "read" and "step" not in e and int(e[1], 16) == MAP_STATUS and int(e[6]) == -1
                and int(e[2], 16) != NOT_READY):
            banks = [int(e[2], 16) >> (8 + port) & 1 for port in range(PORTS)]
            print(f"{folder.name}: active banks at the end of the core reset {banks} (ports 0 to 3)")
            return banks
    return None


def invalid_counts(folder, events, valid, port, last_gap):
    """INVALID_COUNT of a port, read after the decision of its last gapped symbol, equal to the invalid headers
    since the previous read."""
    errors = []
    first = 0
    judged = False
    for e in events:
        if e[0] == "read" and "step" not in e and int(e[1], 16) == INVALID_COUNT + 8 * port and int(e[6]) >= 0:
            symbol = int(e[6])
            want = sum(1 for n in range(first, symbol) if not valid[port][n])
            print(f"{folder.name}: INVALID_COUNT {port} read in symbol {symbol}: {int(e[2], 16)}, {want} invalid "
                  f"headers from symbol {first}")
            if int(e[2], 16) != want:
                errors.append(f"INVALID_COUNT {port} read in symbol {symbol} returned {int(e[2], 16)}, {want} invalid "
                              f"headers from symbol {first}")
            judged |= symbol > last_gap
            first = symbol
    if not judged:
        errors.append(f"INVALID_COUNT {port} not read after the symbol of its last clock gap")
    return errors


def masked_check(case, folder, scenario, symbols, carried, must, may, start_banks=None, limit=10):
    """The model's check of valid bits and words, with the valid-bit rules of valid_rules added, over the
    slots that each frame carried (all of them without relocks), and with the map banks starting from
    start_banks."""
    observed = [vectors.read_words(folder / f"frames{g}.txt").reshape(-1, link.SLOTS)[:symbols]
                for g in range(PORTS)]
    count = min(len(frames) for frames in observed)
    if carried is None:
        carried = np.full((PORTS, count), link.SLOTS, dtype=np.int64)
    expected = model_frames(case, folder, start_banks)
    errors = []
    for group in range(PORTS):
        model_must, model_may = receiver.outage_symbols(generator.port_config(scenario, group))
        for n in range(count):
            if not carried[group, n]:
                continue
            bit = link.parse_header(observed[group][n, 1])["valid"]
            if bit and model_must[n]:
                errors.append(f"group {group} symbol {n}: valid during an outage")
            elif bit and (group, n) in must:
                errors.append(f"group {group} symbol {n}: valid, {must[(group, n)]}")
            elif not bit and not (model_may[n] or (group, n) in must or (group, n) in may):
                errors.append(f"group {group} symbol {n}: invalid outside an outage")
        compared = np.arange(link.SLOTS)[None, :] < carried[group, :count, None]
        wrong = np.argwhere((observed[group][:count] != expected[group, :count]) & compared)
        for n, slot in wrong[:limit]:
            errors.append(f"group {group} symbol {n} slot {slot}: "
                          f"{observed[group][n, slot]:08x}, model {expected[group][n, slot]:08x}")
        if len(wrong) > limit:
            errors.append(f"group {group}: {len(wrong) - limit} more mismatches")
    return count, errors


def check_host_steps(folder, scenario, events, segment=0):
    """Words of every host step read against the scenario, and every step of the segment run."""
    errors = []
    words = {}
    done = set()
    for e in events:
        if e[0] in ("read", "write") and "step" in e:
            number = int(e[e.index("step") + 1])
            done.add(number)
            if e[0] == "read":
                words.setdefault(number, []).append(int(e[2], 16))
    for number, step in enumerate(scenario.get("tb_host_steps", []), 1):
        if step["op"] in ("wait", "pause") or int(step.get("segment", segment)) != segment:
            continue
        if number not in done:
            errors.append(f"host step {number} ({step['op']} {step['address']}) was not run")
            continue
        if step["op"] in ("read", "late"):
            want = [int(word, 16) for word in step["expect"]]
            have = words.get(number, [])
            if have != want:
                errors.append(f"host step {number} ({step['op']} {step['address']}) read "
                              f"{' '.join(f'{w:08x}' for w in have)}, expected {' '.join(f'{w:08x}' for w in want)}")
    if scenario.get("tb_host_steps"):
        print(f"{folder.name}: host steps, {len(done)} run and {len(words)} reads checked")
    return errors


def check_first_read(scenario, events):
    """The identity read that starts in the first core cycle out of reset, when the scenario names its word."""
    words = {"identity": ID_WORD, "not-ready": NOT_READY}
    name = scenario.get("tb_first_read")
    if name is None:
        return []
    first = [int(e[2], 16) for e in events if e[0] == "read" and int(e[6]) == -2 and int(e[1], 16) == ID_ADDRESS]
    if not first:
        return ["no identity read right after the reset"]
    if first[0] != words[name]:
        return [f"identity read right after the reset returned {first[0]:08x}, expected the {name} word"]
    return []


def expected_status_word(word, address, events, context=None, cycle=None):
    """A word of the scenario, "any", "before" for the last read of that address before the port reset, or
    "report" for the REPORT window word that the model's reports leave at that cycle."""
    if word == "any":
        return None
    if word == "report":
        if context is None:
            raise ValueError("a report word expected without the model's reports")
        want = reports.expected_word(context, address, cycle)
        return -1 if want is None else want
    if word == "before":
        earlier = [int(e[2], 16) for e in events if e[0] == "read" and int(e[1], 16) == address and int(e[6]) >= 0]
        return earlier[-1] if earlier else -1
    return int(word, 16)


def check_port_reset(folder, scenario, events, valid, context=None):
    """Resynchronization after a framing fault, and the status reads around its port reset."""
    errors = []
    for port in range(PORTS):
        for fault in generator.port_config(scenario, port).get("framing_faults", []):
            stop = int(fault["to"])
            back = next((n for n in range(stop, len(valid[port])) if valid[port][n]), None)
            print(f"{folder.name}: port {port} framing broken from the strobe of symbol {fault['from']} to that of "
                  f"{stop}, valid again from symbol "
                  + (f"{back} ({back - stop} symbols after clean framing)" if back is not None else "none"))

    spec = scenario.get("tb_port_reset_read")
    if not spec:
        return errors
    port = int(spec["port"])
    records = {e[1]: e for e in events if e[0] == "port_reset_read"}
    fields = {}
    for phase in ("during", "after"):
        e = records.get(phase)
        if e is None:
            errors.append(f"no status read {phase} the port reset of port {port}")
            continue
        at = e.index("words")
        values = dict(zip(e[2:at:2], (int(v) for v in e[3:at:2])))
        have = [int(word, 16) for word in e[at + 1:]]
        earlier = events[:events.index(e)]
        want = [expected_status_word(word, reset_read_address(spec) + k, earlier, context, values["fetch"])
                for k, word in enumerate(spec[phase])]
        have = [h if w is not None else None for h, w in zip(have, want)] + have[len(want):]
        fields[phase] = values
        print(f"{folder.name}: status read {phase} the port reset, fetch at cycle {values['fetch']}, reset cycles "
              f"{values['reset_first']} to {values['reset_last']}, words " + " ".join(e[at + 1:]))
        if have != want:
            errors.append(f"status read {phase} the port reset of port {port} returned {' '.join(e[at + 1:])}, "
                          f"expected {' '.join('-' if w is None else f'{w:08x}' for w in want)}")
        if values["fetch"] < 0:
            errors.append(f"status read {phase} the port reset: no fetch seen")
    if "during" in fields and fields["during"]["in_reset"] != 1:
        errors.append("status read during the port reset fetched after the reset had ended")
    if "after" in fields:
        last = fields["after"]["reset_last"]
        if fields["after"]["fetch"] - last != 1:
            errors.append(f"status read after the port reset fetched {fields['after']['fetch'] - last} cycles after "
                          f"the last cycle of the reset, not in the first cycle after it")

    # INVALID_COUNT read later holds the invalid decisions since the read after the reset
    strobes = {int(e[1]): int(e[3]) for e in events if e[0] == "strobe"}
    counter = 0x22 + 8 * port
    if "after" in fields:
        first = max(n for n, cycle in strobes.items() if cycle <= fields["after"]["fetch"])
        for e in events:
            if e[0] == "read" and "step" not in e and int(e[1], 16) == counter and int(e[6]) >= 0:
                symbol = int(e[6])
                want = sum(1 for n in range(first, symbol) if not valid[port][n])
                if int(e[2], 16) != want:
                    errors.append(f"INVALID_COUNT {port} read in symbol {symbol} returned {int(e[2], 16)}, "
                                  f"{want} invalid headers from symbol {first}")
    return errors


def check_held_write(folder, scenario, events):
    """The timed map write reached the core in the four cycles held from the decision pulse."""
    if not scenario.get("tb_held_write"):
        return []
    record = next((e for e in events if e[0] == "held_write"), None)
    if record is None:
        return ["the held map write was not run"]
    decision, staged = int(record[2]), int(record[4])
    print(f"{folder.name}: map write taken from the FIFO {staged - decision} cycles after the decision pulse")
    if staged < 0 or not 0 <= staged - decision <= 3:
        return [f"the held map write reached the core {staged - decision} cycles after the decision pulse, "
                f"outside the four held cycles"]
    return []


def report(case, folder, errors, counts, events, wall=None):
    marks = {e[1]: e[2] for e in events if e[0] == "high_water"}
    gaps = {e[1]: e[2] for e in events if e[0] == "edge_gap"}
    end = [e for e in events if e[0] == "end"]
    print(f"{case}: strobe-to-header {sorted(counts)} cycles, FIFO high water "
          + " ".join(marks.get(str(p), "?") for p in range(PORTS))
          + ", closest capture edge to a core edge " + " ".join(gaps.get(str(p), "?") for p in range(PORTS)) + " ps")
    if end and wall:
        simulated = float(end[0][2]) * 1e-6
        print(f"{case}: {simulated:.1f} us simulated in {wall:.1f} s, {simulated / wall:.1f} us/s")
    for line in errors[:40]:
        print(f"{case}: {line}")
    if len(errors) > 40:
        print(f"{case}: {len(errors) - 40} more errors")
    print(f"{case}: {'FAIL' if errors else 'PASS'} ({len(errors)} errors)")


def model_frames(case, folder, start_banks=None):
    """Frames that the model gives with the valid bits and sample 0 that a run recorded, and with the map bank
    of each port starting from start_banks where given."""
    scenario = generator.load_scenario(vectors.find_case(case))
    signals = generator.generate(scenario)
    valid, sample0 = [], []
    for group in range(PORTS):
        words = vectors.read_words(folder / f"frames{group}.txt").reshape(-1, link.SLOTS)
        valid.append(np.array([link.parse_header(frame[1])["valid"] for frame in words], dtype=bool))
        sample0.append(np.array((folder / f"sample0_{group}.txt").read_text().split(), dtype=np.int64))
    symbols = min(len(v) for v in valid)
    trimmed = [generator.PortSignal(**{**signal.__dict__, "maps": signal.maps[:symbols],
                                       "map_changes": [n for n in signal.map_changes if n < symbols]})
               for signal in signals]
    _, outputs = receiver.run_scenario(scenario, trimmed, [s[:symbols] for s in sample0],
                                       [v[:symbols] for v in valid])
    frames = receiver.frames(outputs)

    # the model starts every port from bank 0, and a bank changes only the header's bank bit
    for group, bank in enumerate(start_banks or []):
        if bank:
            frames[group, :, 1] ^= 1 << 14
    return frames


def index_order(folder, scenario, expected, symbols, quiet=False, carried=None):
    """Every word of a valid frame identified by the model's words of the same frame. A word that equals
    the model's word of another active index is out of place. A word that equals none of them is left to
    the model comparison, so a wrong value alone never fails this check."""
    errors = []
    frames = unknown = 0
    for group in range(PORTS):
        maps, _ = generator.symbol_maps(generator.port_config(scenario, group))
        recorded = vectors.read_words(folder / f"frames{group}.txt").reshape(-1, link.SLOTS)
        for n in range(min(symbols, len(recorded), expected.shape[1])):
            if not link.parse_header(recorded[n, 1])["valid"]:
                continue
            count = link.parse_header(expected[group, n, 1])["active"]
            have = recorded[n, link.SLOTS - count:]
            want = expected[group, n, link.SLOTS - count:]
            if carried is not None:
                have = have[:max(carried[group, n] - (link.SLOTS - count), 0)]
            indices = np.nonzero((maps[n] & 3) >= 2)[0] if n < len(maps) else []
            name = (lambda k: f"index {indices[k]}") if len(indices) == count else (lambda k: f"active word {k}")
            frames += 1

            # nearest place whose model word the recorded word equals
            moved = []
            for j in np.nonzero(have != want[:len(have)])[0].tolist():
                places = np.nonzero(want == have[j])[0]
                if not len(places):
                    unknown += 1
                    continue
                moved.append((j, int(places[np.argmin(np.abs(places - j))])))
            if moved:
                j, k = moved[0]
                errors.append(f"group {group} symbol {n}: {len(moved)} words out of index order, word {j} carries "
                              f"the word of {name(k)} in place of {name(j)}")
    if not quiet:
        print(f"{folder.name}: index order from the model's words in {frames} valid frames, {unknown} words equal "
              "to no model word of their frame")
    return errors


def fft_frames(folder, port):
    """Frames of bins that a port's reorder buffer received, each as the cycle of its first write, its bank,
    its writes, the addresses it wrote and its bins in address order."""
    frames = []
    for line in (folder / f"fft{port}.txt").read_text().splitlines():
        values = np.array(line.split(), dtype=np.int64)
        if len(values) != 4 + 2 * fft.FFT_SIZE:
            raise ValueError(f"fft{port}.txt: a frame of {len(values)} fields")
        frames.append((int(values[0]), int(values[1]), int(values[2]), int(values[3]), values[4:].reshape(-1, 2)))
    return frames


def frame_symbols(frames, port, events):
    """Symbol of every FFT frame of a port, the one whose read leads the frame's first write by the FFT latency.
    The read of port A lies at count 2,720 of its symbol and that of port B at count 160 of the next, which a
    relock starts early. A symbol that a relock interrupts before count 2,720 is read by neither. The latency
    is fixed, so it is taken as the lead that most frames share."""
    starts = symbol_starts(events)
    reads = []
    for n, start in starts.items():
        following = starts.get(n + 1, start + SYMBOL_CORE)
        if following - start <= FFT_READ_A:
            continue
        reads.append((start + FFT_READ_A if port % 2 == 0 else following + FFT_READ_B - SYMBOL_CORE, n))
    leads = []
    for first, *_ in frames:
        before = [(first - cycle, n) for cycle, n in reads if cycle < first]
        leads.append(min(before) if before else (None, None))
    known = [lead for lead, _ in leads if lead is not None]
    if not known:
        return None, [None] * len(frames)
    latency = max(set(known), key=known.count)
    return latency, [n if lead == latency else None for lead, n in leads]


def compare_bins(case, folder, symbols, events):
    """FFT bins of every valid symbol against the model, from the reorder buffer writes. Every frame must follow
    a scheduled read by one latency, and the frame of a valid symbol must be whole and in its symbol's bank."""
    scenario = generator.load_scenario(vectors.find_case(case))
    signals = generator.generate(scenario)
    errors = []
    for port in range(PORTS):
        words = vectors.read_words(folder / f"frames{port}.txt").reshape(-1, link.SLOTS)[:symbols]
        valid = np.array([link.parse_header(frame[1])["valid"] for frame in words], dtype=bool)
        sample0 = np.array((folder / f"sample0_{port}.txt").read_text().split(), dtype=np.int64)[:len(valid)]
        chosen = np.nonzero(valid)[0]
        frames = fft_frames(folder, port)
        latency, numbers = frame_symbols(frames, port, events)
        rows = {}
        for (first, bank, writes, addresses, bins), n in zip(frames, numbers):
            if n is None:
                errors.append(f"port {port}: FFT frame first written at cycle {first} follows no read by the "
                              f"latency of {latency} cycles")
            elif n in rows:
                errors.append(f"port {port} symbol {n}: two FFT frames, first written at cycles {rows[n][0]} "
                              f"and {first}")
            else:
                rows[n] = (first, bank, writes, addresses, bins)
        if not len(chosen):
            continue
        config = signals[port].config
        re, im = frontend.window(signals[port].i, signals[port].q, sample0[chosen], int(config["window"]))
        bins_re, bins_im = fft.natural_order(*fft.fft2048(re, im))
        wrong = []
        compared = 0
        for k, n in enumerate(chosen.tolist()):
            if n not in rows:
                errors.append(f"port {port} symbol {n}: no FFT frame recorded")
                continue
            first, bank, writes, addresses, bins = rows[n]
            if bank != n % 2:
                errors.append(f"port {port} symbol {n}: FFT frame written to bank {bank}")
            if writes != fft.FFT_SIZE or addresses != fft.FFT_SIZE:
                errors.append(f"port {port} symbol {n}: FFT frame of {writes} writes to {addresses} addresses")
                continue
            compared += 1
            differ = int(np.sum((bins[:, 0] != bins_re[k]) | (bins[:, 1] != bins_im[k])))
            if differ:
                wrong.append((n, differ))
        if wrong:
            errors.append(f"port {port}: FFT bins differ from the model in {len(wrong)} of {len(chosen)} valid "
                          f"symbols, first symbol {wrong[0][0]} with {wrong[0][1]} bins")
        else:
            print(f"{folder.name}: port {port} FFT bins equal to the model in {compared} of {len(chosen)} valid "
                  f"symbols, {len(frames)} frames {latency} cycles after their reads")
    return errors


def link_figures(folder, scenario):
    """Words per symbol, FIFO high water and strobe-to-header of every frame against their limits, and the
    link load as a measurement."""
    symbols = int(scenario.get("symbols", 32))
    events = read_events(folder)
    errors = []

    # frames and headers of every group
    timing = {g: [] for g in range(PORTS)}
    for line in (folder / "link.txt").read_text().splitlines():
        fields = line.split()
        values = dict(zip(fields[2::2], fields[3::2]))
        timing[int(fields[1])].append({key: float(value) for key, value in values.items()})
    words = {}
    for group in range(PORTS):
        if len(timing[group]) < symbols:
            raise ValueError(f"group {group}: {len(timing[group])} frames in link.txt of {symbols}")
        recorded = vectors.read_words(folder / f"frames{group}.txt")
        if len(recorded) < symbols * link.SLOTS:
            raise ValueError(f"frames{group}.txt holds {len(recorded)} words, {symbols * link.SLOTS} needed")
        words[group] = recorded[:symbols * link.SLOTS].reshape(symbols, link.SLOTS)

    # one word per active subcarrier, idle ahead of the words
    active = np.zeros((PORTS, symbols), dtype=np.int64)
    for group in range(PORTS):
        maps, _ = generator.symbol_maps(generator.port_config(scenario, group))
        for n in range(symbols):
            frame = words[group][n]
            header = link.parse_header(frame[1])
            indices = np.nonzero((maps[n] & 3) >= 2)[0]
            count = header["active"]
            active[group, n] = count
            if frame[0] != link.SYNC or header["symbol"] != n or header["port"] != group:
                errors.append(f"group {group} symbol {n}: header {frame[0]:08x} {frame[1]:08x}")
            if count != len(indices):
                errors.append(f"group {group} symbol {n}: {count} words, the map has {len(indices)} active")
                continue
            idle = int(np.sum(frame[2:link.SLOTS - count] != link.IDLE))
            if idle:
                errors.append(f"group {group} symbol {n}: {idle} slots ahead of the words are not idle")

    # strobe to header
    counts = np.array([[int(f["header_cycle"] - f["strobe_cycle"]) for f in timing[g][:symbols]]
                       for g in range(PORTS)])
    for group, n in zip(*np.nonzero(counts != STROBE_TO_HEADER)):
        errors.append(f"group {group} symbol {n}: strobe to header {counts[group, n]} cycles, "
                      f"{STROBE_TO_HEADER} specified")
    if counts.max() > 2 * SYMBOL_CORE:
        errors.append(f"strobe to header {counts.max()} cycles exceeds two symbols")

    # link load, measured and not judged. A frame is 2,304 slots every 4,608 core cycles, so every
    # well-formed frame fills the link exactly, and the load follows from the words per symbol above.
    periods = np.diff([[f["header_time"] for f in timing[g][:symbols]] for g in range(PORTS)], axis=1) * 1e-12
    capacity = LINK_PAIRS * PAIR_RATE
    payload = active * 32 / SYMBOL_SECONDS
    total = (active + 2) * 32 / SYMBOL_SECONDS

    # output FIFO high water
    marks = {int(e[1]): int(e[2]) for e in events if e[0] == "high_water"}
    for group in range(PORTS):
        mark = marks.get(group)
        if mark is None:
            errors.append(f"port {group}: no FIFO high water recorded")
        elif mark > FIFO_DEPTH:
            errors.append(f"port {group}: FIFO high water {mark} exceeds the depth of {FIFO_DEPTH}")
        elif mark == 0 and active[group].any():
            errors.append(f"port {group}: FIFO high water 0 with words sent")

    # figures
    rows = []
    print(f"{folder.name}: port  words per symbol  payload Gb/s  with headers Gb/s  FIFO high water")
    for group in range(PORTS):
        low, high = active[group].min(), active[group].max()
        spread = f"{low}" if low == high else f"{low} to {high}"
        print(f"{folder.name}: {group:4d}  {spread:>16}  {payload[group].mean() / 1e9:12.4f}  "
              f"{total[group].mean() / 1e9:17.4f}  {marks.get(group, '?'):>15}")
        for n in range(symbols):
            rows.append(f"{group} {n} {active[group, n]} {counts[group, n]}")
    print(f"{folder.name}: link load measured, not judged: all ports {payload.sum(axis=0).mean() / 1e9:.4f} Gb/s "
          f"payload, {total.sum(axis=0).max() / 1e9:.4f} Gb/s with headers at most, link {capacity / 1e9:.4f} Gb/s "
          f"(frame period {periods.min() * 1e6:.4f} to {periods.max() * 1e6:.4f} us)")
    print(f"{folder.name}: strobe to header {counts.min()} to {counts.max()} cycles over {counts.size} frames "
          f"(symbols 0 to {symbols - 1}, groups 0 to {PORTS - 1})")
    (folder / "link_figures.txt").write_text("".join(f"{row}\n" for row in rows))
    return errors


def plant(case, folder):
    """The model's own frames pass the frame check, and the same frames with one bit flipped fail it."""
    planted = BUILD / f"{folder.name}_planted"
    if planted.exists():
        shutil.rmtree(planted)
    shutil.copytree(folder, planted, symlinks=True)
    expected = model_frames(case, folder)
    for group in range(PORTS):
        vectors.write_lines(planted / f"frames{group}.txt", vectors.word_lines(expected[group]))
    _, clean = vectors.check(str(vectors.find_case(case)), planted)
    clean = [line for line in clean if "outage" not in line]

    scenario = generator.load_scenario(vectors.find_case(case))
    symbols = expected.shape[1]
    model = expected.copy()
    ordered = index_order(planted, scenario, model, symbols, quiet=True)

    valid = [n for n in range(expected.shape[1]) if link.parse_header(expected[0, n, 1])["valid"]]
    n, slot = valid[-1], link.SLOTS - 1
    expected[0, n, slot] ^= 0x100
    vectors.write_lines(planted / "frames0.txt", vectors.word_lines(expected[0]))
    _, flipped = vectors.check(str(vectors.find_case(case)), planted)
    caught = [line for line in flipped if line.startswith(f"group 0 symbol {n} slot {slot}:")]
    print(f"{folder.name}: model frames against the model, {len(clean)} errors; "
          f"bit 8 of group 0 symbol {n} slot {slot} flipped, {len(flipped)} errors: "
          + (caught[0] if caught else "not caught"))
    value_only = index_order(planted, scenario, model, symbols, quiet=True)

    # two unequal data words of the middle of a frame swapped
    frames = model[0].copy()
    count = link.parse_header(frames[n, 1])["active"]
    first = link.SLOTS - count + count // 2
    while frames[n, first] == frames[n, first + 1]:
        first += 1
    frames[n, [first, first + 1]] = frames[n, [first + 1, first]]
    vectors.write_lines(planted / "frames0.txt", vectors.word_lines(frames))
    swapped = index_order(planted, scenario, model, symbols, quiet=True)
    order_caught = len(swapped) == 1 and swapped[0].startswith(f"group 0 symbol {n}: 2 words out of index order")
    print(f"{folder.name}: index order on the model frames {len(ordered)} errors, with the flipped bit "
          f"{len(value_only)}; slots {first} and {first + 1} of group 0 symbol {n} swapped, {len(swapped)} errors: "
          + (swapped[0] if order_caught else "not caught"))
    return not clean and len(flipped) == 1 and bool(caught) and not ordered and not value_only and order_caught


def plant_reports(case, folder):
    """Every report read of a run fails when bit 0 of FOUND is flipped in every report of the model."""
    scenario = generator.load_scenario(vectors.find_case(case))
    if not reports.wanted(scenario):
        return True
    events = read_events(folder)
    counts = segments(scenario)
    split = next((k for k, e in enumerate(events) if e[0] == "segment"), len(events))
    parts = [(folder, events[:split]), (folder / "after_reset", events[split:])][:len(counts)]
    images = None
    written = set()
    missed = []
    caught = 0
    for segment, ((where, part), symbols) in enumerate(zip(parts, counts)):
        context = report_context(where, scenario, symbols, part, images, plant=True)
        errors = reports.check(context, scenario, counts, segment, part, quiet=True)
        for _, sequence, mode in (item for item in reports.procedures(scenario, counts) if item[0] == segment):
            label = f"report {sequence} ({mode})"

            # a bank that no earlier report wrote still holds the zeros of configuration
            if mode == "left" and not any(earlier % 2 == sequence % 2 for earlier in written):
                continue
            if any(line.startswith(label) and "word 1" in line for line in errors):
                caught += 1
            else:
                missed.append(label)
        if scenario.get("tb_port_reset_read") and segment == 0:
            frames = [vectors.read_words(where / f"frames{g}.txt").reshape(-1, link.SLOTS) for g in range(PORTS)]
            valid = [[link.parse_header(frame[1])["valid"] for frame in group] for group in frames]
            if any("port reset" in line for line in check_port_reset(where, scenario, part, valid, context)):
                caught += 1
            else:
                missed.append("report words read around the port reset")
        images = context.final
        written = set(context.after)
    print(f"{folder.name}: bit 0 of FOUND flipped in every report of the model, {caught} report reads fail"
          + (f", not caught by {', '.join(missed)}" if missed else ""))
    return not missed and caught > 0


def plant_done(case, folder):
    """The report done check fails on every report with its bounds moved up by their own width, and on
    every report symbol with the changes of REPORT_STATUS taken out of the run."""
    scenario = generator.load_scenario(vectors.find_case(case))
    events = read_events(folder)
    split = next((k for k, e in enumerate(events) if e[0] == "segment"), len(events))
    parts = [events[:split], events[split:]][:len(segments(scenario))]
    width = reports.DONE_LAST - reports.DONE_FIRST + 1
    measured = late = dropped = expected = 0
    for part, symbols in zip(parts, segments(scenario)):
        delays, _ = reports.done_times(part, symbols, quiet=True)
        _, moved = reports.done_times(part, symbols, shift=width, quiet=True)
        _, missing = reports.done_times([e for e in part if e[0] != "report_fields"], symbols, quiet=True)
        measured += len(delays)
        late += sum("outside" in line for line in moved)
        dropped += sum(line.startswith("no report done") for line in missing)
        expected += len(range(reports.PERIOD - 1, symbols, reports.PERIOD))
    print(f"{folder.name}: report done bounds moved by {width} cycles, {late} of {measured} reports fail; "
          f"REPORT_STATUS changes taken out, {dropped} of {expected} report symbols fail")
    return measured > 0 and late == measured and dropped == expected


def run_case(case, variant, timeout, check_only):
    name = Path(case).stem + (f"_{variant}" if variant else "")
    folder = BUILD / name
    binary = BUILD / f"obj_{variant}" / "Vtb_top" if variant else BINARY
    wall = None
    code = 0
    scenario = None
    if not check_only:
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        scenario = plan(case, folder)
        code, wall = simulate(folder, timeout, binary, ASSERTION_LIMIT)
    symbols, errors, counts, events = check(case, folder, scenario)
    errors = assertions(folder) + errors
    scenario = scenario or generator.load_scenario(vectors.find_case(case))
    if scenario.get("tb_link_checks"):
        errors += link_figures(folder, scenario)
    if code:
        errors.insert(0, f"simulation exited with {code}, see {folder / 'sim.log'}")
    report(name, folder, errors, counts, events, wall)
    return folder, errors, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="+")
    parser.add_argument("--timeout", type=int, default=3600, help="wall seconds per simulation")
    parser.add_argument("--check-only", action="store_true", help="check an earlier run again")
    parser.add_argument("--plant", action="store_true", help="also show that a flipped bit fails the check")
    parser.add_argument("--plant-report", action="store_true",
                        help="only show that a flipped bit in the model's reports fails the report check")
    args = parser.parse_args()

    failed = 0
    for case in args.cases:
        try:
            scenario = generator.load_scenario(vectors.find_case(case))
            folder, errors, counts = run_case(case, None, args.timeout, args.check_only)
            failed += bool(errors)
            for variant in scenario.get("tb_variants", []):
                _, variant_errors, variant_counts = run_case(case, variant, args.timeout, args.check_only)
                failed += bool(variant_errors)
                if variant_counts != counts:
                    print(f"{Path(case).stem}: strobe-to-header {sorted(counts)} cycles, "
                          f"{sorted(variant_counts)} with the {variant} variant")
                    failed += 1
            if args.plant and not plant(case, folder):
                print(f"{Path(case).stem}: FAIL (the planted bit flip or word swap was not caught)")
                failed += 1
            if (args.plant or args.plant_report) and not plant_reports(case, folder):
                print(f"{Path(case).stem}: FAIL (the planted report bit was not caught)")
                failed += 1
            if args.plant and not plant_done(case, folder):
                print(f"{Path(case).stem}: FAIL (the moved report done bounds were not caught)")
                failed += 1
        except (OSError, ValueError, IndexError, subprocess.TimeoutExpired) as error:
            print(f"{Path(case).stem}: FAIL ({error})")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
