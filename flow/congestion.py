#!/usr/bin/env python3
"""Wire demand of a placed design per tile (RUDY) and the units that make it."""
import argparse
import json
import re
import sys
from collections import defaultdict

import numpy as np

BEL = re.compile(r"X(\d+)/Y(\d+)/")


def unit_of(name, depth):
    parts = re.split(r"\.(?![^\[]*\])", name)
    return ".".join(parts[:depth]) if len(parts) > depth else ".".join(parts[:-1]) or name


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed or routed nextpnr JSON")
    parser.add_argument("--depth", type=int, default=3, help="levels of the cell name that make a unit")
    parser.add_argument("--window", type=int, default=6, help="side of the hot window in tiles")
    parser.add_argument("--top", type=int, default=12)
    arguments = parser.parse_args(argv)

    module = next(iter(json.load(open(arguments.design))["modules"].values()))
    places, pins = {}, defaultdict(list)
    for name, cell in module["cells"].items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            continue
        places[name] = (int(match[1]), int(match[2]))
        for bits in cell.get("connections", {}).values():
            for bit in bits:
                if isinstance(bit, int):
                    pins[bit].append(name)
    if not places:
        sys.exit("congestion: no placed cell in the design")

    width = max(x for x, _ in places.values()) + 1
    height = max(y for _, y in places.values()) + 1
    demand = np.zeros((height, width))
    nets = []
    for bit, cells in pins.items():
        if len(cells) < 2 or len(cells) > 2000:
            continue
        xs = [places[cell][0] for cell in cells]
        ys = [places[cell][1] for cell in cells]
        x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
        w, h = x1 - x0 + 1, y1 - y0 + 1
        density = (w + h) / (w * h)
        demand[y0:y1 + 1, x0:x1 + 1] += density
        nets.append((x0, x1, y0, y1, density, cells))

    # hottest window and the units whose nets cross it
    side = arguments.window
    best, where = -1.0, (0, 0)
    for y in range(0, height - side + 1):
        for x in range(0, width - side + 1):
            value = demand[y:y + side, x:x + side].sum()
            if value > best:
                best, where = value, (x, y)
    x, y = where
    share = defaultdict(float)
    for x0, x1, y0, y1, density, cells in nets:
        overlap_x = max(0, min(x1, x + side - 1) - max(x0, x) + 1)
        overlap_y = max(0, min(y1, y + side - 1) - max(y0, y) + 1)
        if overlap_x and overlap_y:
            units = {unit_of(cell, arguments.depth) for cell in cells}
            for unit in units:
                share[unit] += density * overlap_x * overlap_y / len(units)

    print(f"demand per tile: mean {demand[demand > 0].mean():.1f}, 99th percentile "
          f"{np.percentile(demand[demand > 0], 99):.1f}, peak {demand.max():.1f}")
    print(f"hottest {side}x{side} window at X{x}..{x + side - 1} Y{y}..{y + side - 1}, "
          f"{best / side / side:.1f} per tile")
    total = sum(share.values())
    for unit, value in sorted(share.items(), key=lambda item: -item[1])[:arguments.top]:
        print(f"  {100 * value / total:5.1f} %  {unit}")
    rows = [f"  Y{row:3d} " + " ".join(f"{value:3.0f}" for value in demand[row, ::4]) for row in range(0, height, 4)]
    print("demand every fourth tile (rows Y, columns X 0, 4, ...)")
    print("\n".join(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
