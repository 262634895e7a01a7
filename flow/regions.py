# nextpnr-ecp5 pre-place script: units held by the pins or RAMs they talk to.
# Tiles are X from the left edge and Y from the top; the digitizer data pads of port p
# are on the left edge at rows 32-41, 20-29, 50-59 and 62-71 (Trellis iodb, CABGA756).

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
