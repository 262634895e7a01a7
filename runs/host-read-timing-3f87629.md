# Host read timing in the testbenches, commit 3f87629

Until this change the top-level and host unit testbenches took read data from the
target's pins at the SCK rise with no delay, so a nibble that reached the host too
late for its setup passed every test. The interface manual gave read data valid
7.0 ns after the SCK fall, so a host sampling on the rise needed 10 ns of SCK low
time, and at the 8 ns low time of a 60 % duty cycle it missed its setup by 2 ns.
Nothing in CI could see that.

Both testbenches now take every read data nibble through the read model of the
verification manual (Top-level testbench, Host read timing): a change of the
target's data or enable registers is unknown at the host from 4.0 ns to 8.0 ns
after its SCK edge, and the nibble must be stable from 2.0 ns before to 1.0 ns after
the host's rising edge. The host unit testbench runs at 50, 40 and 60 % duty cycle of
a 50 MHz SCK. Commit `3f87629` merges the target that launches each nibble on the
SCK rise a cycle ahead of its sampling rise (`c15987f`), with the testbenches of
`fef69bb`, the planted launches moved to that target's launch register and a planted
hold run.

## Runs

```
make -C tb/unit/host all
make tb-ci
```

The before column is the host unit testbench of `3f87629` built with the host RTL
of `13a018d` (the target that launches on the fall), and `make tb-ci` at `fef69bb`,
which has the same read model on that RTL. Margins are the smallest over every timed
nibble, in ns. A violation is counted only for a nibble whose pins changed near its
edge, so the count is below the number of nibbles.

| Run | SCK high, low | Before (`13a018d` target) | After (`3f87629`) |
|---|---|---|---|
| host unit, 50 % | 10, 10 | pass, setup 0.000, hold 13.000 | pass, setup 10.000, hold 3.000 |
| host unit, 40 % | 8, 12 | pass, setup 2.000, hold 11.000 | pass, setup 10.000, hold 3.000 |
| host unit, 60 % | 12, 8 | fail, 788 of 2,547 nibbles, setup −2.000, hold 15.000 | pass, setup 10.000, hold 3.000 |
| tb_ci, 504 nibbles | 10, 10 | pass, setup 0.000, hold 13.000 | pass, setup 10.000, hold 3.000 |
| tb_report_dense, 2,632 nibbles | 10, 10 | pass, setup 0.000, hold 13.000 | pass, setup 10.000, hold 3.000 |

The after margins are those of the interface manual's draft for the new target
(20 − 7.0 − 1.0 − 2.0 of setup and 4.0 + 0 − 1.0 of hold) at every duty cycle.
The 60 % run of the earlier target fails from its first read on:

```
FAIL host read timing: IO launched 8.000 ns before the SCK rise at 440.000 ns misses the 2.0 ns host setup by 2.000 ns
host read timing: IO 4.0 to 7.0 ns and board 1.0 ns, host setup 2.0 ns and hold 1.0 ns, 2547 nibbles, setup margin -2.000 ns, hold margin 15.000 ns, 788 violations
```

`make tb-long` at `3f87629` passed on all 22 runs of the review and report cases,
the late lane-start variant included, with 480 to 1,736 nibbles timed per run and
the same 10.000 ns of setup and 3.000 ns of hold margin in every one.

## Planted runs at `3f87629`

`make -C tb/unit/host launch` runs the host unit testbench at 40 % duty cycle on two
copies of the target whose launch register takes its input one cycle late and one
cycle early, and twice on the unchanged target with the model's figures moved. It
took 28 s with three cores, both copies built.

| Run | First failure |
|---|---|
| launch one cycle late | `read as the device reset ends: 04e52445, expected 4e524459` |
| launch one cycle early | `read as the device reset ends: e5244590, expected 4e524459` |
| `+io_delay_max=18` | `IO launched 20.000 ns before the SCK rise at 442.000 ns misses the 2.0 ns host setup by 1.000 ns` |
| `+io_delay_min=0.5` | `IO launched 0.000 ns after the SCK rise at 442.000 ns misses the 1.0 ns host hold by 0.500 ns` |

The two copies were also built into the top-level testbench by hand and run on
`tb_ci`. Both failed with 15 errors, the first read after reset returning `04e52445`
and `e5244590` and the host port never answering with the identity. The timing check
passed in both, because a launch moved by a whole cycle is still stable at the edge.

## Not run

The gate-level run, line coverage, the full-length case and the planted-fault run
were not run with the read model, nor was `make ci` as a whole. The gate-level probes of the target's registers (`dut.io_out` and
`dut.io_tristate`) were taken from the netlist of `d2d771b`, not from a new synthesis.
The figures of the new target come from the interface manual's draft beside its RTL,
not from a routed run.
