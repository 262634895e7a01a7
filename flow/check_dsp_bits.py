#!/usr/bin/env python3
"""Read the clock select of every MULT18X18D back from the packed configuration, trace the selected
clock line through the configured arcs to its DCC, and compare the DCC's clock domain with that of
the cell that the netlist places on the site."""

import argparse
import csv
import json
import re
import shutil
import sys
from collections import defaultdict
from pathlib import Path

MULTIPLIERS = (0, 1, 4, 5)
ARITHMETIC = (3, 7)
REGISTERS = ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_INPUTC_CLK", "REG_PIPELINE_CLK", "REG_OUTPUT_CLK")
SELECTS = ("CLK0", "CLK1", "CLK2", "CLK3")
BLOCK_COLUMNS = 9
MAX_HOPS = 32

TILE = re.compile(r"^(?:[A-Z0-9]+_)?R(\d+)C(\d+):([A-Z0-9_]+)$")
SITE = re.compile(r"^X(\d+)/Y(\d+)/MULT18_(\d)$")
DCC_BEL = re.compile(r"^X\d+/Y\d+/([LRTB]DCC\d+)$")
DCC_OUTPUT = re.compile(r"^G_CLKO_([LRTB])DCC(\d+)$")
RELATIVE = re.compile(r"^([NS]\d+)?([EW]\d+)?_(.+)$")
BIT = re.compile(r"^F(\d+)B(\d+)$")
RAM = re.compile(r"^[0-9a-f]{3}$")


class Problem(Exception):
    pass


# trellis tile database
def read_bits(tokens):
    bits, cleared = set(), set()
    for token in tokens:
        if token == "-":
            continue
        match = BIT.match(token.lstrip("!"))
        if not match:
            raise Problem(f"cannot read bit {token}")
        (cleared if token.startswith("!") else bits).add((int(match.group(1)), int(match.group(2))))
    return frozenset(bits), frozenset(cleared)


def apply(bits, group, value=True):
    ones, zeros = group if value else group[::-1]
    bits -= zeros
    bits |= ones


class TileDatabase:
    def __init__(self, path):
        self.muxes, self.enums, self.words, self.fixed = {}, {}, {}, defaultdict(list)
        records, current = [], None
        for line in path.read_text().splitlines():
            line = line.strip()
            if not line or line.startswith("#"):
                current = None
            elif line.startswith("."):
                current = [line.split()]
                records.append(current)
            elif current is None:
                raise Problem(f"{path}: line outside a record: {line}")
            else:
                current.append(line.split())

        for head, *body in records:
            if head[0] == ".mux":
                self.muxes[head[1]] = {row[0]: read_bits(row[1:]) for row in body}
            elif head[0] == ".config_enum":
                self.enums[head[1]] = (head[2] if len(head) > 2 else None,
                                       {row[0]: read_bits(row[1:]) for row in body})
            elif head[0] == ".config":
                self.words[head[1]] = (head[2] if len(head) > 2 else "0" * len(body), [read_bits(row) for row in body])
            elif head[0] == ".fixed_conn":
                self.fixed[head[1]].append(head[2])
            else:
                raise Problem(f"{path}: unknown record {head[0]}")


class Database:
    def __init__(self, root, device):
        chip = root / "ECP5" / device
        if not (chip / "tilegrid.json").is_file() or not (chip / "globals.json").is_file():
            raise Problem(f"no tile grid or globals for {device} under {root}")
        self.tilegrid = json.loads((chip / "tilegrid.json").read_text())
        self.globals = json.loads((chip / "globals.json").read_text())
        self.tiledata = root / "ECP5" / "tiledata"
        self.cache = {}

    def tile(self, kind):
        if kind not in self.cache:
            path = self.tiledata / kind / "bits.db"
            if not path.is_file():
                raise Problem(f"no bit database for tile type {kind}")
            self.cache[kind] = TileDatabase(path)
        return self.cache[kind]

    def quadrant(self, row, column):
        found = [name for name, box in self.globals["quadrants"].items()
                 if box["x0"] <= column <= box["x1"] and box["y0"] <= row <= box["y1"]]
        if len(found) != 1:
            raise Problem(f"R{row}C{column} lies in {len(found)} clock quadrants")
        return found[0]

    def tap(self, column):
        found = [(int(name[1:]), side) for name, tap in self.globals["taps"].items()
                 for side in "LR" if tap[f"{side.lower()}x0"] <= column <= tap[f"{side.lower()}x1"]]
        if len(found) != 1:
            raise Problem(f"column {column} lies in {len(found)} TAP_DRIVE regions")
        return found[0]

    def spine(self, quadrant, tap_column):
        spine = self.globals["spines"].get(f"{quadrant}{tap_column}")
        if spine is None:
            raise Problem(f"no spine for quadrant {quadrant} and tap column {tap_column}")
        return spine["y"], spine["x"]


# textual configuration, as ecpunpack writes it and as ecppack reads it
class Section:
    def __init__(self):
        self.arcs, self.enums, self.words, self.unknowns = {}, {}, {}, set()


def read_config(path):
    device, tiles, groups, section, in_ram = None, {}, [], None, False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                section, in_ram = None, False
                continue
            if in_ram:
                if not all(RAM.match(word) for word in words):
                    raise Problem(f"{path}:{number}: unparsed RAM line: {line.strip()}")
                continue
            if words[0] == ".device" and len(words) == 2:
                device = words[1]
            elif words[0] == ".comment":
                pass
            elif words[0] == ".bram_init" and len(words) == 2:
                in_ram = True
            elif words[0] == ".tile" and len(words) == 2:
                section = tiles.setdefault(words[1], Section())
            elif words[0] == ".tile_group" and len(words) > 1:
                section = Section()
                groups.append((words[1:], section))
            elif section is not None and words[0] == "arc:" and len(words) == 3:
                section.arcs[words[1]] = words[2]
            elif section is not None and words[0] == "enum:" and len(words) == 3:
                section.enums[words[1]] = words[2]
            elif section is not None and words[0] == "word:" and len(words) == 3:
                section.words[words[1]] = words[2]
            elif section is not None and words[0] == "unknown:" and len(words) == 2:
                section.unknowns |= read_bits(words[1:])[0]
            else:
                raise Problem(f"{path}:{number}: unparsed line: {line.strip()}")
    if device is None:
        raise Problem(f"{path}: no .device line")
    return device, tiles, groups


def set_word(bits, groups, value, name, where):
    if len(value) != len(groups) or set(value) - {"0", "1"}:
        raise Problem(f"{where}: word {name} {value} does not fit the database")
    # a word prints its highest bit first
    for group, flag in zip(groups, reversed(value)):
        apply(bits, group, flag == "1")


def set_enum(bits, db, name, value, where):
    if name not in db.enums or value not in db.enums[name][1]:
        raise Problem(f"{where}: enum {name} {value} is not in the database")
    apply(bits, db.enums[name][1][value])


# The tile's bits as ecppack writes them: its own section with every default, then each tile group
# that names it, for the settings that the tile's database holds.
def encode(name, db, section, groups):
    bits = set(section.unknowns) if section else set()
    section = section or Section()
    for sink, source in section.arcs.items():
        if sink not in db.muxes or source not in db.muxes[sink]:
            raise Problem(f"{name}: arc {source} -> {sink} is not in the database")
        apply(bits, db.muxes[sink][source])
    for value_name, value in section.words.items():
        if value_name not in db.words:
            raise Problem(f"{name}: word {value_name} is not in the database")
        set_word(bits, db.words[value_name][1], value, value_name, name)
    for enum_name, value in section.enums.items():
        set_enum(bits, db, enum_name, value, name)
    for word_name, (default, groups_of_word) in db.words.items():
        if word_name not in section.words:
            set_word(bits, groups_of_word, default, word_name, name)
    for enum_name, (default, options) in db.enums.items():
        if enum_name not in section.enums and default is not None:
            set_enum(bits, db, enum_name, default, name)
    for settings in groups:
        for word_name, value in settings.words.items():
            if word_name in db.words:
                set_word(bits, db.words[word_name][1], value, word_name, name)
        for enum_name, value in settings.enums.items():
            if enum_name in db.enums and value in db.enums[enum_name][1]:
                apply(bits, db.enums[enum_name][1][value])
    return frozenset(bits)


def tile_position(name):
    match = TILE.match(name)
    if not match:
        raise Problem(f"cannot read tile name {name}")
    return int(match.group(1)), int(match.group(2))


# routing back from a clock input
def locate(row, column, wire):
    wire = wire[4:] if wire.startswith("85K_") else wire
    if wire.startswith(("G_", "L_", "R_")):
        if wire.startswith("G_") and not any(part in wire for part in ("VPTX", "HPBX", "HPRX")):
            return 0, 0, wire
        return row, column, wire
    match = RELATIVE.match(wire)
    if match and (match.group(1) or match.group(2)):
        for offset in filter(None, (match.group(1), match.group(2))):
            step = int(offset[1:])
            row += {"N": -step, "S": step}.get(offset[0], 0)
            column += {"W": -step, "E": step}.get(offset[0], 0)
        wire = match.group(3)
    return row, column, wire


class Routing:
    def __init__(self, database, tiles):
        self.database = database
        self.drivers, self.fixed, self.at = defaultdict(list), defaultdict(set), defaultdict(list)
        for name, section in tiles.items():
            row, column = tile_position(name)
            self.at[row, column].append(name)
            for sink, source in section.arcs.items():
                self.drivers[locate(row, column, sink)].append((locate(row, column, source), name))
        for name, entry in database.tilegrid.items():
            if entry["type"].startswith(("CMUX", "LMID", "RMID", "TMID", "BMID")):
                row, column = tile_position(name)
                for sink, sources in database.tile(entry["type"]).fixed.items():
                    for source in sources:
                        self.fixed[locate(row, column, sink)].add(locate(row, column, source))

    def driver(self, node):
        row, column, wire = node
        arcs = self.drivers.get(node, [])
        if len(arcs) > 1:
            raise Problem(f"R{row}C{column} {wire} has {len(arcs)} configured drivers")
        if arcs:
            return arcs[0]
        if wire.startswith("G_HPBX"):
            tap_column, side = self.database.tap(column)
            return (row, tap_column, f"{side}_HPBX{wire[6:]}"), "TAP_DRIVE"
        if wire.startswith("G_VPTX") and (row, column) != self.database.spine(self.database.quadrant(row, column),
                                                                              column):
            return (*self.database.spine(self.database.quadrant(row, column), column), wire), "spine"
        if wire.startswith("G_HPRX") and wire.endswith("00"):
            return (0, 0, f"G_{self.database.quadrant(row, column)}PCLK{int(wire[6:-2])}"), "centre"
        fixed = self.fixed.get(node, set())
        if len(fixed) == 1:
            return next(iter(fixed)), "fixed"
        raise Problem(f"no configured arc or fixed connection drives R{row}C{column} {wire}")

    def trace(self, node):
        tiles = []
        for _ in range(MAX_HOPS):
            match = DCC_OUTPUT.match(node[2])
            if match:
                dcc = f"{match.group(1)}DCC{match.group(2)}"
                (row, column, wire), tile = self.driver(locate(0, 0, f"G_{dcc}CLKI"))
                return dcc, wire if (row, column) == (0, 0) else f"R{row}C{column}:{wire}", tiles + [tile]
            node, tile = self.driver(node)
            tiles.append(tile)
        raise Problem(f"no DCC within {MAX_HOPS} hops")


# netlist
def load_domains(path):
    with open(path) as handle:
        return [(row["domain"], re.compile(row["net"])) for row in csv.DictReader(handle)]


def domain_of(nets, domains):
    hits = {name for net in nets for name, pattern in domains if pattern.search(net)}
    return hits.pop() if len(hits) == 1 else None


def read_netlist(path, domains, errors):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    tops = [module for module in modules.values() if "top" in module.get("attributes", {})]
    if len(tops) != 1 and len(modules) != 1:
        raise Problem("netlist has no single top module")
    module = tops[0] if tops else next(iter(modules.values()))

    names = defaultdict(list)
    for net, entry in module.get("netnames", {}).items():
        for bit in entry.get("bits", []):
            if isinstance(bit, int):
                names[bit].append(net)

    def nets_on(cell, port):
        bits = cell.get("connections", {}).get(port) or []
        return names.get(bits[0], []) if len(bits) == 1 and isinstance(bits[0], int) else []

    sites, dccs = {}, {}
    for name, cell in sorted(module.get("cells", {}).items()):
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        if cell.get("type") == "DCCA":
            match = DCC_BEL.match(bel)
            if not match:
                errors.append(f"DCC {name} is not placed on a DCC site")
                continue
            nets = nets_on(cell, "CLKO")
            dccs[match.group(1)] = (name, domain_of(nets, domains), nets)
        elif cell.get("type") == "MULT18X18D":
            match = SITE.match(bel)
            if not match:
                errors.append(f"{name} is not placed on a MULT18 site")
                continue
            domains_seen = set()
            for register in REGISTERS:
                select = str(cell.get("parameters", {}).get(register, "NONE")).strip()
                if select in SELECTS:
                    domains_seen.add(domain_of(nets_on(cell, select), domains))
            if len(domains_seen) != 1 or None in domains_seen:
                errors.append(f"{name} has no single clock domain in the netlist")
            column, row, z = int(match.group(1)), int(match.group(2)), int(match.group(3))
            domain = domains_seen.pop() if len(domains_seen) == 1 else None
            sites[(row, column - z, z)] = (name, domain)
        elif cell.get("type") == "ALU54B":
            errors.append(f"{name}: ALU54B cells are not read by this check")
    return sites, dccs


class Block:
    """The eighteen MIB tiles of one DSP block, its bits from the bitstream, and the settings of the
    text configuration that claim to have made them."""

    def __init__(self, row, base, database, unpacked, written, groups):
        self.row, self.base = row, base
        self.tiles = []
        for offset in range(BLOCK_COLUMNS):
            for prefix in ("MIB_DSP", "MIB2_DSP"):
                name, kind = f"MIB_R{row}C{base + offset}:{prefix}{offset}", f"{prefix}{offset}"
                entry = database.tilegrid.get(name)
                if entry is None or entry["type"] != kind:
                    raise Problem(f"tile {name} is missing from the tile grid")
                self.tiles.append((name, database.tile(kind)))
        names = {name for name, _ in self.tiles}
        self.sections = written
        self.groups = [(set(members) & names, settings) for members, settings in groups if set(members) & names]
        self.packed = {name: encode(name, db, unpacked.get(name), []) for name, db in self.tiles}

    def settings(self):
        merged = {}
        for _, settings in self.groups:
            merged.update(settings.enums)
        return merged

    def encode(self, change=None):
        groups = self.groups
        if change:
            setting, value = change
            extra = Section()
            extra.enums[setting] = value
            holders = [members for members, settings in groups if setting in settings.enums]
            if not holders:
                z = int(setting.split(".")[0].split("_")[1])
                offsets = range(0, 5) if z < 4 else range(4, BLOCK_COLUMNS)
                holders = [{name for name, _ in self.tiles if int(name.split(":")[1][-1]) in offsets}]
            groups = [(members, without(settings, setting)) for members, settings in groups]
            groups += [(members, extra) for members in holders]
        return {name: encode(name, db, self.sections.get(name),
                             [settings for members, settings in groups if name in members])
                for name, db in self.tiles}

    def differs(self):
        written = self.encode()
        return [name for name, _ in self.tiles if written[name] != self.packed[name]]

    # values of a setting that give the packed bits as well as the written one
    def aliases(self, setting, options):
        return [option for option in options if self.encode((setting, option)) == self.packed]


def without(section, setting):
    copy = Section()
    copy.words = section.words
    copy.enums = {name: value for name, value in section.enums.items() if name != setting}
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("unpacked", help="textual configuration that ecpunpack wrote from the bitstream")
    parser.add_argument("written", help="textual configuration that nextpnr wrote and ecppack packed")
    parser.add_argument("routed", help="nextpnr --write JSON of the same run")
    parser.add_argument("domains", help="clock domain table")
    parser.add_argument("--db", help="Trellis database folder (default: share/trellis/database beside ecpunpack)")
    args = parser.parse_args()

    errors = []
    try:
        if args.db:
            root = Path(args.db)
        elif shutil.which("ecpunpack"):
            root = Path(shutil.which("ecpunpack")).resolve().parent.parent / "share" / "trellis" / "database"
        else:
            raise Problem("ecpunpack is not on PATH and no --db was given")
        device, unpacked, stray = read_config(Path(args.unpacked))
        written_device, written, groups = read_config(Path(args.written))
        if stray:
            raise Problem(f"{args.unpacked} holds tile groups, so it was not written by ecpunpack")
        if written_device != device:
            raise Problem(f"the configurations are of {device} and {written_device}")
        database = Database(root, device)
        domains = load_domains(args.domains)
        placed, dccs = read_netlist(args.routed, domains, errors)
        routing = Routing(database, unpacked)
    except (OSError, ValueError, KeyError, Problem) as problem:
        print(f"check_dsp_bits: cannot run: {problem}")
        return 2

    for name in unpacked:
        if name not in database.tilegrid:
            errors.append(f"tile {name} is not in the {device} tile grid")

    rows, registers, used, unread = [], 0, set(), set()
    for row, base in sorted(tile_position(name) for name, entry in database.tilegrid.items()
                            if entry["type"] == "MIB_DSP0"):
        try:
            block = Block(row, base, database, unpacked, written, groups)
            differing = block.differs()
        except Problem as problem:
            errors.append(f"block R{row}C{base}: {problem}")
            unread.add((row, base))
            continue
        if differing:
            errors.append(f"block R{row}C{base}: bits of {', '.join(differing)} differ from the text configuration")
            unread.add((row, base))
            continue
        settings = block.settings()

        for z in ARITHMETIC:
            mode = settings.get(f"ALU54_{z}.MODE", "NONE")
            others = [option for option in ("NONE", "ALU54B") if option != mode]
            if mode != "NONE":
                errors.append(f"block R{row}C{base} ALU54_{z} is configured as {mode}")
            if block.aliases(f"ALU54_{z}.MODE", others):
                errors.append(f"block R{row}C{base} ALU54_{z}: MODE {mode} cannot be told from {others[0]}")

        for z in MULTIPLIERS:
            site = f"R{row}C{base + z} MULT18_{z}"
            mode = settings.get(f"MULT18_{z}.MODE", "NONE")
            others = [option for option in ("NONE", "MULT18X18D") if option != mode]
            if block.aliases(f"MULT18_{z}.MODE", others):
                errors.append(f"{site}: MODE {mode} cannot be told from {others[0]} in the bits")
                continue
            cell = placed.get((row, base, z))
            if mode == "NONE":
                if cell:
                    errors.append(f"{site}: {cell[0]} is placed here but the configuration has no multiplier")
                continue
            used.add((row, base, z))
            if cell is None:
                errors.append(f"{site}: configured as {mode} but the netlist places no cell here")
                continue
            name, domain = cell

            for register in REGISTERS:
                setting = f"MULT18_{z}.{register}"
                select = settings.get(setting)
                if select is None:
                    errors.append(f"{site} {register} is not written in the text configuration")
                    continue
                same = block.aliases(setting, [option for option in SELECTS + ("NONE",) if option != select])
                if same:
                    errors.append(f"{site} {register}: {select} cannot be told from {'/'.join(same)} in the bits")
                    continue
                if select not in SELECTS:
                    continue
                registers += 1
                inversion = settings.get(f"MULT18_{z}.{select}MUX", select)
                if inversion != select:
                    errors.append(f"{site} {register} takes {select} inverted")
                elif block.aliases(f"MULT18_{z}.{select}MUX", ["INV"]):
                    errors.append(f"{site} {select}MUX cannot be told from INV in the bits")
                line, dcc, origin, clock = "?", "?", "?", None
                try:
                    inputs = database.tile(f"MIB_DSP{z}").fixed.get(f"J{select}_MULT18", [])
                    if len(inputs) != 1:
                        raise Problem(f"MIB_DSP{z} has {len(inputs)} fixed connections to J{select}_MULT18")
                    start = locate(row, base + z, inputs[0])
                    line = f"R{start[0]}C{start[1]}:{start[2]}"
                    for tile in routing.at.get(start[:2], []):
                        constant = unpacked[tile].enums.get(f"CIB.{start[2]}MUX", start[2])
                        if constant != start[2]:
                            raise Problem(f"{tile} sets {start[2]} to {constant}")
                    dcc, origin, tiles = routing.trace(start)
                    for tile in tiles:
                        if tile in unpacked and unpacked[tile].unknowns:
                            raise Problem(f"{tile} on the clock path holds bits that the database does not name")
                    if dcc not in dccs:
                        raise Problem(f"{dcc} drives {line} but the netlist places no DCC there")
                    clock = dccs[dcc][1]
                    if clock is None:
                        raise Problem(f"{dcc} drives {', '.join(dccs[dcc][2]) or 'no net'}, of no single domain")
                except Problem as problem:
                    errors.append(f"{site} {register} {select}: {problem}")
                if clock is not None and clock != domain:
                    errors.append(f"{site} {register} selects {select} ({line} from {dcc}, {clock}) "
                                  f"but {name} is in {domain}")
                rows.append((f"R{row}C{base + z}", z, register, select, line, dcc, origin, clock or "none",
                             domain or "none", name))

    for key, (name, _) in sorted(placed.items()):
        row, base, z = key
        if key not in used and (row, base) not in unread and not any(f"R{row}C{base + z} MULT18_{z}" in line for line in errors):
            errors.append(f"{name} is placed on R{row}C{base + z} MULT18_{z}, which the configuration does not use")

    print(f"{'site':8s} {'cell':8s} {'register':16s} {'select':6s} {'line':14s} {'dcc':6s} {'dcc input':18s} "
          f"{'clock':6s} {'domain':6s} name")
    for position, z, register, select, line, dcc, origin, clock, domain, name in rows:
        print(f"{position:8s} MULT18_{z} {register:16s} {select:6s} {line:14s} {dcc:6s} {origin:18s} "
              f"{clock:6s} {domain:6s} {name}")
    for line in errors:
        print(f"FAIL {line}")
    print(f"check_dsp_bits: {len(used)} MULT18X18D sites, {registers} registers checked, {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
