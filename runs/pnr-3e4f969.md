# Place and route of 3e4f969: the layout of the relock, reset and clock-gap mends

`3e4f969` is the RTL of every mend made at the top level through the pins, the QSPI
target's region and the reset copies. Its grid ran from a clean clone with
`make -k pnr-grid` at the committed limit of 12,600 s, and every figure below is from
the flow's own reports of that run; no run was stopped by hand. Synthesis gave
37,788 LUT4, 12,824 CCU2C, 60,726 TRELLIS_FF, 184 DP16KD and 112 MULT18X18D, and
nextpnr packed 72,430 TRELLIS_COMB (86 %) and 60,714 TRELLIS_FF (72 %).

Clock figures in MHz from nextpnr (targets: core 102.4, lane 76.8, SCK 50), CS_N figures
in ns from `flow/interface_timing.py` (limits: pin path 5.0, set 1.5), times in seconds.

| Run | Core | Lane | SCK | Worst slack (ns) | CS_N pin | CS_N set | Checks | Placement (SA) | Routing |
|---|---|---|---|---|---|---|---|---|---|
| 8/2 | 116.84 | 116.06 | 146.80 | 1.205 | 2.188 | 0.965 | every check passes | 607 | 1,106 |
| 8/3 | 110.98 | 126.74 | 131.48 | 0.753 | 1.703 | 1.060 | every check passes | 652 | 5,074 |
| 7/1 | 103.46 | 100.56 | 108.48 | 0.098 | 1.895 | 0.841 | every check passes | 817 | 1,018 |
| 7/2 | 99.65 | 103.36 | 109.91 | −0.271 | 1.857 | 0.980 | core clock missed, other checks pass | 830 | 1,680 |
| 7/3 | 102.91 | 100.17 | 110.28 | 0.047 | 1.620 | 0.775 | every check passes | 839 | 1,175 |
| 7/4 | 91.54 | 98.90 | 102.33 | −1.160 | 1.898 | 1.020 | core clock missed, other checks pass | 1,016 | 1,003 |
| 7/5 | 92.40 | 96.41 | 103.97 | −1.059 | 1.597 | 1.020 | core clock missed, other checks pass | 817 | 1,007 |
| 7/8 | 94.77 | 98.04 | 104.78 | −0.788 | 1.870 | 0.841 | core clock missed, other checks pass | 1,185 | 910 |

No routed run reported a hold violation. Every routed run passed the crossing,
interface, DSP clock and DSP register checks, and its bitstream packed back to itself
from its unpacked text.

Four runs reached the limit and the flow wrote status 124 for them. Speed 8 seeds 1
and 4 were in router1's end phase with 116 and 112 arcs left after 10,333 and 10,884 s
of routing, at 1,449 and 602 s per thousand iterations in their last reported lines.
Speed 7 seeds 6 and 7 never left the static placer's strict legalisation ("Strict
legalising 77369 cells", the last line of their logs from about ten minutes after
their start). None of the four counts as routed, so the committed seed (1) of speed 8
has no routed run at this commit.

## Speed 7

Seeds 1 and 3 meet every clock at speed 7, with 0.098 and 0.047 ns of slack, and
seeds 2, 4, 5 and 8 miss the core clock by 0.27 to 1.16 ns. The longest core path of
every routed speed 7 run starts at the host's staged operation register and runs
through the port word read mux into its register, with 7.96 to 9.22 ns of routing
against 1.71 ns of logic, because the mux LUTs lie between the host and the ports at
the left edge. A read mux in two stages did not help on the grid of `a5aff29`
(`runs/pnr-a5aff29.md`).

The device reset into the core reset synchronizer copies, the lane to core crossing,
reaches 9.342 ns on 7/2 and 9.310 ns on 7/8 against its bound of one core period
(9.766 ns), where release 1.3 gave 4.6 to 5.8 ns. The copies sit beside their loads,
so the reset travels further to reach them. The bound keeps every copy out of reset
before the edge that can carry the first flop's release to it, so the copies leave
reset on the same edge, and 7/2 keeps 0.424 ns of it.

## The end phase of router1

Speed 8 seeds 1, 3 and 4 spent most of their routing on their last few hundred arcs.
Speed 8 seed 1 was placed and routed again with `--debug-router` (the same placement
and the same arc counts at each thousand iterations). From iteration 501,000, with 878
arcs left, to 506,500 it routed 5,394 arcs, and 1,491 of them (28 %) belong to the
two constant nets, 1,328 to `$PACKER_GND_NET` and 163 to `$PACKER_VCC_NET`. nextpnr
drives each from a single LUT (X124/Y33 on this run) and routes every constant input
that it cannot fold into a cell's own setting: the RST0, SOURCEA and SOURCEB pins of
all 112 multipliers, and 1,860 LUT and carry inputs, 2,299 arcs on the ground net.
The most rerouted sinks were the RST0 pins of the multipliers at rows 34 and 58 on
the left side of the die. The rest of the reroutes spread over lane and FFT nets a few
times each. A ground and supply driven locally per unit would take these arcs off the
long routes; it was not tried.

![placement, speed 7 seed 1](pnr-3e4f969-speed7-seed1.png)

Colours: ports 0 to 3 red, orange, yellow and lime at the left edge, FFT 0 green, FFT 1
cyan, lanes blue, framer purple, host magenta.

## Sign-off runs

Run from clean clones beside the grid, at `nice`:

| Target | Commit | Result |
|---|---|---|
| `tb-x` | `3e4f969` | pass, 23 s |
| `tb-full` | `3e4f969` | 100 symbols bit-exact, six reports equal to the model's, 5.4044 Gb/s payload and 5.4101 Gb/s with headers, FIFO high water 884, 785, 798 and 844, strobe-to-header 8,713 cycles, report done 2,891 cycles after each lane start, 336 s |
| `gate` | `3e4f969` | three symbols on the synthesized netlist, 0 of 6,912 words per group differ, planted sync word error caught, 1,329 s |
| `tb-long` | `3e4f969` | all 23 cases pass, 674 s |
| `model-tests-all` | `3e4f969` | 228 passed, 1 expected failure, 54 s |
| `coverage` | `12b534f` | 2,303 of 2,348 lines of `rtl/` (98.1 %, bar 90 %), 1,532 s |
| `.ci/run` | `43a954f` | every check passed from a clean clone with an empty HOME, 359 s |
| `.ci/run` | `f9111f3` | every check passed from a clean clone with an empty HOME, 339 s |

`12b534f`, `43a954f` and `f9111f3` add the relock cases of a moved strobe and
documents to `3e4f969` and do not change the RTL.
