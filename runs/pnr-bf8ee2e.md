# Ingress report in place and route, and placement regions, commit bf8ee2e

Commit `bf8ee2e` carries the ingress report, the renewed-track and DC rules, the
registers beside the symbol buffer, map, report and lane output FIFO RAMs, and the
lane products in their multiplier cells. A clean clone was placed and routed with
router1 on both grades and seeds 1 to 4 (`make -k pnr-grid`), without regions, and
speed 7 seeds 1 and 4 were run again with the pre-place script `flow/regions.py`
(nextpnr with the grid's flags and `--pre-place`), side by side on the same netlist.

| Clock | Target (MHz) | 7/1 | 7/2 | 7/3 | 7/4 | 8/2 | 7/1, regions | 7/4, regions |
|---|---|---|---|---|---|---|---|---|
| core | 102.4 | stopped | 102.63 | stopped | 98.51 | 118.89 | 122.91 | 125.83 |
| lane | 76.8 | | 106.85 | | 115.83 | 130.16 | 109.21 | 107.81 |
| capture, lowest of four | 204.8 | | 350.4 | | 321.3 | 445.4 | 355.5 | 376.2 |
| worst setup slack (ns) | | | 0.020 | | −0.387 | 1.353 | 1.628 | 1.817 |
| SA placement / routing (s) | | | 452 / 698 | | 438 / 422 | 558 / 779 | 496 / 538 | 443 / 415 |

No routed run reported a hold violation, and the crossing and interface checks passed
on every routed run of the grid. Without regions router1 stopped converging on
speed 7 seeds 1 and 3, with 178,290 and 220,063 arcs left after about 910 s of
routing and no progress over the last 400 s, and those runs were stopped. Speed 8
seeds 1, 3 and 4 still had 20,937, 99,171 and 149,117 arcs left after 881, 743 and
937 s of routing, falling by a few hundred a minute, when the grid with regions
needed their cores, and they were stopped as well.

Speed 7 seed 4 missed the core clock by 0.387 ns because the placer put port 3's
deframer lock logic at (60,78), 57 columns from its window input at (3,84):

```
clk-to-q  0.46  g_port[3].front.u_window.in_valid                 (3,84)
routing   3.21  -> g_port[3].front.u_deframer.locked ... LUT4      (60,78)
logic     0.84  four LUTs
routing   2.80  g_port[3].front.u_window.first_sample -> (11,81)
setup           g_port[3].front.u_window.decide_address ...        (11,83)
10.15 ns, 7.63 ns of it routing
```

Seed 2 met the core clock by 0.020 ns on the lane output FIFO, whose head register the
placer put by the framer at (114,33) instead of beside its RAM at (64,70), so the RAM's
5.05 ns clock to output and a 4.70 ns route shared one cycle.

The regions hold each port's front end within 31 columns of its pads, the framer by
the link banks and the host in the middle of the die (floorplan, Regions). With them
router1 routed both speed 7 seeds in 7 to 9 minutes and met every clock with 1.63 and
1.82 ns of slack, so the regions became the default of the flow (`REGIONS`). The
closing grid with the regions on all eight runs is the release run.
