# nextpnr-ecp5 pre-place script: units held by the pins or RAMs they talk to, and every
# DSP cell held to the DSP blocks of its own clock.
# Tiles are X from the left edge and Y from the top; the digitizer data pads of port p
# are on the left edge at rows 32-41, 20-29, 50-59 and 62-71 (Trellis iodb, CABGA756).
# The DP16KD sites are in rows 22, 46, 70 and 82, at X = 4 to 120 in steps of about two.

import re

# A block RAM is held with its output register by the reader, because the DOB clock to
# output (5.05 ns on speed 7) leaves half the core period for the route. A row without
# corners adds its cells to a region drawn on another row.
# The FFT delay-line rings are left free. Holding them stalled the annealer after its
# tenth iteration on most seeds (29650b8 and 1820a97).
# The QSPI target is held below its pads at the top edge (X71 and X76), so that the CS_N
# pin path to its flip-flops stays within the host budget.
# The rest of the host logic is left free. Held in its region at 85 % of the LUT positions, it
# kept the static placer's strict legaliser busy on every seed of f261994 until the runs
# were stopped 59 to 80 minutes later, and the analytic placer gave up on one of its read
# mux LUTs.
REGIONS = [
    ("g_port[0].", "port0", 0, 27, 30, 46),
    ("g_port[1].", "port1", 0, 15, 30, 34),
    ("g_port[2].", "port2", 0, 45, 30, 64),
    ("g_port[3].", "port3", 0, 57, 30, 76),
    ("frames.", "framer", 100, 20, 126, 75),
    ("registers.u_qspi.", "qspi", 60, 1, 90, 16),
    ("lanes.g_lane[0].u_fifo.", "framer", None),
    ("lanes.g_lane[1].u_fifo.", "framer", None),
    ("lanes.g_lane[2].u_fifo.", "framer", None),
    ("lanes.g_lane[3].u_fifo.", "framer", None),
    ("lanes.g_lane[0].u_report.", "host", 48, 28, 92, 56),
    ("lanes.g_lane[1].u_report.", "host", None),
    ("lanes.g_lane[2].u_report.", "host", None),
    ("lanes.g_lane[3].u_report.", "host", None),
    ("g_fft[0].transform.rom12.", "fft0_rom", 31, 20, 66, 36),
    ("g_fft[0].transform.rom34.", "fft0_rom", None),
    ("g_fft[1].transform.rom12.", "fft1_rom", 31, 56, 66, 72),
    ("g_fft[1].transform.rom34.", "fft1_rom", None),
]

DSP_TYPES = ("MULT18X18D", "ALU54B")


# The bel ranges of this nextpnr build return an iterator without __iter__, so they are
# stepped by hand.
def each(items):
    iterator = items.__iter__()
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return


corners = {}
for prefix, region, *rectangle in REGIONS:
    if rectangle[0] is not None:
        ctx.createRectangularRegion(region, *rectangle)
        corners[region] = rectangle

SITE_TYPES = ("DP16KD", "TRELLIS_COMB", "TRELLIS_FF")
held = {prefix: 0 for prefix, *_ in REGIONS}
used = {(region, kind): 0 for region in corners for kind in SITE_TYPES}
for name, cell in ctx.cells:
    kind = str(cell.type)
    if kind in DSP_TYPES:
        continue
    for prefix, region, *_ in REGIONS:
        if str(name).startswith(prefix):
            ctx.constrainCellToRegion(name, region)
            held[prefix] += 1
            if kind in SITE_TYPES:
                used[region, kind] += 1
            break

for prefix, region, *_ in REGIONS:
    print(f"regions: {held[prefix]} cells of {prefix} in {region}")
    if not held[prefix]:
        raise SystemExit(f"regions: no cell matches {prefix}")

# sites of each region
free = {key: 0 for key in used}
for bel in each(ctx.getBels()):
    kind = str(ctx.getBelType(bel))
    if kind in SITE_TYPES:
        location = ctx.getBelLocation(bel)
        for region, (x0, y0, x1, y1) in corners.items():
            if x0 <= location.x <= x1 and y0 <= location.y <= y1:
                free[region, kind] += 1

for (region, kind), count in used.items():
    print(f"regions: {count} {kind} in {region}, {free[region, kind]} sites")
    if count > free[region, kind]:
        raise SystemExit(f"regions: {region} has {free[region, kind]} {kind} sites for {count} cells")

# dsp blocks by clock
# nextpnr gives the six DSP sites of a block (first column X - Z, sites at Z = 0, 1, 3, 4,
# 5 and 7) one set of CLK0 to CLK3 and times every MULT18X18D against CLK0, so the FFT
# and lane multipliers are kept in blocks of their own. Each FFT takes the seven blocks
# left of X67 in one row, by its ports, and each lane a row of blocks of its own right
# of the FFTs, so no DSP row holds the multipliers of two lanes.
DSP_CLOCKS = {"core_dsp": re.compile(r"\bcore_clk$"), "lane_dsp": re.compile(r"\blane_clk$")}
DSP_REGIONS = [
    ("g_fft[0].", "fft0_dsp", "core_dsp", 34, 0, 66),
    ("g_fft[1].", "fft1_dsp", "core_dsp", 58, 0, 66),
    ("lanes.g_lane[0].", "lane0_dsp", "lane_dsp", 10, 22, 66),
    ("lanes.g_lane[1].", "lane1_dsp", "lane_dsp", 10, 67, 126),
    ("lanes.g_lane[2].", "lane2_dsp", "lane_dsp", 34, 67, 126),
    ("lanes.g_lane[3].", "lane3_dsp", "lane_dsp", 58, 67, 126),
]
CLOCK_SELECTS = [
    "REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_INPUTC_CLK", "REG_PIPELINE_CLK", "REG_OUTPUT_CLK",
    "REG_INPUTC0_CLK", "REG_INPUTC1_CLK", "REG_OPCODEOP0_0_CLK", "REG_OPCODEOP1_0_CLK",
    "REG_OPCODEOP0_1_CLK", "REG_OPCODEOP1_1_CLK", "REG_OPCODEIN_0_CLK", "REG_OPCODEIN_1_CLK",
    "REG_OUTPUT0_CLK", "REG_OUTPUT1_CLK", "REG_FLAG_CLK", "REG_INPUTCFB_CLK", "HIGHSPEED_CLK",
]


def dsp_region(x, y, z):
    for _, region, _, row, first, last in DSP_REGIONS:
        if y == row and first <= x - z <= last:
            return region
    return None


# each region starts on the corner tile, which has no DSP site, and then gets its sites
for _, region, *_ in DSP_REGIONS:
    ctx.createRectangularRegion(region, 0, 0, 0, 0)
sites = {(region, kind): 0 for _, region, *_ in DSP_REGIONS for kind in DSP_TYPES}
for bel in each(ctx.getBels()):
    kind = str(ctx.getBelType(bel))
    if kind in DSP_TYPES:
        location = ctx.getBelLocation(bel)
        region = dsp_region(location.x, location.y, location.z)
        if region is not None:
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
    matches = [entry for entry in DSP_REGIONS if str(name).startswith(entry[0])]
    if len(clocks) != 1 or len(matches) != 1 or not DSP_CLOCKS[matches[0][2]].search(min(clocks)):
        raise SystemExit(f"regions: {name} on clocks {sorted(clocks)} fits no single DSP region")
    region = matches[0][1]
    ctx.constrainCellToRegion(name, region)
    held[region, kind] += 1

for (region, kind), count in held.items():
    if count:
        print(f"regions: {count} {kind} in {region}, {sites[region, kind]} sites")
    if count > sites[region, kind]:
        raise SystemExit(f"regions: {region} has {sites[region, kind]} {kind} sites for {count} cells")
