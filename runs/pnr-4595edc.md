# Four place and route runs of 4595edc

`4595edc` adds to release 1.3 (`e2c8337`) the list controls on registered flags
(`107f09d`) and the QSPI target whose CS_N clears only the registers that must act
while SCK is stopped (`fedf7c1`). Speed 8 seed 1 and speed 7 seeds 1 to 3 ran from a
clean clone with `make synth` and `make -k pnr-S-N PNR_TIMEOUT=7200`, beside the
release grid. The device packs into 70,724 TRELLIS_COMB (84 %) and 58,408 TRELLIS_FF.

| Run | Core (MHz) | Lane (MHz) | SCK (MHz) | Worst slack (ns) | CS_N pin (ns) | CS_N set (ns) | Rise, fall (ns) | SA placement (s) | Routing (s) |
|---|---|---|---|---|---|---|---|---|---|
| 7/2 | 122.85 | 96.12 | 97.64 | 1.624 | 3.926 | 0.992 | 5.121 | 1,534 | 2,662 |
| 7/3 | 116.55 | 102.74 | 100.87 | 1.184 | 3.646 | 1.020 | 4.957 | 1,774 | 2,831 |
| 8/1 | stopped with 323 arcs left after 4,028 s of routing, 1,142 s per 1,000 arcs | | | | | | | | |
| 7/1 | stopped with 415 arcs left after 4,174 s of routing | | | | | | | | |

The two routed runs meet every clock with no hold violation and pass the timing, DSP
clock, crossing, interface and DSP bits checks, and their bitstreams pack back to
themselves. Their CS_N pin paths, 3.926 and 3.646 ns, lie below those of the same
seeds at `e2c8337` (4.862 and 4.225 ns with 51 loads), but each run has its own
placement, so two runs do not measure the change. 8/1 and 7/1 were stopped by PID at
the end of the work, before their time limit, in the end phase of router1 that known
issue 23 describes. The speed 7 seed 3 placement is in
`runs/pnr-4595edc-speed7-seed3.png`.
