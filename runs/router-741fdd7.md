# Routers on the same placements, commit 741fdd7

Every run up to release 1.0 used nextpnr's default router, router1, which stopped
converging on speed 8 seed 3 and speed 7 seed 2 of `741fdd7`. The synthesized netlist
of the release run was placed and routed again with `--router router2
--router2-heatmap`, eight runs side by side, everything else as in `make pnr` (static
placer, same seeds). The placer is the same, so each pair of runs shares its
placement. The router1 figures are those of `runs/pnr-741fdd7.md`.

| Run | Router | Core (MHz) | Lane (MHz) | Worst slack (ns) | Routing time (s) |
|---|---|---|---|---|---|
| 8/1 | router1 | 117.18 | 124.18 | 1.230 | 1,211 |
| 8/1 | router2 | 101.15 | 91.31 | −0.122 | 222 |
| 8/2 | router1 | 124.73 | 90.11 | 1.747 | 1,498 |
| 8/2 | router2 | 73.83 | 77.12 | −3.781 | 542 |
| 8/3 | router1 | stopped after about 2,100 s, 221,000 arcs left | | | |
| 8/3 | router2 | 82.43 | 81.92 | −2.367 | 317 |
| 8/4 | router1 | 109.30 | 91.57 | 0.615 | 1,351 |
| 8/4 | router2 | 96.07 | 68.62 | −1.554 | 629 |
| 7/1 | router1 | 101.13 | 104.69 | −0.124 | 1,603 |
| 7/1 | router2 | 87.29 | 86.47 | −1.692 | 205 |
| 7/2 | router1 | stopped after about 2,100 s, 208,000 arcs left | | | |
| 7/2 | router2 | 65.34 | 60.72 | −5.540 | 865 |
| 7/3 | router1 | 105.27 | 80.34 | 0.265 | 1,357 |
| 7/3 | router2 | stopped after 66 min, overuse 7,003 wires at iteration 35 and not falling | | | |
| 7/4 | router1 | 93.91 | 80.10 | −0.884 | 2,671 |
| 7/4 | router2 | stopped after 66 min, overuse 6,094 wires at iteration 369, up from 2,661 | | | |

Router2's time counts its own passes and the router1 pass that finishes after it (9
to 18 s). No routed run of either router reported a hold violation.

Router2 routed both seeds on which router1 had stopped, and routed in a fifth to a
half of the time, but it missed the core clock on every run, by up to 5.5 ns, and the
lane clock on three. It balances congestion first and timing only through its
criticality weights, and its routes of the critical nets are longer. On speed 7
seeds 3 and 4 it did not converge either.

The congestion maps of router2 (`--router2-heatmap`, one per iteration) show where the
overuse sits. On 7/4 at iteration 362 all of it lies within X 57 to 120 and Y 36 to
87, and 95 % within X 70 to 109 and Y 40 to 79, the lanes' part of the die (the map
has 128 rows for X and 98 columns for Y), and by net 3,526 of the 5,339 overused
wire uses belong to lane 2, 964 to lane 3 and 561 to the FFT's twiddle stages. Within
lane 2 the largest shares are the second pass of the trimmed mean (kept flags 360,
partial sums 310, candidate values 236) and the measured list (above 96, popped 77),
the adder trees over 33 candidates that the lane notes name as the largest LUT group.

With `--tmg-ripup`, router2's timing-driven rip-up, the netlist of `e931e56` met every
clock on speed 8 seed 3 (core 105.45 MHz), but on speed 7 seed 2 it reached zero
overuse with two arcs failing timing and then repeated the same iteration more than a
thousand times with the wire count unchanged, so that run was stopped after 40
minutes. A router that can loop without end cannot serve the grid, so router1 stays
the grid's router. The changes that followed (`runs/pnr-e931e56.md`) let router1 route
both seeds it had stopped on.
