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

# route limits of the host budget (interface manual, Host port, Timing): the shortest SCK
# high time less an allowance for the capturing cell's setup and clock skew, the CS_N pin
# path into SCK and the CS_N route to the set of the IO registers
SCK_HIGH = 8.0
CAPTURE_SETUP = 0.6
SELECT_PIN_LIMIT = 5.0
SELECT_SET_LIMIT = 1.5

# general routing wires are named H00 to H06 and V00 to V06 in the Trellis database
FABRIC_WIRE = re.compile(r"^[HV]0[0-6]")


class Timings:
    def __init__(self, report, errors):
        self.errors = errors
        self.sinks, self.fanout, self.launches = {}, {}, {}
        for net in report.get("detailed_net_timings", []):
            try:
                source = (net["driver"], net["port"])
                for endpoint in net["endpoints"]:
                    sink = (endpoint["cell"], endpoint["port"])
                    low, high = (float(value) for value in endpoint["delay"])
                    known = self.sinks.get(sink, (low, high))
                    self.sinks[sink] = (min(known[0], low), max(known[1], high))
                    self.fanout.setdefault(source, set()).add(sink)
                    events = self.launches.setdefault(sink, {})
                    events[net.get("event", "")] = max(high, events.get(net.get("event", ""), high))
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


def host_pad(cells, ports, line, errors):
    bits = ports.get("qspi_io", {}).get("bits", [])
    if len(bits) != 4:
        errors.append("routed design has no 4-bit port qspi_io")
        return None
    pads = [name for name, cell in cells.items()
            if cell.get("type") == "TRELLIS_IO" and cell.get("connections", {}).get("B") == [bits[line]]]
    if len(pads) != 1:
        errors.append(f"qspi_io[{line}] has {len(pads)} buffers")
        return None
    return pads[0]


def cell_net(cells, name, port, errors):
    bits = cells.get(name, {}).get("connections", {}).get(port)
    if not bits:
        errors.append(f"{name}.{port} is not connected")
        return None
    return bits[0]


def driver_of(cells, bit, errors):
    if bit is None:
        return None
    for name, cell in cells.items():
        for port, bits in cell.get("connections", {}).items():
            if bits == [bit] and cell.get("port_directions", {}).get(port) == "output":
                return name
    errors.append(f"no driver of net {bit}")
    return None


def check_io_registers(cells, pad, iologic, errors):
    cell = cells.get(iologic)
    if cell is None or cell.get("type") not in ("IOLOGIC", "SIOLOGIC"):
        errors.append(f"{pad} has no IOLOGIC, so its registers are in the fabric")
        return False
    parameters, pio = cell.get("parameters", {}), cells.get(pad, {}).get("parameters", {})
    # output and enable registers on the SCK rise, set by CS_N; input register on the rise, no reset
    wanted = {"OUTREG.OUTREGMODE": "FF", "TSREG.OUTREGMODE": "FF", "TSREG.REGSET": "SET", "CLKOMUX": "CLK",
              "SRMODE": "ASYNC", "LSROMUX": "LSRMUX", "FF.INREGMODE": "FF", "CLKIMUX": "CLK", "LSRIMUX": "0"}
    for key, value in wanted.items():
        if parameters.get(key, "").strip() != value:
            errors.append(f"{iologic} {key} is {parameters.get(key)!r}, not {value}")
    if pio.get("DATAMUX_OREG") != "IOLDO" or pio.get("TRIMUX_TSREG") != "IOLTO":
        errors.append(f"{pad} does not take I and T from its IOLOGIC registers")
    clock = driver_of(cells, cell_net(cells, iologic, "CLK", errors), errors)
    if clock is None or "qspi_sck" not in clock:
        errors.append(f"{iologic} is clocked by {clock}, not SCK")

    # the pad output may feed the input register alone
    bit = cell_net(cells, pad, "O", errors)
    for name, other in cells.items():
        for port, bits in other.get("connections", {}).items():
            if bits == [bit] and (name, port) not in ((pad, "O"), (iologic, "PADDI")):
                errors.append(f"{pad} O reaches {name}.{port} outside its IOLOGIC input register")
    return True


def falling_cells(cells, errors):
    """Cells clocked by the inverted SCK: the write side of the host port."""
    clocks = [cell.get("connections", {}).get("CLKO") for name, cell in cells.items()
              if cell.get("type") == "DCCA" and "qspi_sck" in name]
    if len(clocks) != 1 or not clocks[0]:
        errors.append(f"SCK has {len(clocks)} global buffers in the routed design, expected one")
        return set()
    found = set()
    for name, cell in cells.items():
        connections, parameters = cell.get("connections", {}), cell.get("parameters", {})
        for port, mux in (("CLK", "CLKMUX"), ("WCK", "WCKMUX")):
            if connections.get(port) == clocks[0] and parameters.get(mux, "").strip() == "INV":
                found.add(name)
    return found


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
    pads = [host_pad(cells, top.get("ports", {}), line, errors) for line in range(4)]
    select = timings.loads("qspi_cs_n$tr_io", "O")
    print(f"cs_n pad to first sck flop {max(f[1] for _, f in select):.3f}" if select
          else "cs_n pad to first sck flop: none")

    # input, data and enable registers in the IOLOGIC, clocked on the SCK rise, the last two set by CS_N
    captured, data, enable, release = [], [], [], []
    for pad in pads:
        if pad is None:
            continue
        iologic = f"{pad}$IOL"
        if not check_io_registers(cells, pad, iologic, errors):
            continue
        captured += [figure for _, figure in timings.loads(iologic, "INFF")]
        data.append(timings.sink(iologic, "TXDATA0")[1])
        enable.append(timings.sink(iologic, "TSDATA0")[1])
        if driver_of(cells, cell_net(cells, iologic, "LSR", errors), errors) != "qspi_cs_n$tr_io":
            errors.append(f"{iologic} is not set by the CS_N pad")
        release.append(timings.sink(iologic, "LSR")[1])
    if captured:
        print(f"io register to sck flop {min(f[0] for f in captured):.3f} to {max(f[1] for f in captured):.3f}")
    if data:
        print(f"serializer to io register {max(data):.3f}, to enable register {max(enable):.3f}")
        print(f"cs_n pad to io register set {max(release):.3f}, limit {SELECT_SET_LIMIT}")
        if not max(release) <= SELECT_SET_LIMIT:
            errors.append(f"cs_n pad to io register set {max(release):.3f} exceeds its {SELECT_SET_LIMIT} ns limit")

    # The write side runs on the SCK fall, and nextpnr times a path from the rise into it
    # against half the 20 ns period, so such paths are held to the shortest high time here.
    falling = falling_cells(cells, errors)
    half = [(arrival, sink) for sink, launches in timings.launches.items() if sink[0] in falling
            for event, arrival in launches.items() if event.startswith("posedge") and "qspi_sck" in event]
    if not half:
        errors.append("no routed path from the SCK rise into the write side on the fall")
    else:
        worst, (cell, port) = max(half)
        print(f"sck rise to fall {worst:.3f} at {cell}.{port}, {len(half)} endpoints, "
              f"limit {SCK_HIGH - CAPTURE_SETUP:.1f}")
        if not worst + CAPTURE_SETUP <= SCK_HIGH:
            errors.append(f"sck rise to fall {worst:.3f} + {CAPTURE_SETUP} ns exceeds the {SCK_HIGH} ns high time "
                          f"at {cell}.{port}")

    # IO reaches the fabric only through its input register, so the worst pin path is CS_N
    sck = "$glbnet$qspi_sck$TRELLIS_IO_IN"
    delay, start, end = pin_path(report, "<async>", f"posedge {sck}", errors)
    print(f"worst pin to sck rise {delay:.3f}, {start} to {end}, limit {SELECT_PIN_LIMIT}")
    if start != "qspi_cs_n$tr_io":
        errors.append(f"worst pin path into sck starts at {start}, not the CS_N pad")
    if not delay <= SELECT_PIN_LIMIT:
        errors.append(f"worst pin path into sck {delay:.3f} exceeds its {SELECT_PIN_LIMIT} ns limit")
    for line in errors:
        print(f"FAIL {line}")
    print(f"interface_timing: {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
