# Out-of-context timing of the units, commit 3c5f876

Each unit was synthesized alone (`synth_ecp5 -nowidelut`) and placed and routed out of
context on the LFE5U-85F in CABGA756, static placer, seed 1, on speed grades 8 and 7,
from a clean checkout of commit `3c5f876`:

```
make ooc UNIT=<unit> SPEED=<grade>
sh tb/unit/port_front/timing.sh
```

The bar is a third above each clock (136.5 MHz for the core, 102.4 MHz for the lane,
273 MHz for a capture clock, 66.7 MHz for SCK), which the full device takes back.
`make ooc` constrains the clocks at their own rates, so the table compares the
achieved figure with the bar by hand. The port front end needs its DELAYF and IDDRX1F
on real pins, so its own script replaces them with fabric stand-ins for this run.

| Unit | Clock | Speed 8 (MHz) | Speed 7 (MHz) | Bar (MHz) | Result |
|---|---|---|---|---|---|
| port_front | core | 187.3 | 171.0 | 136.5 | met |
| port_front | capture | 457.5 | 389.4 | 273.0 | met |
| fft_pair | core | 190.8 | 163.1 | 136.5 | met |
| lane_top | lane | 88.8 (see below) | 98.5 | 102.4 | missed on both grades |
| lane_top | core | 151.6 | 184.1 | 136.5 | met |
| scheduler | core | 245.6 | 198.2 | 136.5 | met |
| framer | core | 169.9 | 149.7 | 136.5 | met |
| host | core | 175.4 | 149.2 | 136.5 | met |
| host | sck | 178.0 | 156.4 | 66.7 | met |

| Unit | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|
| port_front (synthesis: 1,008 LUT4, 151 CCU2C) | | 963 | 4 | 0 |
| fft_pair | 5,080 | 4,042 | 13 | 20 |
| lane_top (four lanes) | 42,591 | 51,435 | 102 | 56 |
| scheduler | 261 | 317 | 0 | 0 |
| framer | 1,221 | 498 | 0 | 0 |
| host | 2,471 | 1,134 | 8 | 0 |

The lane unit meets its own rate of 76.8 MHz alone but not the bar of a third above
it. Its slowest paths run through the reference list of the 16 nearest measured
indices: the pop and fill controls fan out to 33 slots and their distance masks, and
most of the delay is routing across the 43,000 LUT positions of the four lanes.
Before the reference was widened, the same unit reached 110.2 MHz on speed 7 with
28,404 TRELLIS_COMB (lane unit notes). The speed 8 figure is below the speed 7 one on
this seed, which is a placement effect of the static placer, not of the grade.

## Lane unit after its timing changes, commit 9455370

The lane figure of 88.8 MHz on speed 8 in the table above is the place tool's estimate
before routing, not the routed figure. The same lane files, rerun at commit `8015865`
(`make ooc UNIT=lane_top SPEED=8 SEED=1`), routed at 114.30 MHz against that estimate
of 88.76 MHz, and speed 7 seed 1 routed at 98.54 MHz as before.

Commits `6ca77f3` to `9455370` split the LOG's leading-one search over two cycles, clip
the output word after its shift, register the first normalization shift, register every
control of the reference list a cycle ahead with a distance flag per slot, and register
the second pass's kept flags alone. The unit's output words are unchanged (lane unit
testbench and top-level CI case). Routed out of context at `9455370`:

| Clock | Bar (MHz) | Speed 8 seed 1 | Speed 8 seed 2 | Speed 7 seed 1 | Speed 7 seed 2 |
|---|---|---|---|---|---|
| lane | 102.4 | 130.24 | 133.48 | 107.46 | 115.39 |
| core | 136.5 | 234.36 | 222.47 | 191.72 | 186.81 |

No run reported a hold violation. The unit now takes 44,929 TRELLIS_COMB and 51,866
TRELLIS_FF (42,591 and 51,435 before), with the same 102 DP16KD and 56 MULT18X18D. The
slowest lane path on speed 7 seed 1 runs from the measured flag of stage 24 through
the queue occupancy comparison to an upper slot's write enable (9.31 ns, 7.16 ns of it
routing). Seeds 3 and 4 were not run.

These lane changes were withdrawn at commit `4b7df9a`, because at `3e1636e`, which
carried them, no speed 8 seed of the full device met every clock (`pnr-3e1636e.md`).

## Lane unit after its rebuild, commits 186e61e to 741fdd7

The lanes were rebuilt for size (lane unit notes, Resources by group): the first pass
of the trimmed mean became running sums over the measured sequence, the second pass
works on the live candidates, and the withdrawn speed 7 changes of `9455370` returned.
Each commit below was placed and routed out of context from a clean clone with
`make ooc UNIT=lane_top SPEED=<grade> SEED=1`, both grades side by side, on a machine
busy with full-device runs.

| Commit | Lane, speed 8 | Lane, speed 7 | Core, speed 8 | Core, speed 7 | Limiting lane path |
|---|---|---|---|---|---|
| `186e61e` | 105.78 | 89.80 | 244.98 | 207.04 | sequence RAM output (4.26 ns and 5.05 ns clock to output) through the running sum |
| `8551497` | 127.42 | 109.46 | 247.16 | 201.01 | combinational MULT18X18D of *Y*·conj(*G*) |
| `741fdd7` | 131.79 | 117.32 | 238.61 | 201.21 | measured flag of stage 24 to an upper slot's write enable (8.52 ns, 6.18 ns routing, speed 7) |

The bars are 102.4 MHz for the lane clock and 136.5 MHz for the core clock. At
`186e61e` the running sum took the block RAM's output straight into its adder:

```
clk-to-q  5.05  5.05 Source g_lane[3].u_lane.sequence_hi.0.0.DOB6
...
setup     0.00 11.14 ... range_sum ... TRELLIS_FF_Q.D
```

Commit `9760863` registers the three sequence outputs in the fabric before the sums,
one stage more in the pipeline, and the lane clock rose to 127.4 and 109.5 MHz at
`8551497`, which also carries the track count. Commit `741fdd7` changes only the track
count's write (the larger of the own count less one and the lead counts). At
`741fdd7` both clocks meet their bars on both grades with no hold violation
(worst setup slack 5.43 ns on speed 8 and 4.50 ns on speed 7). The unit holds 40,669
TRELLIS_COMB, 37,760 TRELLIS_FF, 122 DP16KD and 56 MULT18X18D.

Only seed 1 was run at each commit. The speed 8 seed 1 figure at `8551497` was first
printed by the placer as 92.12 MHz before routing, and the routed figure is the one
given.

## Units with the ingress report, commit 111d2a8

Each unit was synthesized and placed and routed alone on speed 7 with `make ooc
UNIT=<unit> SPEED=7` (static placer, seed 1) at `111d2a8`, whose RTL is that of the
release 1.1 run, except the host, which was run at `f60555f`, whose host files are the
same. Speed 8 was not run for them.

| Unit | Clock | Speed 7 (MHz) | Bar (MHz) | Result |
|---|---|---|---|---|
| lane_top | lane | 117.80 | 102.4 | met |
| lane_top | core | 143.70 | 136.5 | met |
| fft_pair | core | 166.67 | 136.5 | met |
| scheduler | core | 204.25 | 136.5 | met |
| framer | core | 149.66 | 136.5 | met |
| host | core | 165.43 | 136.5 | met |
| host | sck | 159.74 | 66.7 | met |

The lane unit's core clock is limited by the report RAM's read into the register
beside it (5.05 ns clock to output on speed 7), which leaves it 5 % above its bar,
and its lane clock by the equalizer. Against `741fdd7` the lane clock gained the
products registered in their multiplier cells (120.35 MHz at `e931e56`, before the
report). `make ooc UNIT=port_front` stops in packing because a DELAYF must connect
to a top-level pin, so the port front end was not run alone; its RTL changed only by
the register after the symbol buffer.
