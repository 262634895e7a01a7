# Place and route of 4322be4, four runs

Commit `4322be4` carries the lane rules merged at `7f0aa4c` (trim by kind, lifted floor,
reference split by kind). No device run had been made with them, so four runs of the
release grid were made from a clean clone before further lane changes, with
`make -k -j4 pnr-8-1 pnr-7-1 pnr-7-2 pnr-7-3 PNR_TIMEOUT=6000` after `make synth`. The
machine carried the statistics and out-of-context runs of other work beside them, so
placement took 1,300 to 2,100 s, against 490 to 930 s at release 1.2.

| Run | Status | Core (MHz, target 102.4) | Lane (76.8) | SCK (50.0) | Worst setup slack | SA placement / routing (s) |
|---|---|---|---|---|---|---|
| 8/1 | met, every check passed | 138.35 | 119.66 | 121.04 | 2.309 ns | 1,705 / 1,752 |
| 7/1 | met, every check passed | 121.74 | 109.67 | 97.45 | 1.550 ns | 1,326 / 3,124 |
| 7/2 | stopped at `PNR_TIMEOUT` (status 124) | placer estimate 94.30 | 89.47 | 77.41 | none | 1,620 / stopped |
| 7/3 | met, `interfaces` fails on its CS_N pin path | 116.21 | 108.44 | 93.72 | 1.159 ns | 2,062 / 1,879 |

The device holds 67,625 TRELLIS_COMB (80 %, 62,151 at release 1.2), 54,054 TRELLIS_FF,
176 DP16KD and 100 MULT18X18D.

Speed 7 seed 2 routed to 384 arcs left, and its router1 batches then took 150 to 1,139 s
per 1,000 arcs until the limit stopped it, the stall of known issue 6 at a higher LUT
fill. Speed 7 seed 1 went through the same slowdown (306 s per 1,000 arcs at 349 left)
and converged.

Speed 7 seed 3 passed timing, DSP clocks, crossings and DSP bits with the flow of
`4322be4`. Read with the interface check that bounds the CS_N routes (`668c1f0`), its
CS_N pin path into SCK is 5.172 ns against the 5.0 ns limit, into the chip-select
clear of a serializer flip-flop (`runs/host-check-668c1f0.md`). No hold violation was
reported on any finished run.

![speed 7 seed 1](pnr-4322be4-speed7-seed1.png)
