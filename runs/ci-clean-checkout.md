# CI in a clean checkout

`.ci/run` was run as CI runs it (`CI=true bash .ci/run`, a fresh clone, no `build`
folder) before landing.

| Commit | Result | Time | Cause or note |
|---|---|---|---|
| `95d08f1` | failed in `unit-tests` | 5 min to the failure | lane four-state run reported an unknown output |
| `1415d78` | passed | 13 min 8 s | every target of `make ci` |
| `404c1e5` | passed | 12 min 38 s | with the three-flop capture reset |
| `b02db4f` | passed | 12 min 46 s | registered window and deskew, host status copies, lane timing changes; run with an empty HOME (`env -i HOME=<empty folder> PATH=$PATH bash .ci/run`) |
| `4b7df9a` | passed | 11 min 34 s | after the speed 7 changes were withdrawn, same empty HOME |

The failure at `95d08f1` reproduced only in a clone whose path was longer than the
working checkout's. The lane's four-state testbench tested one `$isunknown` over a
concatenation of the unit's control outputs. With the memory tables on the longer
path, Icarus 13 returned an unknown for that concatenation while printing it with no
unknown bit, and every part tested alone was known. Commit `1415d78` tests each output
with its own `$isunknown`, in the lane and the host four-state testbenches, and a
planted unreset register is still caught.

Both passing runs ran on a machine busy with place and route, so the times are upper
figures. In the passing runs the planted-fault step took about 1.5 minutes, synthesis
about 6 minutes and the top-level CI case 17 s of simulation.

## Run at commit a8b1d05

`.ci/run` ran in a fresh clone of `a8b1d05` (the sources of release 1.0 at `741fdd7`,
with later documents and records) with an empty HOME, on an otherwise idle machine:

```
HOME=/var/cache/cihome3 bash .ci/run
...
ci: every check passed
```

It passed in 678 s (11 min 18 s), with the lane unit testbench's directed reference
case and the model tests of the tracks included (63 passed, 2 strict expected failures
of DR-32).

## Run at commit dd1d5ea

`.ci/run` ran in a fresh clone of `dd1d5ea` (the RTL, testbenches and cases of
release 1.1 at `111d2a8`, with the stricter crossing check and later documents) with
an empty HOME (`env -i HOME=<empty folder> PATH=$PATH CI=true bash .ci/run`), on a
machine otherwise idle. It passed in 575 s (9 min 35 s), against 678 s at `a8b1d05`.
The CI case list now holds `tb_report_dense` beside `tb_ci`, whose planted FOUND bit
failed its report read as required, and the planted-fault step caught 5 of 5 faults
in 67 s.

```
tb_report_dense: bit 0 of FOUND flipped in every report of the model, 1 report reads fail
5 faults, 5 failed their check, 3 checks, 67 s
ci: every check passed
```

## Run at commit efc1dd1

`.ci/run` ran in a fresh clone of `efc1dd1` (release 1.2) with an empty HOME
(`env -i HOME=<empty folder> PATH=$PATH CI=true bash .ci/run`), while the release's
gate-level run and one place and route ran beside it. It passed in 565 s (9 min 25 s):
model tests 113 passed with one strict expected failure (the LLR bias limit), the lane
testbench with its planted model without the noise floor, the host testbench with the
I/O-cell enable check, `tb_ci` and `tb_report_dense` with their planted mismatches and
report-done bounds, and the flow cases with the DSP clock, host I/O register and region
cases.

## Run at commit 02dedd9

`.ci/run` ran in a fresh clone of `02dedd9` with an empty HOME
(`env -i HOME=<empty folder> PATH=$PATH bash .ci/run`) while the statistics of the
release run (seeds 6 to 10, eight jobs) ran beside it. It passed in 1,732 s (28 min 52
s), over the twenty minutes that CI aims at: model tests 173 passed with one expected
failure, the lane testbench with the FIFO testbench and the planted lanes of the split,
the shared rise and the clamped ceiling, the host testbench with its reset cases, and
5 of 5 planted faults caught. `make ci` of the same design without the last three
documentation commits took 1,353 s in another clone beside the place and route grid.
Neither was timed on an idle machine, so how much of the time is the load and how much
the larger lane testbench is not known.
