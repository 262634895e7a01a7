# Release 1.1, commit 111d2a8

Release 1.1 is commit `111d2a8`. Against release 1.0 it adds the ingress report, the
renewed-track and DC rules of the lane, a register beside each block RAM whose output
crossed the die (symbol buffer, map and report RAMs on the host's read path, lane
output FIFO), the lanes' products in the product register of their multiplier cells,
and placement regions for the port front ends, the framer and the host. Later commits
changed documents, run records, the crossing check and the order of `make stats`.

## How it was run

A clean clone of `111d2a8` with an empty `build/` ran the prerequisites of
`make release` as in release 1.0, two make invocations side by side after the
synthesis:

```
make synth
make -k pnr-grid SEEDS="1 2 3 4" SPEEDS="8 7"
make -k ci model-tests-all stats tb-long tb-full tb-x coverage gate
```

The synthesis took about 3 minutes, the grid 31 minutes and the checks 32 minutes.
No run was stopped by hand. `make stats` exited with 1 on its two missed targets,
which made the checks' make exit with an error. Because the report statistics were
then the second command of that recipe, they did not run, and they were run by hand in
the same clone afterwards (`python3 -m kinvara.report_stats --seeds 1 2 3 4 5 --jobs
8`). The recipe now runs them first.

## Results

| Target | Result |
|---|---|
| `ci` | every check passed: lint, documents, model tests (77 passed), unit testbenches, cell models, `tb_ci` and `tb_report_dense` with their planted mismatch, synthesis, the pin check, packing, the flow checks on their bad inputs, 5 of 5 planted faults caught |
| `model-tests-all` | 82 passed |
| `stats` | seven scenarios, seeds 1 to 5: flag latency 26 of 13,063 onsets late (missed), release 3 of 7,401 ends late (missed), false flags 0.421 % (met, 0.675 % on the map with runs of unused tones), MER loss 0.015 dB (met) |
| report statistics (by hand, see above) | at REPORT_MIN 6, 0.095 false ranges per port and report, 150 of 255 carriers in the first report after their onset and 239 of 255 in the second; every figure for REPORT_MIN 1 to 16 equal to the run at `10839be` |
| `tb-long` | all 14 review cases, the late lane-start variant, the five long report cases and the DC offset case bit-exact with the model, every report read through the host port by the read procedure, strobe-to-header 8,713 core cycles |
| `tb-full` | 100 symbols, 1,900 words per symbol on every port, 5.4044 Gb/s payload and 5.4101 Gb/s with headers of 6.5536 Gb/s, FIFO high water 884, 785, 798 and 844 of 2,048, strobe-to-header 8,713 cycles on all 400 frames, its six reports read and equal to the model's |
| `tb-x` | 512 core cycles after reset, no unknown control output |
| `coverage` | 2,046 of 2,097 lines of `rtl/` (97.6 %, bar 90 %), `lane_report.sv` 55 of 55, lowest `scheduler.sv` 90.2 % and `lane_fifo.sv` 91.9 % |
| `gate` | three symbols on the synthesized netlist, 0 of 6,912 words per group differ from the RTL run, planted sync-word error caught |
| `pnr-grid` | every clock met, hold included, on all four seeds of both grades |
| bitstreams | ecppack packed all eight runs |

| Clock | Target (MHz) | 8/1 | 8/2 | 8/3 | 8/4 | 7/1 | 7/2 | 7/3 | 7/4 |
|---|---|---|---|---|---|---|---|---|---|
| core | 102.4 | 145.16 | 136.43 | 138.12 | 140.96 | 122.91 | 117.98 | 118.95 | 125.83 |
| lane | 76.8 | 116.13 | 124.60 | 124.94 | 121.65 | 109.21 | 103.73 | 112.94 | 107.81 |
| capture, lowest of four | 204.8 | 407.5 | 405.7 | 366.7 | 399.8 | 355.5 | 360.8 | 343.2 | 376.2 |
| sck | 50.0 | 176.2 | 164.1 | 168.7 | 166.0 | 144.0 | 156.0 | 146.8 | 144.2 |
| worst setup slack (ns) | | 2.428 | 2.417 | 2.155 | 2.381 | 1.628 | 1.288 | 1.357 | 1.817 |
| SA placement / routing (s) | | 394 / 518 | 404 / 687 | 592 / 482 | 510 / 599 | 479 / 531 | 788 / 767 | 645 / 393 | 427 / 421 |

No run reported a hold violation, and the crossing and interface checks passed on
every run (`runs/interfaces-111d2a8.md`). After the release the crossing check was
made to hold each pair of clocks to the shorter of its two periods, and the eight
stored reports pass it as well. The device holds 61,953 TRELLIS_COMB (74 %), 52,531
TRELLIS_FF (62 %), 176 DP16KD (84 %) and 96 MULT18X18D (61 %), as nextpnr's packing
report gives them.

![placement, speed 8 seed 1](pnr-111d2a8-speed8-seed1.png)

![placement, speed 7 seed 1](pnr-111d2a8-speed7-seed1.png)

## Targets

| Target | State at `111d2a8` |
|---|---|
| bit-exact output, every active subcarrier once per symbol in index order | met on every top-level case and the full-length run |
| fixed strobe-to-first-word latency, equal on all ports, at most two symbols | met, 8,713 core cycles to the header in every case |
| port loss and resynchronization within ten symbols | met (tb_dr6, tb_dr8, tb_framing_loss, tb_report_outage) |
| 5.40 Gb/s of payload on the 6.55 Gb/s link | met, 5.4044 Gb/s |
| flag within four symbols of onset | missed, 26 of 13,063 late |
| release within 16 symbols | missed, 3 of 7,401 late |
| false flags below 1 % | met on every scenario, 0.421 % overall and 0.675 % on the map with runs of unused tones |
| MER within 0.5 dB | met, 0.015 dB |
| ingress report every 16 symbols, bit-exact | met on the six report cases and the full-length run |
| report growth of the detector, tracker and host under a tenth | met at `7e3de7b`, whose report RTL is that of the release (lane notes) |
| speed 8 on the committed seed and one other, hold included | met on all four seeds |
| speed 7 on the committed seed and one other, hold included | met on all four seeds |
| all four seeds of each grade placed, routed and reported | met, no run stopped |
| line coverage 90 % | met, 97.6 % |
| gate-level smoke, four-state run, packing | met |

Not run in the release: the ingress statistics on seeds 6 to 10 (run at `c17b582`,
whose lane rule is that of the release, and whose figures on seeds 1 to 5 the release
run repeated exactly), the ingress statistics for other profiles and
SNRs below 30 dB, hold on the paths that nextpnr times against the other clock of a
multiplier block, and any bench measurement.
