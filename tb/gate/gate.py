#!/usr/bin/env python3
"""Gate-level smoke test: the synthesized top level under the top-level testbench."""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "gate"
SYNC_WORD = 0xA55AC33C
SYMBOL_CORE = 4608
GROUPS = 4
SLOTS = 2304


def run(command, log, **options):
    start = time.monotonic()
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, **options)
    if result.returncode:
        print(Path(log).read_text()[-3000:])
        raise SystemExit(f"FAIL: {command[0]} exited with {result.returncode}, see {log}")
    return time.monotonic() - start


def synthesize():
    """The project's synthesis target, then the netlist as Verilog."""
    flow = BUILD / "flow"
    flow.mkdir(parents=True, exist_ok=True)
    wall = run(["make", "-f", "flow/flow.mk", "synth", f"BUILD={flow.relative_to(ROOT)}"], BUILD / "synth.log")
    netlist = BUILD / "netlist.v"
    wall += run(["yosys", "-q", "-p", f"read_json {flow / 'synth' / 'kinvara.json'}; write_verilog -noattr {netlist}"],
                BUILD / "write.log")
    print(f"synthesis and netlist {wall:.0f} s")
    return netlist


def cell_models(netlist):
    """Yosys's ECP5 models where it has them, the project's own for the rest."""
    share = Path(subprocess.run(["yosys-config", "--datdir"], check=True, capture_output=True,
                                text=True).stdout.strip()) / "ecp5"
    # cells_sim.v adds only an empty DP16KD black box to these two files, so they are read instead
    library = [share / "common_sim.vh", share / "ccu2c_sim.vh"]
    known = set()
    for path in library + [share / "cells_ff.vh", share / "cells_io.vh"]:
        if not path.is_file():
            raise SystemExit(f"FAIL: Yosys simulation library {path} is missing")
        known |= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), flags=re.M))

    text = netlist.read_text()
    used = set(re.findall(r"^  ([A-Z][A-Z0-9_]*) (?:#\(|\\|[a-z_])", text, flags=re.M))

    # Verilator rejects the high-impedance test on T in Yosys's TRELLIS_IO, so the
    # project's model replaces it in a copy of the library
    if "TRELLIS_IO" in used:
        common = library[0].read_text()
        start = common.find("module TRELLIS_IO(")
        end = common.find("endmodule", start)
        if start < 0 or end < 0:
            raise SystemExit(f"FAIL: no TRELLIS_IO module found in {library[0]}")
        common = common[:start] + common[end + len("endmodule"):]
        common = re.sub(r'`include "(\w+\.vh)"', lambda match: f'`include "{share / match.group(1)}"', common)
        BUILD.mkdir(parents=True, exist_ok=True)
        library[0] = BUILD / "common_sim.vh"
        library[0].write_text(common)
        known.discard("TRELLIS_IO")

    # internal cells left by synthesis, such as the tristate buffers of the host port
    internal = set(re.findall(r"^  \\(\$_\w+_) ", text, flags=re.M))
    if internal:
        generic = share.parent / "simcells.v"
        defined = set(re.findall(r"^module \\(\$_\w+_) ", generic.read_text(), flags=re.M))
        if internal - defined:
            raise SystemExit(f"FAIL: no simulation model for {' '.join(sorted(internal - defined))}")
        library.append(generic)
    models, missing = [], []
    for cell in sorted(used - known):
        found = [ROOT / "tb" / "primitives" / f"{cell}.sv", *sorted((ROOT / "tb" / "unit").glob(f"*/{cell}.sv")),
                 ROOT / "tb" / "gate" / f"{cell}.sv"]
        found = [path for path in found if path.is_file()]
        if found:
            models.append(found[0])
        else:
            missing.append(cell)
    if missing:
        raise SystemExit(f"FAIL: no simulation model for {' '.join(missing)}")
    print("cells " + " ".join(sorted(used | internal)))
    print("project models " + " ".join(str(m.relative_to(ROOT)) for m in models))
    return library, models


def probes_match():
    """Every probe of the top-level testbench needs its gate-level counterpart."""
    pattern = re.compile(r"^\s*(?:wire|logic|kinvara_pkg::\w+)\s*(?:\[[^]]*\]\s*)*(probe_\w+)", re.M)
    wanted = set(pattern.findall((ROOT / "tb" / "top" / "probes.svh").read_text()))
    have = set(pattern.findall((ROOT / "tb" / "gate" / "probes.svh").read_text()))
    if wanted - have:
        raise SystemExit(f"FAIL: tb/gate/probes.svh lacks {' '.join(sorted(wanted - have))}")


def build(netlist, library, models):
    probes_match()
    obj = BUILD / "obj"
    command = ["verilator", "--binary", "--timing", "-j", "15", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "tb_top", "-Itb/gate", "-Itb/top", f"-I{library[0].parent}", "-CFLAGS", "-O1", "--Mdir", str(obj),
               "-o", "Vtb_gate", "rtl/common/kinvara_pkg.sv", str(netlist), *map(str, library), *map(str, models),
               "tb/top/tb_top.sv"]
    wall = run(command, BUILD / "build.log")
    print(f"Verilator build {wall:.0f} s")
    return obj / "Vtb_gate"


def short_case(case, symbols):
    scenario = json.loads(Path(case).read_text())
    scenario["symbols"] = symbols
    short = BUILD / f"{Path(case).stem}_{symbols}.json"
    short.write_text(json.dumps(scenario, indent=1) + "\n")
    return short


def simulate(binary, case, name, timeout):
    """The testbench's own plan for the case, then one run of the given build."""
    sys.path.insert(0, str(ROOT / "tb" / "top"))
    import run as testbench

    folder = BUILD / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    testbench.plan(str(case), folder)
    code, wall = testbench.simulate(folder, timeout, binary)
    return folder, code, wall


def build_rtl():
    """The testbench on the RTL, from the sources of tb/top/tb.mk, for the word-by-word comparison."""
    listing = []
    for name in ("TB_CONFIG", "TB_SOURCES"):
        result = subprocess.run(["make", "-s", "-f", "tb/top/tb.mk", "--eval", "print-%: ; @echo $($*)",
                                 f"print-{name}"], cwd=ROOT, check=True, capture_output=True, text=True)
        listing += result.stdout.split()
    obj = BUILD / "rtl_obj"
    command = ["verilator", "--binary", "--timing", "-j", "15", "-O3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "tb_top", "-Itb/top", "-CFLAGS", "-O2", "--Mdir", str(obj), "-o", "Vtb_top",
               *listing]
    wall = run(command, BUILD / "rtl_build.log")
    print(f"RTL build {wall:.0f} s")
    return obj / "Vtb_top"


def compare(gate, rtl):
    """Every link word of the netlist run against the RTL run of the same plan."""
    errors = []
    for group in range(GROUPS):
        netlist = (gate / f"frames{group}.txt").read_text().split()
        reference = (rtl / f"frames{group}.txt").read_text().split()
        if len(netlist) != len(reference):
            errors.append(f"group {group}: {len(netlist)} words, RTL {len(reference)}")
        differ = [i for i in range(min(len(netlist), len(reference))) if netlist[i] != reference[i]]
        for i in differ[:3]:
            errors.append(f"group {group} frame {i // SLOTS} slot {i % SLOTS}: {netlist[i]}, RTL {reference[i]}")
        print(f"group {group}: {len(differ)} of {len(reference)} words differ from the RTL run")
    return errors


def smoke(folder, symbols, verbose=True):
    """Sync words, header count and header spacing of every group."""
    errors = []
    frames = {group: [] for group in range(GROUPS)}
    for line in (folder / "link.txt").read_text().splitlines():
        fields = line.split()
        values = dict(zip(fields[2::2], fields[3::2]))
        frames[int(fields[1])].append({key: int(float(value)) for key, value in values.items()})

    strobe_to_header = set()
    for group in range(GROUPS):
        words = [int(w, 16) for w in (folder / f"frames{group}.txt").read_text().split()]
        if len(frames[group]) < symbols:
            errors.append(f"group {group}: {len(frames[group])} headers, expected {symbols}")
        for k, frame in enumerate(frames[group][:symbols]):
            sync, header = words[k * SLOTS], words[k * SLOTS + 1]
            if sync != SYNC_WORD:
                errors.append(f"group {group} frame {k}: sync word {sync:08x}")
            if header >> 16 != k or header >> 12 & 3 != group:
                errors.append(f"group {group} frame {k}: header {header:08x}")
            if k and frame["header_cycle"] - frames[group][k - 1]["header_cycle"] != SYMBOL_CORE:
                errors.append(f"group {group} frame {k}: header "
                              f"{frame['header_cycle'] - frames[group][k - 1]['header_cycle']} cycles after the last")
            strobe_to_header.add(frame["header_cycle"] - frame["strobe_cycle"])
        valid = "".join(str(words[k * SLOTS + 1] >> 15 & 1) for k in range(len(words) // SLOTS))
        if verbose:
            print(f"group {group}: {len(frames[group])} headers, valid bits {valid}")
    if len(strobe_to_header) > 1:
        errors.append(f"strobe-to-header counts differ: {sorted(strobe_to_header)}")

    events = [line.split() for line in (folder / "events.txt").read_text().splitlines() if line.strip()]
    errors += [" ".join(e) for e in events if e[0] == "error"]
    errors += [f"group {e[1]}: {e[2]} words outside a frame that are not idle" for e in events
               if e[0] == "stray_words" and int(e[2])]
    end = [e for e in events if e[0] == "end"]
    if not end:
        errors.append("simulation ended early (no end record)")
    if verbose:
        print(f"strobe-to-header {sorted(strobe_to_header)} cycles")
    return errors, (float(end[0][2]) * 1e-6 if end else 0.0)


def plant(folder):
    """A copy of the run with the sync word of group 2's second frame broken, which must fail."""
    planted = BUILD / "planted"
    if planted.exists():
        shutil.rmtree(planted)
    shutil.copytree(folder, planted, symlinks=True)
    words = (planted / "frames2.txt").read_text().split()
    if len(words) > SLOTS:
        words[SLOTS] = f"{SYNC_WORD ^ 0x10:08x}"
    (planted / "frames2.txt").write_text("\n".join(words) + "\n")
    return planted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", default=str(ROOT / "tests" / "cases" / "smoke.json"))
    parser.add_argument("--symbols", type=int, default=3)
    parser.add_argument("--netlist", type=Path, help="use this netlist instead of synthesizing")
    parser.add_argument("--binary", type=Path, help="use this gate-level build instead of building")
    parser.add_argument("--timeout", type=int, default=6 * 3600, help="wall seconds for the simulation")
    parser.add_argument("--no-compare", action="store_true", help="skip the comparison with the RTL run")
    args = parser.parse_args()

    BUILD.mkdir(parents=True, exist_ok=True)
    binary = args.binary
    if binary is None:
        netlist = args.netlist or synthesize()
        library, models = cell_models(netlist)
        binary = build(netlist, library, models)

    case = short_case(args.case, args.symbols)
    folder, code, wall = simulate(binary.resolve(), case, "run", args.timeout)
    errors, simulated = smoke(folder, args.symbols)
    if code:
        errors.insert(0, f"simulation exited with {code}, see {folder / 'sim.log'}")
    print(f"{simulated:.1f} us simulated in {wall:.0f} s, {simulated / wall:.3f} us/s")

    if not args.no_compare:
        reference, code, _ = simulate(build_rtl().resolve(), case, "rtl_run", args.timeout)
        if code:
            errors.append(f"RTL simulation exited with {code}, see {reference / 'sim.log'}")
        errors += compare(folder, reference)

    planted_errors, _ = smoke(plant(folder), args.symbols, verbose=False)
    caught = any("group 2 frame 1: sync word" in line for line in planted_errors)
    print(f"planted sync word error {'caught' if caught else 'NOT caught'}")

    for line in errors[:40]:
        print(line)
    if errors or not caught:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
