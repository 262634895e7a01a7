# Release 1.3 run, d69b878: not declared

Release 1.3 was run and is not declared, because no run of the place and route grid
finished. The design of the run holds the lane rules merged at `3bbabf1` (split from
eight tones, ceiling on *T*, shared rise on the islands maps, the lane output FIFO in
the DP16KD output register) and the host target of `0ebeba9`. Every check outside the
grid that finished passed, and the false-flag target of the requirements is met on
every scenario for the first time.

## How it was run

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

## Results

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

## Cause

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

## Not run

No routed figure exists for this design, so the timing, DSP clock, crossing, interface
and DSP bits checks did not run on it, no bitstream was written and there is no
placement picture. The statistics on seeds 6 to 10 were still running when the work stopped. The make of
the checks exited with 2 only because `make stats` exits with 1 on its missed targets. The ceiling lowered by the members' fall
(`fbf45a6`, merged at `8fd9535`) came after this run and was not in it.
