# Place and route of 3ba3ce9

Three full-device runs of `3ba3ce9`, the first commit with the three lane rules in the
lane, were started from a clone after `make ci` passed there, with `make pnr-S-N
PNR_TIMEOUT=9000` side by side beside the lane's out-of-context runs. `c48ce07` and
`a17c11f` change only two lane paths for the out-of-context timing and were not placed
on the full device.

| Run | Core (MHz) | Lane (MHz) | Worst setup slack | Hold | Checks | CS_N pin path | Placement | Routing |
|---|---|---|---|---|---|---|---|---|
| 8/2 | 117.29 | 118.93 | 1.238 ns | none | timing, DSP clocks, crossings, interfaces, bitstream, DSP bits pass | 2.960 ns (limit 5.0), set 0.913 ns (limit 1.5) | 1,451 s | 4,927 s |
| 7/3 | 113.44 | 102.04 | 0.949 ns | none | timing, DSP clocks, crossings, interfaces, bitstream, DSP bits pass | 4.472 ns (limit 5.0), set 0.807 ns (limit 1.5) | 1,710 s | 5,353 s |

Speed 7 seed 2 was still in router1's end phase near its 9,000 s limit, with 310 arcs
left after 6,274 s of routing and 1,623 s of placement (known issue 23), and is
stopped by the limit or by the end of the session. Its placement estimate was core
84.48 MHz and lane 76.29 MHz.

The device at 8/2 holds 71,673 TRELLIS_COMB (85 %), 60,225 TRELLIS_FF (72 %), 184 DP16KD
and 112 MULT18X18D, against 70,775, 58,372, 184 and 112 at release 1.3. The placement
pictures of 8/2 and 7/3 are `runs/pnr-3ba3ce9-speed8-seed2.png` and
`runs/pnr-3ba3ce9-speed7-seed3.png`. Seeds 1, 3 and 4 of speed 8 and
the other seeds of speed 7 were not run.
