# Release 1.0, commit 741fdd7

Release 1.0 is commit `741fdd7`. Its RTL, testbenches, cases and flow are those of
the head at the time of writing, whose later commits changed documents and run
records, withdrew the RTL changes tried after it (record of `8db3be5`), and moved the
lane model's track and spread rule into one function that the statistics'
floating-point lane also calls. That move left the model tests, the lane testbench,
`tb_ci` and a statistics run of stats_fast with seed 1 (with and without `--widths`)
unchanged.

## How it was run

A clean clone of `741fdd7` with an empty `build/` ran the prerequisites of
`make release` as two make invocations side by side, so that the place-and-route grid
did not wait behind the checks:

```
make synth
make -k pnr-grid SEEDS="1 2 3 4" SPEEDS="8 7"
make -k ci model-tests-all stats tb-long tb-full tb-x coverage gate
```

A first attempt with `make -k -j 2 pnr-grid release` in the same clone queued the
grid behind the checks and was stopped after ten minutes, and the clone's `build/` was
emptied before the run above. The checks took 2,222 s and the synthesis and grid
4,271 s. Two grid runs that had stopped converging in routing were ended by hand (see
below), which made the grid's make exit with an error, as did `make stats` on its
two missed targets.

## Results

| Target | Result |
|---|---|
| `ci` | every check passed: lint, documents, model tests (63 passed, 2 expected failures of DR-32), unit testbenches, cell models, `tb_ci` with its planted mismatch, synthesis, 48 port bits of the pin check, packing, the flow checks on their bad inputs, 5 of 5 planted faults caught |
| `model-tests-all` | 68 passed, 2 expected failures (DR-32) |
| `stats` | flag latency 2 of 8,504 onsets late (missed), release 1 of 4,159 ends late (missed), false flags 0.573 % (met), MER loss 0.017 dB (met) |
| `tb-long` | all 14 review cases and the late lane-start variant bit-exact with the model, strobe-to-header 8,713 core cycles |
| `tb-full` | 100 symbols, 1,900 words per symbol on every port, 5.4044 Gb/s payload and 5.4101 Gb/s with headers of 6.5536 Gb/s, FIFO high water 884, 785, 798 and 844 of 2,048, strobe-to-header 8,713 cycles on all 400 frames |
| `tb-x` | 512 core cycles after reset, no unknown control output |
| `coverage` | 1,952 of 2,003 lines of `rtl/` (97.5 %, bar 90 %), lowest `scheduler.sv` 90.2 % and `lane_fifo.sv` 91.2 % |
| `gate` | three symbols on the synthesized netlist, 0 of 6,912 words per group differ from the RTL run, planted sync-word error caught |
| `pnr-grid` | speed 8 met on seeds 1, 2 and 4, seed 3 stopped while routing; speed 7 met on seed 3, missed on seeds 1 (101.13 MHz) and 4 (93.91 MHz), seed 2 stopped while routing (record of `741fdd7`) |
| bitstreams | ecppack packed all six routed runs, the two that missed the core clock included, because `make -k` went on past their timing check |

The crossing and interface checks passed on every routed run. No run reported a hold
violation.

## Targets

| Target | State at `741fdd7` |
|---|---|
| bit-exact output, every active subcarrier once per symbol in index order | met on every top-level case and the full-length run |
| fixed strobe-to-first-word latency, equal on all ports, at most two symbols | met, 8,713 core cycles to the header in every case |
| port loss and resynchronization within ten symbols | met (tb_dr6, tb_dr8, tb_framing_loss) |
| 5.40 Gb/s of payload on the 6.55 Gb/s link | met, 5.4044 Gb/s |
| flag within four symbols of onset | missed, 2 of 8,504 late |
| release within 16 symbols | missed, 1 of 4,159 late |
| false flags below 1 % | met in the statistics (0.573 %), missed on maps with many runs of unused tones (DR-32) |
| MER within 0.5 dB | met, 0.017 dB |
| speed 8 on the committed seed and one other, hold included | met on seeds 1, 2 and 4 |
| speed 7 on the committed seed and one other | missed, met on seed 3 only |
| all four seeds of each grade placed, routed and reported | missed, one seed of each grade stopped while routing |
| line coverage 90 % | met, 97.5 % |
| gate-level smoke, four-state run, packing | met |

Not run in the release: the ingress statistics for other profiles and SNRs below
30 dB, any bench measurement, and a second place-and-route of the two stopped seeds.
