# Release 1.3

Release 1.3 is commit `e2c8337`. Its grid and checks ran from a clean clone of that
commit with an empty `build/`. The design holds the lane rules merged at `3bbabf1`,
the ceiling on *T* lowered by the members' fall (`fbf45a6`), the second pass of the
trimmed mean on carry chains (`e2c8337`, `runs/lane-area-e2c8337.md`) and the host
target of `0ebeba9`. Nine of the twelve place and route runs routed, each meeting every clock
with no hold violation and passing every flow check. Three did not converge in
router1 and were stopped, so the grid misses its target on them (README known issue
23).

## How it was run

```
make synth
make -k pnr-grid PNR_TIMEOUT=7800                                # beside the checks
nice -n 10 make -k ci tb-long tb-full tb-x coverage gate
nice -n 10 make model-tests-all
```

The machine carried other work beside the grid: four place and route runs of the
commits after the release, three out-of-context lane runs and CI runs of other
branches, at a load average of 13 to 29 on 15 cores. The first attempt, a grid of
`671705e` at 89 % of the LUT positions, was stopped after 51 minutes in placement to
give its cores to this design, and decided nothing. Four runs routed within the
7,800 s limit (8/3, 7/3, 7/4, 7/8). Eight were still routing two minutes before it, so
their `timeout` wrappers were ended by PID and nextpnr ran on with the limit lifted.
For those runs `nextpnr.status` was written from the end of the log ("Program
finished normally" gives 0), and the flow's checks were then run by `make pnr-S-N`,
which found the routed design up to date. Of them 7/2, 7/7, 8/2, 8/4 and 7/6 finished, after 8,220 to 12,140 s. The other three
were stopped by PID at 04:19, 13,000 s after the grid started, to leave time for the
records.

## Results

| Target | Result |
|---|---|
| `ci` | every check passed: lint, documents, model tests, unit testbenches with the carry-chain cases, cell models, `tb_ci` and `tb_report_dense` with their planted mismatches, synthesis, pins, packing, flow checks on their bad inputs and 5 of 5 planted faults |
| `model-tests-all` | 180 passed, 1 expected failure |
| `tb-long` | all review and report cases, the late lane-start variant, `dc_offset`, `tb_wide_burst` and `tb_channel_burst` bit-exact with the model |
| `tb-full` | 100 symbols at 1,900 words per symbol on every port, bit-exact, 5.4044 Gb/s payload and 5.4101 Gb/s with headers of 6.5536 Gb/s, FIFO high water 884, 785, 798 and 844, strobe-to-header 8,713 cycles on all 400 frames, report done 2,891 cycles after each of six lane starts, host reads sampled on the SCK rise with 10.000 ns setup and 3.000 ns hold margin |
| `tb-x` | 512 core cycles after reset, no unknown control output |
| `coverage` | 2,191 of 2,248 lines of `rtl/` (97.5 %, bar 90 %) |
| `gate` | three symbols on the synthesized netlist, 0 of 6,912 words per group differ from the RTL run, planted sync-word error caught |
| statistics | not rerun, because `model/` is that of `fbf45a6`, whose run over every scenario on seeds 1 to 5 is in `runs/model-statistics.md` (0.400 % false flags, 0.006 dB MER loss, 4,176 of 107,067 onsets and 233 of 19,884 ends late). Seeds 6 to 10 were not run on these lanes |
| device | 70,775 TRELLIS_COMB (84 %), 58,372 TRELLIS_FF (69 %), 184 DP16KD, 112 MULT18X18D |
| `pnr-grid` | 9 of 12 runs routed, each meeting every clock with no hold violation and passing the timing, DSP clock, crossing, interface and DSP bits checks with a bitstream that packs back to itself; 8/1, 7/1 and 7/5 did not route |

## Routed runs

Clock figures in MHz from nextpnr (targets: core 102.4, lane 76.8, capture 204.8,
SCK 50), host figures in ns from `flow/interface_timing.py` (limits: CS_N pin path 5.0,
CS_N set 1.5, rise into fall 7.4), times in seconds from the start of nextpnr.

| Run | Core | Lane | Capture, worst | SCK | Worst slack (ns) | CS_N pin | CS_N set | Rise, fall | Placement | Routing | Total |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 8/2 | 132.75 | 116.10 | 411.52 | 122.73 | 2.231 | 4.094 | 0.965 | 4.074 | 1,959 | 6,379 | 9,792 (limit lifted) |
| 8/3 | 133.01 | 117.62 | 369.82 | 118.26 | 2.178 | 4.161 | 0.912 | 4.228 | 1,724 | 4,140 | 7,353 |
| 8/4 | 135.96 | 122.00 | 335.35 | 107.71 | 1.900 | 4.526 | 0.769 | 4.642 | 1,655 | 7,904 | 11,002 (limit lifted) |
| 7/2 | 118.39 | 100.70 | 332.01 | 94.71 | 1.317 | 4.862 | 0.807 | 5.279 | 2,297 | 4,469 | 8,220 (limit lifted) |
| 7/3 | 111.81 | 102.06 | 345.07 | 89.56 | 0.820 | 4.225 | 0.843 | 5.583 | 1,777 | 2,804 | 6,007 |
| 7/4 | 125.88 | 98.83 | 354.48 | 94.66 | 1.820 | 4.683 | 1.324 | 5.282 | 1,958 | 3,980 | 7,388 |
| 7/6 | 116.74 | 101.97 | 378.36 | 99.32 | 1.198 | 4.635 | 0.845 | 5.034 | 2,200 | 8,481 | 12,140 (limit lifted) |
| 7/7 | 120.38 | 101.00 | 318.07 | 92.94 | 1.457 | 4.642 | 0.775 | 5.380 | 2,172 | 5,084 | 8,716 (limit lifted) |
| 7/8 | 113.75 | 106.11 | 316.66 | 92.27 | 0.973 | 4.942 | 1.069 | 5.419 | 1,825 | 3,750 | 7,024 |

Placement and routing times are nextpnr's own (SA placement and router1), the total
runs from the start of the grid to the routed file. Every routed run meets the CS_N pin
path limit, 7/8 by 0.058 ns, with the CS_N net of the release's target (51 loads).
The placement picture of 7/3 is `runs/pnr-e2c8337-speed7-seed3.png`.

## Runs that did not route

| Run | Routing before the stop (s) | Arcs left | Last batch (s per 1,000 arcs) |
|---|---|---|---|
| 8/1 | 8,765 | 194 | 1,471 |
| 7/1 | 8,209 | 82,254 | 64 |
| 7/5 | 8,295 | 46,297 | 1,297 |

8/1 came down to a few hundred arcs within the limit and then freed about 100 arcs
an hour. 7/1 and 7/5 stayed at 82,000 and 46,000 arcs for the last hour and more. 7/6
sat at about 112,000 arcs for 40 minutes and then routed, and 8/2, 8/4 and 7/7 each
spent 20 to 60 minutes on their last few hundred arcs.

`flow/congestion.py` on placements of 7/1 and 7/6, made again with the same flags and
`--no-route` while the runs were stuck, gives no hotter demand than on runs that routed
at once. Its hottest 6 by 6 window holds 151.3 wires per tile on 7/1, where lanes 0
and 1 meet at X 64 to 69, Y 20 to 25, and 146.1 on 7/6 in the twiddle stages of FFT
pair 0, against 155.7 at the same lane boundary on 7/2 and 138.0 on 7/3. The stall is
therefore not a hot spot that the placement estimate shows. Router1 spends hundreds of
seconds per thousand arcs once a run is down to a few hundred or a few ten thousand
arcs, the behaviour of known issue 6, and at 84 % of the LUT positions it did so for
more than an hour on seven of the twelve seeds.

## Not run

The statistics were not rerun (see above) and seeds 6 to 10 not at all. `stats` is
outside this record's make for that reason. No run measured the CS_N net of `fedf7c1`
or the list controls of `107f09d`, which came after the release, apart from the four
runs of `4595edc` in `runs/pnr-4595edc.md`.

## Earlier run at d69b878, not declared

Release 1.3 was run and is not declared, because no run of the place and route grid
finished. The design of the run holds the lane rules merged at `3bbabf1` (split from
eight tones, ceiling on *T*, shared rise on the islands maps, the lane output FIFO in
the DP16KD output register) and the host target of `0ebeba9`. Every check outside the
grid that finished passed, and the false-flag target of the requirements is met on
every scenario for the first time.

### How it was run

Two clean clones with an empty `build/`, on a machine that carried the out-of-context
and statistics runs of other work beside them:

```
make synth
make -k ci model-tests-all stats tb-long tb-full tb-x coverage gate    # clone of 96707e3
make stats STATS_SEEDS="6 7 8 9 10"                                     # then, same clone
make -k pnr-grid PNR_TIMEOUT=6600                                       # clone of d69b878
```

The first grid, at `3bbabf1`, stopped in its first minute, because the twelve makes
wrote the DP16KD black box through one temporary file (`96707e3` gives each its own).
The second, at `96707e3`, stopped in the pre-place script of every run: lane 0's DSP
region had 16 multiplier sites for the 17 multipliers that the pair residual gives a
lane (`d69b878` adds the block at X0 22 of row 10). The checks were left running at
`96707e3`, whose rtl/, model/, tb/ and tests/ equal those of `d69b878`, and the third
grid ran from a clone of `d69b878` with the synthesis of `96707e3`, whose stamp matched.

### Results

| Target | Result |
|---|---|
| `ci` | every check passed at `96707e3`: lint, documents, model tests (173 passed, 1 expected failure), unit testbenches with the FIFO and host reset cases, cell models, `tb_ci` and `tb_report_dense` with their planted mismatches, synthesis, pins, packing, flow checks on their bad inputs (`interface_host_budget_bad` included) and 5 of 5 planted faults |
| `model-tests-all` | 178 passed, 1 expected failure |
| `stats`, seeds 1 to 5 | false flags below 1 % on every one of 35 scenarios (highest `stats_notch` 0.795 %, `stats_channel_step` 0.256 %, `stats_islands12` 0.523 %), 0.400 % over all; MER loss 0.006 dB over all, met everywhere; flag latency 4,176 of 107,067 onsets late and release 233 of 19,884 ends late over all, missed (known issues 1, 2, 17, 21, LR-15); the LLR statistics fail on `stats_burst_train`, `stats_fall_weak`, the islands maps after release, `stats_pair_cw`, `stats_pair_cw_random` and index 1,024 of `stats_dc_offset` (known issues 5, 14, 18, 21, 22) |
| `tb-long` | all review and report cases, the late lane-start variant, `dc_offset`, `tb_wide_burst` and `tb_channel_burst` bit-exact with the model |
| `tb-full` | 100 symbols at 1,900 words per symbol on every port, bit-exact, 5.4044 Gb/s payload and 5.4101 Gb/s with headers of 6.5536 Gb/s, FIFO high water 884, 785, 798 and 844, strobe-to-header 8,713 cycles on all 400 frames, report done 2,891 cycles after each of six lane starts |
| `tb-x` | 512 core cycles after reset, no unknown control output |
| `coverage` | 2,171 of 2,222 lines of `rtl/` (97.7 %, bar 90 %), lowest `scheduler.sv` 90.2 % and `lane_fifo.sv` 91.4 % |
| `gate` | three symbols on the synthesized netlist, 0 of 6,912 words per group differ from the RTL run, planted sync-word error caught |
| `stats`, seeds 6 to 10 | not finished before the stop |
| `pnr-grid` | no run finished: all twelve stopped by `PNR_TIMEOUT` (6,600 s) in router1 |

| Run | SA placement (s) | Routing before the stop (s) | Arcs left | Last batch (s per 1,000 arcs) |
|---|---|---|---|---|
| 8/1 | 1,763 | 1,992 | 71,665 | 111.7 |
| 8/2 | 1,678 | 2,217 | 35,182 | 5.9 |
| 8/3 | 1,940 | 1,961 | 48,816 | 11.5 |
| 8/4 | 1,236 | 2,591 | 187 | 399.2 |
| 7/1 | 1,847 | 2,011 | 62,038 | 21.6 |
| 7/2 | 2,216 | 1,764 | 46,373 | 18.6 |
| 7/3 | 1,856 | 2,055 | 98,328 | 8.4 |
| 7/4 | 1,334 | 2,472 | 82,981 | 58.5 |
| 7/5 | 1,749 | 2,141 | 120,180 | 8.4 |
| 7/6 | 1,657 | 2,268 | 20,317 | 16.3 |
| 7/7 | 653 | 3,140 | 1,103 | 86.6 |
| 7/8 | 1,500 | 2,369 | 755 | 320.8 |

### Cause

The device holds 75,133 TRELLIS_COMB (89 %), 57,012 TRELLIS_FF (68 %), 184 DP16KD and
108 MULT18X18D, against 67,625 (80 %) at `4322be4`, where three of four runs routed in
29 to 52 minutes and one stalled (`runs/pnr-4322be4.md`), and 62,151 (74 %) at release
1.2. The four runs that came within 1,200 arcs of the end took 87 to 399 s per 1,000
arcs, the stall of known issue 6, and the others were still routing some 20,000 to
120,000 arcs when stopped, at one half to one third of their speed on an idle machine,
because the machine carried the release checks and other work. The placer's estimates
before routing were 97.8 to 110.6 MHz on the core clock at speed 8 and 77.2 to 103.4 MHz
at speed 7 (target 102.4 MHz), against 92.4 to 94.5 MHz at speed 7 of `4322be4`, which
routed to 116.2 to 121.7 MHz.

The growth that fills the device is the lanes' (known issue 7): 13,061 LUT positions
over release 1.2, of which about 3,000 are the split's comparison of every candidate and
the rest the trim by kind, the lifted floor and the pair residual. A release needs
either a smaller lane (the comparison of the split against one level instead of every
candidate, the pipeline delays of the bin and control fields in block RAM) or routing
on an idle machine with a longer limit, and the runs' congestion read with
`flow/congestion.py`, which was not run on these runs.

### Not run

No routed figure exists for this design, so the timing, DSP clock, crossing, interface
and DSP bits checks did not run on it, no bitstream was written and there is no
placement picture. The statistics on seeds 6 to 10 were still running when the work stopped. The make of
the checks exited with 2 only because `make stats` exits with 1 on its missed targets. The ceiling lowered by the members' fall
(`fbf45a6`, merged at `8fd9535`) came after this run and was not in it.
