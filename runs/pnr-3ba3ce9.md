# Place and route of 3ba3ce9

Three full-device runs of `3ba3ce9`, the first commit with the three lane rules in the
lane, were started from a clone after `make ci` passed there, with `make pnr-S-N
PNR_TIMEOUT=9000` side by side beside the lane's out-of-context runs. `c48ce07` and
`a17c11f` change only two lane paths for the out-of-context timing and were not placed
on the full device.

| Run | Core (MHz) | Lane (MHz) | Worst setup slack | Hold | Checks | CS_N pin path | Placement | Routing |
|---|---|---|---|---|---|---|---|---|
| 8/2 | 117.29 | 118.93 | 1.238 ns | none | timing, DSP clocks, crossings, interfaces, bitstream, DSP bits pass | 2.960 ns (limit 5.0), set 0.913 ns (limit 1.5) | 1,451 s | 4,927 s |

Speed 7 seeds 2 and 3 were still in router1's end phase when this record was written,
7/2 with 140 arcs left after 4,875 s of routing (the last 1,000 iterations took
1,155 s) and 7/3 with 612 left after 4,793 s, after 1,623 s and 1,710 s of placement
(known issue 23). Their placement estimates were core 84.48 and 89.08 MHz and lane
76.29 and 72.42 MHz.

The device at 8/2 holds 71,673 TRELLIS_COMB (85 %), 60,225 TRELLIS_FF (72 %), 184 DP16KD
and 112 MULT18X18D, against 70,775, 58,372, 184 and 112 at release 1.3. The placement
picture of 8/2 is `runs/pnr-3ba3ce9-speed8-seed2.png`. Seeds 1, 3 and 4 of speed 8 and
the other seeds of speed 7 were not run.
