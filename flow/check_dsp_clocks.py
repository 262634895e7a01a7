#!/usr/bin/env python3
"""Check that no DSP block of a placed design holds cells of two clocks, and that the timing
report times every DSP cell against its own clock."""

import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict

DSP_TYPES = ("MULT18X18D", "ALU54B")
SITE = re.compile(r"^X(\d+)/Y(\d+)/(MULT18|ALU54)_(\d+)$")
SELECT = re.compile(r"^CLK[0-3]$")
EDGE = re.compile(r"^(posedge|negedge) (.+)$")


def load_domains(path):
    with open(path) as handle:
        return [(row["domain"], re.compile(row["net"])) for row in csv.DictReader(handle)]


def domain_of(net, domains):
    hits = {name for name, pattern in domains if pattern.search(net)}
    return hits.pop() if len(hits) == 1 else None


def top_module(netlist):
    modules = netlist["modules"]
    tops = [module for module in modules.values() if "top" in module.get("attributes", {})]
    if len(tops) == 1:
        return tops[0]
    if len(modules) == 1:
        return next(iter(modules.values()))
    raise ValueError("no single top module")


# A cell's clock is the net on the CLKn that its registers select, not the net on CLK0,
# because nextpnr gives every cell of a block the block's CLK0 net and moves the selects of
# the other clock's cells to CLK1.
def cell_clocks(name, cell, names, domains, errors):
    clocks = set()
    for parameter, value in sorted(cell.get("parameters", {}).items()):
        select = str(value).strip()
        if not parameter.endswith("_CLK") or not SELECT.match(select):
            continue
        bits = cell.get("connections", {}).get(select) or []
        if len(bits) != 1 or not isinstance(bits[0], int):
            errors.append(f"{name} selects {select} for {parameter}, which has no net")
            continue
        found = {domain_of(net, domains) for net in names.get(bits[0], [])}
        if len(found) != 1 or None in found:
            nets = ", ".join(names.get(bits[0], [])) or f"bit {bits[0]}"
            errors.append(f"{name} {select} net {nets} matches no single clock domain")
            continue
        clocks |= found
    return clocks


def check_timing(report_path, cells, domains, errors, paths):
    with open(report_path) as handle:
        report = json.load(handle)
    if "detailed_net_timings" not in report:
        errors.append("report has no detailed_net_timings section (run nextpnr with --detailed-timing-report)")
        return

    timed, arrivals = defaultdict(Counter), defaultdict(float)
    for net in report["detailed_net_timings"]:
        pins = [(net.get("driver"), net.get("event"), None)]
        pins += [(endpoint.get("cell"), endpoint.get("event"), endpoint) for endpoint in net.get("endpoints", [])]
        for cell, event, endpoint in pins:
            if cell not in cells:
                continue
            match = EDGE.match(event or "")
            timed[cell][domain_of(match.group(2), domains) if match else None] += 1
            if endpoint:
                arrivals[cell] = max(arrivals[cell], float(max(endpoint["delay"])))

    if paths:
        print(f"{'cell':64s} {'clock':6s} {'timed':6s} {'input arrival ns':>16s}")
        for name, (clock, _) in sorted(cells.items()):
            against = "+".join(sorted(str(domain) for domain in timed.get(name, {})))
            print(f"{name:64s} {clock or 'none':6s} {against or 'none':6s} {arrivals.get(name, 0.0):16.3f}")

    total = 0
    for name, (clock, _) in sorted(cells.items()):
        if clock is None:
            continue
        counts = timed.get(name, Counter())
        total += sum(counts.values())
        if not counts:
            errors.append(f"{name} has no timed pin in the report")
        for other, count in sorted(counts.items(), key=lambda item: str(item[0])):
            if other != clock:
                pins = f"{count} pin" + ("s" if count > 1 else "")
                errors.append(f"{name} is clocked by {clock} but timed against {other or 'no single domain'} "
                              f"on {pins}")
    print(f"timing: {total} pins of {sum(1 for clock, _ in cells.values() if clock)} clocked DSP cells read")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="nextpnr --write JSON of a placed or routed design")
    parser.add_argument("domains", help="clock domain table")
    parser.add_argument("--report", help="nextpnr --report JSON with --detailed-timing-report")
    parser.add_argument("--paths", action="store_true", help="with --report, list the latest input arrival of each cell")
    args = parser.parse_args()

    try:
        with open(args.routed) as handle:
            module = top_module(json.load(handle))
        domains = load_domains(args.domains)
    except (OSError, ValueError, KeyError) as problem:
        print(f"check_dsp_clocks: cannot run: {problem}")
        return 2

    names = defaultdict(list)
    for net, entry in module.get("netnames", {}).items():
        for bit in entry.get("bits", []):
            if isinstance(bit, int):
                names[bit].append(net)

    errors, cells, blocks = [], {}, defaultdict(list)
    for name, cell in sorted(module.get("cells", {}).items()):
        if cell.get("type") not in DSP_TYPES:
            continue
        clocks = cell_clocks(name, cell, names, domains, errors)
        if len(clocks) > 1:
            errors.append(f"{name} has registers on {' and '.join(sorted(clocks))}")
        clock = "+".join(sorted(clocks)) or None
        site = SITE.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not site:
            errors.append(f"{name} is not placed on a DSP site")
            cells[name] = (clock, None)
            continue
        x, y, z = int(site.group(1)), int(site.group(2)), int(site.group(4))
        block = f"X{x - z}/Y{y}"
        cells[name] = (clock, block)
        blocks[block].append((z, name, clock))

    if not cells:
        errors.append("netlist has no MULT18X18D or ALU54B cell")

    print(f"{'block':9s} {'clocks':11s} cells")
    for block in sorted(blocks, key=lambda key: tuple(int(part[1:]) for part in key.split("/"))[::-1]):
        members = sorted(blocks[block])
        clocks = sorted({clock or "none" for _, _, clock in members})
        listed = ", ".join(f"{z}:{name}" for z, name, _ in members)
        print(f"{block:9s} {'+'.join(clocks):11s} {listed}")
        clocked = {clock for _, _, clock in members if clock}
        if len(clocked) > 1:
            errors.append(f"block {block} holds cells of {' and '.join(sorted(clocked))}")

    if args.report:
        try:
            check_timing(args.report, cells, domains, errors, args.paths)
        except (OSError, ValueError, KeyError, TypeError, AttributeError) as problem:
            errors.append(f"cannot read report {args.report}: {problem}")

    for line in errors:
        print(f"FAIL {line}")
    print(f"check_dsp_clocks: {len(cells)} DSP cells in {len(blocks)} blocks, {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
