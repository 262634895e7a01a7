#!/usr/bin/env python3
"""Check every clock-domain pair in a nextpnr report against the crossing list, and bound each routed crossing."""

import argparse
import csv
import fnmatch
import json
import re
import sys

EDGE = re.compile(r"^(posedge|negedge) (.+)$")


def load_domains(path):
    with open(path) as handle:
        return [(row["domain"], re.compile(row["net"]), float(row["megahertz"])) for row in csv.DictReader(handle)]


def load_crossings(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        if not row.get("from") or not row.get("to") or not row.get("method"):
            raise ValueError(f"incomplete crossing row {row}")
    return rows


def domain_of(endpoint, domains):
    match = EDGE.match(endpoint)
    if not match:
        return None
    hits = [(name, target) for name, pattern, target in domains if pattern.search(match.group(2))]
    return hits[0] if len(hits) == 1 else ("?" + match.group(2), None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="nextpnr --report JSON of a routed design")
    parser.add_argument("domains", help="clock domain table")
    parser.add_argument("crossings", help="crossing list")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            paths = json.load(handle)["critical_paths"]
        domains = load_domains(args.domains)
        crossings = load_crossings(args.crossings)
    except (OSError, ValueError, KeyError) as problem:
        print(f"check_crossings: cannot run: {problem}")
        return 2

    errors, seen = [], set()
    print(f"{'from':10s} {'to':10s} {'delay ns':>9s} {'bound ns':>9s}")
    for path in paths:
        if path.get("from") == "<async>" or path.get("to") == "<async>":
            continue
        source, destination = domain_of(path.get("from", ""), domains), domain_of(path.get("to", ""), domains)
        if source is None or destination is None:
            errors.append(f"unparsed path endpoints {path.get('from')} -> {path.get('to')}")
            continue
        if source[0] == destination[0]:
            continue
        if destination[1] is None:
            errors.append(f"{path['to']} matches no single clock domain")
            continue
        # one destination period holds only while no DSP block mixes clocks (check_dsp_clocks.py),
        # because nextpnr reports a path into a multiplier timed against the other clock as a crossing
        delay = sum(float(step["delay"]) for step in path.get("path", []))
        bound = 1000.0 / destination[1]
        print(f"{source[0]:10s} {destination[0]:10s} {delay:9.3f} {bound:9.3f}")
        rows = [row for row in crossings
                if fnmatch.fnmatchcase(source[0], row["from"]) and fnmatch.fnmatchcase(destination[0], row["to"])]
        if not rows:
            errors.append(f"{source[0]} -> {destination[0]} is not in the crossing list")
            continue
        seen.update(id(row) for row in rows)
        if delay > bound:
            errors.append(f"{source[0]} -> {destination[0]} routed delay {delay:.3f} ns exceeds {bound:.3f} ns")

    for row in crossings:
        if id(row) not in seen:
            print(f"note: no routed path for {row['from']} -> {row['to']} ({row['signals']})")
    for line in errors:
        print(f"FAIL {line}")
    print(f"check_crossings: {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
