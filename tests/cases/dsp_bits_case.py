#!/usr/bin/env python3
"""Write the planted case of flow/check_dsp_bits.py: an excerpt of a routed run's text configuration
and netlist around one DSP block, with one multiplier register moved to a clock line that carries
another clock."""

import argparse
import json
import re
import shutil
from pathlib import Path

CLOCK_TILES = re.compile(r"^(TAP_R{row}C\d+:TAP_DRIVE|MIB_R\d+C\d+:(EBR_SPINE|DSP_SPINE|CMUX|[LRTB]MID))")


def sections(path):
    current = []
    with open(path) as handle:
        for line in handle:
            if line.strip():
                current.append(line.rstrip("\n"))
            elif current:
                yield current
                current = []
    if current:
        yield current


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="folder of a routed run with kinvara.config and routed.json")
    parser.add_argument("--row", type=int, default=34)
    parser.add_argument("--base", type=int, default=31, help="first column of the DSP block")
    parser.add_argument("--site", type=int, default=0, help="MULT18 site of the block")
    parser.add_argument("--register", default="REG_OUTPUT_CLK")
    parser.add_argument("--select", default="CLK1")
    parser.add_argument("--line", default="G_HPBX0600", help="global branch put on the new clock line")
    parser.add_argument("--output", default=str(Path(__file__).parent))
    args = parser.parse_args()
    run, output = Path(args.run), Path(args.output)

    columns = range(args.base, args.base + 9)
    block = {f"MIB_R{args.row}C{column}:{prefix}{column - args.base}"
             for column in columns for prefix in ("MIB_DSP", "MIB2_DSP")}
    routing = re.compile(CLOCK_TILES.pattern.format(row=args.row))
    cib = re.compile(rf"^CIB_R{args.row}C({'|'.join(map(str, columns))}):")

    # the clock line the select moves to, and the branch that must reach it
    half = 0 if args.site < 4 else 5
    number = int(args.select[3:])
    line_column = args.base + half + 1 + number // 2
    line_tile = f"CIB_R{args.row}C{line_column}:CIB_DSP"
    tap_column, side = 31, "R"
    database = Path(shutil.which("ecpunpack")).resolve().parent.parent / "share" / "trellis" / "database"
    with open(database / "ECP5" / "LFE5U-85F" / "globals.json") as handle:
        for name, tap in json.load(handle)["taps"].items():
            for letter in "LR":
                if tap[f"{letter.lower()}x0"] <= line_column <= tap[f"{letter.lower()}x1"]:
                    tap_column, side = int(name[1:]), letter
    tap_tile = f"TAP_R{args.row}C{tap_column}:TAP_DRIVE_CIB"
    branch = args.line.replace("G_HPBX", f"{side}_HPBX")
    vertical = args.line.replace("G_HPBX", "G_VPTX")

    kept, found = [], set()
    setting = f"MULT18_{args.site}.{args.register}"
    for lines in sections(run / "kinvara.config"):
        head = lines[0].split()
        if head[0] == ".device":
            kept.append([lines[0], f".comment excerpt of {run.name} around DSP block R{args.row}C{args.base}, "
                                   f"written by tests/cases/dsp_bits_case.py",
                         f".comment planted: {setting} {args.select}, and {args.line} on that line"])
        elif head[0] == ".tile" and (head[1] in block or routing.match(head[1]) or cib.match(head[1])):
            if head[1] == line_tile:
                lines = lines + [f"arc: J{'CLK' + str(number % 2)} {args.line}"]
            if head[1] == tap_tile:
                lines = lines + [f"arc: {branch} {vertical}"]
            found.add(head[1])
            kept.append(lines)
        elif head[0] == ".tile_group" and block & set(head[1:]):
            lines = [re.sub(rf"^enum: {re.escape(setting)} \S+$", f"enum: {setting} {args.select}", line)
                     for line in lines]
            kept.append(lines)
    for name, arc in ((line_tile, f"J{'CLK' + str(number % 2)} {args.line}"), (tap_tile, f"{branch} {vertical}")):
        if name not in found:
            kept.append([f".tile {name}", f"arc: {arc}"])
    (output / "dsp_bits_written.config").write_text("\n\n".join("\n".join(lines) for lines in kept) + "\n")

    # cells of the block and the DCCs, with only the nets they touch
    with open(run / "routed.json") as handle:
        modules = json.load(handle)["modules"]
    top_name, top = next((name, module) for name, module in modules.items()
                         if "top" in module.get("attributes", {}))
    cells = {}
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        site = re.match(r"^X(\d+)/Y(\d+)/MULT18_(\d)$", bel)
        if cell["type"] == "DCCA" or (site and int(site.group(2)) == args.row
                                      and int(site.group(1)) - int(site.group(3)) == args.base):
            cells[name] = {"type": cell["type"], "attributes": {"NEXTPNR_BEL": bel},
                           "parameters": {key: value for key, value in cell.get("parameters", {}).items()
                                          if key.endswith("_CLK")},
                           "connections": {port: bits for port, bits in cell["connections"].items()
                                           if port.startswith("CLK")}}
    bits = {bit for cell in cells.values() for value in cell["connections"].values() for bit in value}
    nets = {name: {"bits": entry["bits"]} for name, entry in top["netnames"].items()
            if any(bit in bits for bit in entry["bits"])}
    excerpt = {"creator": f"tests/cases/dsp_bits_case.py, excerpt of {run.name}",
               "modules": {top_name: {"attributes": {"top": "00000000000000000000000000000001"},
                                      "cells": dict(sorted(cells.items())), "netnames": dict(sorted(nets.items()))}}}
    (output / "dsp_bits_routed.json").write_text(json.dumps(excerpt, indent=1) + "\n")


if __name__ == "__main__":
    main()
