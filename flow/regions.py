# nextpnr-ecp5 pre-place script: units held by the pins or RAMs they talk to, and every
# DSP cell held to the DSP blocks of its own clock.
# Tiles are X from the left edge and Y from the top; the digitizer data pads of port p
# are on the left edge at rows 32-41, 20-29, 50-59 and 62-71 (Trellis iodb, CABGA756).

import re

REGIONS = [
    ("g_port[0].", "port0", 0, 27, 30, 46),
    ("g_port[1].", "port1", 0, 15, 30, 34),
    ("g_port[2].", "port2", 0, 45, 30, 64),
    ("g_port[3].", "port3", 0, 57, 30, 76),
    ("frames.", "framer", 100, 20, 126, 75),
    ("registers.", "host", 48, 28, 92, 56),
]

for prefix, region, x0, y0, x1, y1 in REGIONS:
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

held = {region: 0 for _, region, *_ in REGIONS}
for name, cell in ctx.cells:
    for prefix, region, *_ in REGIONS:
        if str(name).startswith(prefix):
            ctx.constrainCellToRegion(name, region)
            held[region] += 1
            break

for region, count in held.items():
    print(f"regions: {count} cells in {region}")
    if not count:
        raise SystemExit(f"regions: no cell matches region {region}")

# dsp blocks by clock
# nextpnr gives the six DSP sites of a block (first column X - Z, sites at Z = 0, 1, 3, 4,
# 5 and 7) one set of CLK0 to CLK3 and times every MULT18X18D against CLK0, so the FFT
# and lane multipliers are kept in blocks of their own. The FFT takes the 14 blocks left
# of X67 in rows 34 and 58, the lanes the other 25.
DSP_TYPES = ("MULT18X18D", "ALU54B")
DSP_CLOCKS = [(re.compile(r"\bcore_clk$"), "core_dsp"), (re.compile(r"\blane_clk$"), "lane_dsp")]
CLOCK_SELECTS = [
    "REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_INPUTC_CLK", "REG_PIPELINE_CLK", "REG_OUTPUT_CLK",
    "REG_INPUTC0_CLK", "REG_INPUTC1_CLK", "REG_OPCODEOP0_0_CLK", "REG_OPCODEOP1_0_CLK",
    "REG_OPCODEOP0_1_CLK", "REG_OPCODEOP1_1_CLK", "REG_OPCODEIN_0_CLK", "REG_OPCODEIN_1_CLK",
    "REG_OUTPUT0_CLK", "REG_OUTPUT1_CLK", "REG_FLAG_CLK", "REG_INPUTCFB_CLK", "HIGHSPEED_CLK",
]


def dsp_region(x, y, z):
    return "core_dsp" if y in (34, 58) and x - z < 67 else "lane_dsp"


# The bel ranges of this nextpnr build return an iterator without __iter__, so they are
# stepped by hand.
def each(items):
    iterator = items.__iter__()
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return


# each region starts on the corner tile, which has no DSP site, and then gets its sites
for _, region in DSP_CLOCKS:
    ctx.createRectangularRegion(region, 0, 0, 0, 0)
sites = {(region, kind): 0 for _, region in DSP_CLOCKS for kind in DSP_TYPES}
for bel in each(ctx.getBels()):
    kind = str(ctx.getBelType(bel))
    if kind in DSP_TYPES:
        location = ctx.getBelLocation(bel)
        region = dsp_region(location.x, location.y, location.z)
        ctx.addBelToRegion(region, bel)
        sites[region, kind] += 1

held = {key: 0 for key in sites}
for name, cell in ctx.cells:
    kind = str(cell.type)
    if kind not in DSP_TYPES:
        continue
    clocks = set()
    for select in CLOCK_SELECTS:
        if select in cell.params and cell.params[select] != "NONE":
            port = cell.ports[cell.params[select]]
            if port.net is None:
                raise SystemExit(f"regions: {name} selects {cell.params[select]}, which has no net")
            clocks.add(str(port.net.name))
    regions = {region for clock in clocks for pattern, region in DSP_CLOCKS if pattern.search(clock)}
    if len(clocks) != 1 or len(regions) != 1:
        raise SystemExit(f"regions: {name} on clocks {sorted(clocks)} fits no single DSP region")
    region = regions.pop()
    ctx.constrainCellToRegion(name, region)
    held[region, kind] += 1

for (region, kind), count in held.items():
    if count:
        print(f"regions: {count} {kind} in {region}, {sites[region, kind]} sites")
    if count > sites[region, kind]:
        raise SystemExit(f"regions: {region} has {sites[region, kind]} {kind} sites for {count} cells")
