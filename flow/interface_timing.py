#!/usr/bin/env python3
"""Print the routed figures of every external interface from one nextpnr run."""

import argparse
import json
import re
import sys

PORTS = range(4)
LINK_PINS = [f"link_data[{line}]" for line in range(16)] + ["link_clk"]
LINK_BANK = {pin: 2 if pin == "link_clk" or int(pin[10:-1]) < 8 else 3 for pin in LINK_PINS}
CORE_PERIOD = 1000.0 / 102.4

# general routing wires are named H00 to H06 and V00 to V06 in the Trellis database
FABRIC_WIRE = re.compile(r"^[HV]0[0-6]")


class Timings:
    def __init__(self, report, errors):
        self.errors = errors
        self.sinks, self.fanout = {}, {}
        for net in report.get("detailed_net_timings", []):
            try:
                source = (net["driver"], net["port"])
                for endpoint in net["endpoints"]:
                    sink = (endpoint["cell"], endpoint["port"])
                    low, high = (float(value) for value in endpoint["delay"])
                    known = self.sinks.get(sink, (low, high))
                    self.sinks[sink] = (min(known[0], low), max(known[1], high))
                    self.fanout.setdefault(source, set()).add(sink)
            except (KeyError, TypeError, ValueError) as problem:
                errors.append(f"unparsed net timing {net.get('net', '?')}: {problem!r}")

    def sink(self, cell, port):
        if (cell, port) not in self.sinks:
            self.errors.append(f"no routed figure for {cell}.{port}")
            return (float("nan"), float("nan"))
        return self.sinks[(cell, port)]

    def loads(self, cell, port):
        sinks = sorted(self.fanout.get((cell, port), ()))
        if not sinks:
            self.errors.append(f"no routed load of {cell}.{port}")
        return [(sink, self.sinks[sink]) for sink in sinks]


def clock(fmax, name, errors):
    hits = [figures for key, figures in fmax.items() if name in key]
    if len(hits) != 1:
        errors.append(f"clock {name} found {len(hits)} times in fmax")
        return float("nan")
    try:
        return float(hits[0]["achieved"])
    except (KeyError, TypeError, ValueError):
        errors.append(f"unparsed fmax entry for {name}: {hits[0]}")
        return float("nan")


def pin_path(report, source, destination, errors):
    for path in report.get("critical_paths", []):
        if path.get("from", "").endswith(source) and path.get("to", "").endswith(destination):
            try:
                steps = path["path"]
                delay = sum(float(step["delay"]) for step in steps)
                return delay, steps[0]["from"]["cell"], steps[-1]["to"]["cell"]
            except (KeyError, IndexError, TypeError, ValueError) as problem:
                errors.append(f"unparsed path {source} -> {destination}: {problem!r}")
                return float("nan"), "?", "?"
    errors.append(f"report has no path {source} -> {destination}")
    return float("nan"), "?", "?"


def route_wires(netnames, name, errors):
    routing = netnames.get(name, {}).get("attributes", {}).get("ROUTING")
    if not routing:
        errors.append(f"routed design has no route for {name}")
        return []
    fields = routing.split(";")
    if len(fields) % 3:
        errors.append(f"unparsed route of {name}")
        return []
    return [(fields[i], fields[i + 1]) for i in range(0, len(fields), 3)]


def bel_tile(cells, name, errors):
    bel = cells.get(name, {}).get("attributes", {}).get("NEXTPNR_BEL")
    if not bel:
        errors.append(f"routed design has no placement for {name}")
        return None
    return bel.rsplit("/", 1)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="nextpnr --report JSON with --detailed-timing-report")
    parser.add_argument("routed", help="nextpnr --write JSON of the same run")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        with open(args.routed) as handle:
            top = json.load(handle)["modules"]["top"]
        cells, netnames = top["cells"], top["netnames"]
    except (OSError, ValueError, KeyError) as problem:
        print(f"interface_timing: cannot run: {problem!r}")
        return 2

    errors = []
    for section in ("fmax", "detailed_net_timings"):
        if not report.get(section):
            errors.append(f"report has no section {section}")
    fmax = report.get("fmax") or {}
    timings = Timings(report, errors)

    # digitizer links
    print("digitizer links (ns)")
    print(f"{'port':5s} {'clock MHz':>9s} {'pad-IDDR':>9s} {'pair skew':>9s} {'IDDR-flop':>9s} {'DELAYF ctl':>10s}")
    for port in PORTS:
        pins = [f"capture_data[{4 * port + pair}]$tr_io$IOL" for pair in range(4)]
        data = [timings.sink(pin, "DI")[1] for pin in pins]
        iddr = [figure[1] for pin in pins for output in ("RXDATA0", "RXDATA1")
                for _, figure in timings.loads(pin, output)]
        control = [timings.sink(pin, control)[1] for pin in pins for control in ("LOADN", "MOVE", "DIRECTION")]
        print(f"{port:<5d} {clock(fmax, f'capture_clk[{port}]', errors):9.2f} {max(data):9.3f} "
              f"{max(data) - min(data):9.3f} {max(iddr, default=float('nan')):9.3f} {max(control):10.3f}")

    # output link
    eclk_tiles = {}
    for bank in (2, 3):
        for wire, _ in route_wires(netnames, f"eclk_bank{bank}$eclk{bank}_0", errors):
            if wire.endswith("/ECLKA_IOLOGIC"):
                eclk_tiles[wire.rsplit("/", 1)[0]] = bank
    clkop = dict(route_wires(netnames, "clocks.clkop", errors))
    for bank, tile in ((2, "X126/Y46"), (3, "X126/Y47")):
        if "G_JURCPLL0CLKOP" not in clkop.get(f"{tile}/JECLKI0", ""):
            errors.append(f"CLKOP does not reach the bank {bank} ECLKSYNCB at {tile} on its dedicated wire")
    print("output link (ns)")
    print(f"{'bank':5s} {'pins':>5s} {'core-ODDR':>9s} {'slack':>7s} {'gear reset':>10s}")
    for bank in (2, 3):
        pins = [pin for pin in LINK_PINS if LINK_BANK[pin] == bank]
        for pin in pins:
            tile = bel_tile(cells, f"{pin}$tr_io$IOL", errors)
            if tile is not None and eclk_tiles.get(tile) != bank:
                errors.append(f"{pin} takes the edge clock of bank {eclk_tiles.get(tile)}, not bank {bank}")
        data = [timings.sink(f"{pin}$tr_io$IOL", f"TXDATA{bit}")[1]
                for pin in pins if pin != "link_clk" for bit in range(4)]
        reset = [timings.sink(f"{pin}$tr_io$IOL", "LSR")[1] for pin in pins]
        print(f"{bank:<5d} {len(pins):5d} {max(data):9.3f} {CORE_PERIOD - max(data):7.3f} {max(reset):10.3f}")

    # symbol strobe
    first = timings.loads("strobe$tr_io", "O")
    if len(first) == 1:
        (flop, _), pad = first[0]
        second = timings.loads(flop, "Q")
        second_arrival = max((figure[1] for _, figure in second), default=float("nan"))
        print("symbol strobe (ns)")
        print(f"pad to first flop {pad[0]:.3f} to {pad[1]:.3f}, first to second flop {second_arrival:.3f}")
        worst = pin_path(report, "<async>", "posedge $glbnet$core_clk", errors)
        if worst[1] != "strobe$tr_io":
            errors.append(f"worst pin path into the core starts at {worst[1]}, not the strobe pin")
    else:
        errors.append(f"strobe pad drives {len(first)} loads, expected one synchronizer flop")

    # reference
    wires = route_wires(netnames, "ref_clk$TRELLIS_IO_IN", errors)
    pips = [pip for _, pip in wires if pip]
    fabric = [wire for wire, _ in wires if FABRIC_WIRE.match(wire.rsplit("/", 1)[-1])]
    pll = cells.get("clocks.pll", {}).get("attributes", {}).get("NEXTPNR_BEL", "?")
    print("reference")
    print(f"pad to PLL {pll} CLKI: {len(pips)} pips, {len(fabric)} general routing wires")
    if fabric:
        errors.append(f"reference route uses general routing: {' '.join(fabric)}")
    if wires and not any(wire.endswith("/CLKI_PLL") for wire, _ in wires):
        errors.append("reference route does not reach the PLL CLKI")

    # host port
    print("host port (ns)")
    print(f"sck {clock(fmax, 'qspi_sck', errors):.2f} MHz")
    inputs = [figure for line in range(4) for _, figure in timings.loads(f"qspi_io[{line}]$tr_io", "O")]
    select = [figure for _, figure in timings.loads("qspi_cs_n$tr_io", "O")]
    outputs = [timings.sink(f"qspi_io[{line}]$tr_io", "I") for line in range(4)]
    enables = [timings.sink(f"qspi_io[{line}]$tr_io", "T") for line in range(4)]
    print(f"io pad to first sck flop {min(f[0] for f in inputs):.3f} to {max(f[1] for f in inputs):.3f}"
          if inputs else "io pad to first sck flop: none")
    print(f"cs_n pad to first sck flop {max(f[1] for f in select):.3f}" if select else "cs_n pad to first sck flop: none")
    print(f"sck flop to io pad {max(f[1] for f in outputs):.3f}, enable to io pad {max(f[1] for f in enables):.3f}")
    sck = "$glbnet$qspi_sck$TRELLIS_IO_IN"
    for label, source, destination in (("pin to sck rise", "<async>", f"posedge {sck}"),
                                       ("sck rise to pin", f"posedge {sck}", "<async>"),
                                       ("sck fall to pin", f"negedge {sck}", "<async>")):
        delay, start, end = pin_path(report, source, destination, errors)
        print(f"worst {label} {delay:.3f}, {start} to {end}")

    for line in errors:
        print(f"FAIL {line}")
    print(f"interface_timing: {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
