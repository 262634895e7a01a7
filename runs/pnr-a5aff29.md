# Place and route of a5aff29: reset copies end the first-phase stall

`a5aff29` copies the second flop of the core and lane reset synchronizers per group of
loads (ten core copies, five lane copies). Its grid ran from a clean clone with
`make -k pnr-grid` at the committed limit of 12,600 s. Synthesis gave 37,747 LUT4,
12,824 CCU2C and 60,700 TRELLIS_FF, with 887 loads on the largest reset copy.

Clock figures in MHz from nextpnr (targets: core 102.4, lane 76.8, SCK 50), CS_N figures
in ns from `flow/interface_timing.py` (limits: pin path 5.0, set 1.5), times in seconds.

| Run | Core | Lane | SCK | Worst slack (ns) | CS_N pin | CS_N set | Checks | Placement (SA) | Routing |
|---|---|---|---|---|---|---|---|---|---|
| 8/1 | 114.94 | 122.74 | 93.60 | 1.064 | 2.295 | 0.965 | every check passes | 633 | 956 |
| 8/2 | 120.64 | 117.61 | 119.10 | 1.475 | 1.622 | 0.965 | every check passes | 527 | 11,141 |
| 8/3 | 118.78 | 119.22 | 113.74 | 1.345 | 1.576 | 0.769 | every check passes | 943 | 2,611 |
| 8/4 | 127.75 | 117.04 | 114.36 | 1.936 | 1.935 | 1.060 | every check passes | 881 | 1,211 |
| 7/1 | 93.19 | 108.60 | 87.40 | −0.967 | 2.161 | 0.807 | core clock missed, other checks pass | 532 | 806 |
| 7/3 | 104.08 | 101.78 | 105.42 | 0.156 | 2.628 | 0.841 | every check passes | 1,065 | 1,039 |
| 7/5 | 96.98 | 101.74 | 98.72 | −0.547 | 2.105 | 0.807 | core clock missed, other checks pass | 652 | 1,249 |
| 7/6 | 98.42 | 100.08 | 89.80 | −0.397 | 1.918 | 1.020 | core clock missed, other checks pass | 727 | 884 |
| 7/8 | 98.68 | 101.21 | 93.93 | −0.370 | 1.646 | 1.020 | core clock missed, other checks pass | 843 | 893 |

No routed run reported a hold violation, and every routed run passed the crossing,
interface, DSP clock and DSP register checks, and its bitstream packed back to itself.

Speed 7 seed 4 reached the limit in router1 with 38 arcs left after 10,911 s of
routing. Speed 7 seeds 2 and 7 never left the static placer's strict legalisation
("Strict legalising 77313 cells") and reached the limit there. The flow wrote status
124 for the three, and none counts as routed.

## What changed

No run stayed in router1's first phase. Every routed run had left it within the first
thousand iterations, where five runs of `02d3855` had stayed there for minutes to over
an hour, so the lane reset copies did what they were made for. Routing took 806 to
1,249 s on seven runs. Speed 8 seed 2 and speed 7 seed 4 spent their time in the end
phase instead: 8/2 had 2,771 arcs left after 949 s and took 10,190 s more for them,
at up to 1,613 s per thousand iterations.

The core clock of speed 7 is missed on four of six routed seeds, by 0.37 to 0.97 ns,
on routing. On 7/1 and 7/6 the longest path runs from the host's staged read address
through the port word read mux, whose LUTs the placer spread between the host and the
ports at the left edge (9.23 ns of routing on 7/1, for example from X67/Y48 to X23/Y49
and back to X71/Y49). On 7/5 it ends in an FFT's schedule flag and on 7/8 it runs from
the scheduler's decision into a framer group (8.20 ns of routing).

A branch with the host read mux in two stages (each port's word registered first,
the port chosen a cycle later) was routed from a clean clone on the same grid and
not kept: its speed 7 core clock was 95.40 to 100.96 MHz on the seven routed seeds
(2 to 8), no better, speed 8 seeds 2 and 3 met every clock (110.96 and 108.87 MHz),
and speed 7 seed 1 and speed 8 seeds 1 and 4 stalled in the strict legalisation.
Its reports were not kept.

![placement, speed 7 seed 3](pnr-a5aff29-speed7-seed3.png)

Colours: ports 0 to 3 red, orange, yellow and lime at the left edge, FFT 0 green, FFT 1
cyan, lanes blue, framer purple, host magenta.

## Not run

The grid was superseded by the scheduler change of `3e4f969` before the sign-off
simulations ran at this commit. `make ci` passed at `a5aff29`.
