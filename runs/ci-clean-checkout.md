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

## Steps side by side, commit bb19a86

Every step of `make ci` was first timed alone, one after another, from an empty
`build/` in a working tree of `8b806ea` with `nice -n 5 make <step>`. A grid of twelve
place and route runs of other work ran beside the first nineteen minutes (load average
13 to 29) and the machine was quieter for the rest (8 to 12). The steps add up to
1,698 s (28 min 18 s). Synthesis alone took 597 s, and only the pin check and packing
depend on it. The other steps are independent, because each writes its own folder
under `build/` and the planted-fault run works in copies of its own. Lint, the
documents, the model tests, the carry, port and FFT testbenches, the cell-model tests,
the flow cases, the pin check and packing are single-threaded. Synthesis runs ABC beside
Yosys, the top-level testbench compiles with 15 threads, the lane and host testbenches
compile with four, and the planted-fault run has six workers.

From `fe43271` on, `make ci` runs every step in a make of its own under one
`make -j 15 --keep-going --output-sync=target`, with its output in `build/ci/<step>.log`,
which is printed in full when the step fails. The pin check and packing wait for
synthesis. The DP16KD black box is written by several of these makes at once, through a
temporary file per make as before, and is only replaced when its text changes. The
planted-fault run starts its checks outside the job server and the flags of the CI
make, so that each check runs exactly as it does alone. No check was removed or
changed.

The first run from a clean clone with the base system's PATH
(`env -i HOME=$(mktemp -d) PATH=/usr/local/bin:/usr/bin:/bin nice -n 5 bash .ci/run`)
stopped after 1 s at `fe43271`. On that PATH `python3` is Debian's Python 3.13, which
has NumPy but neither pytest nor docutils, and refuses pip as an externally managed
environment. Commit `bb19a86` installs the missing packages into a virtual environment
in `build/python` that also sees the system's packages (NumPy 2.2.4, pytest 9.2.0,
docutils 0.23.2). The model tests gave the same result under Python 3.13 as under 3.11
(175 passed, 1 expected failure).

The same command then passed in a fresh clone of `bb19a86` in 780 s (13 min 0 s).
Other work kept 15 to 18 place and route processes running throughout, and the load
average sampled every 30 s went from 14 to 47 (mean 36).

```
unit-lane: passed in 429 s
synth: passed in 747 s
check-pins: passed in 2 s
pack: passed in 24 s
ci: every check passed
```

| Step | Alone, one after another (s) | Side by side in `make ci` (s) |
|---|---|---|
| `synth` | 597 | 747 |
| `pack` (after `synth`) | 32 | 24 |
| `check-pins` (after `synth`) | 8 | 2 |
| `unit-lane` | 193 | 429 |
| `tb-ci` | 169 | 392 |
| `unit-port_front` | 141 | 307 |
| `model-tests` | 106 | 281 |
| `unit-host` | 148 | 206 |
| `sim-primitives` | 43 | 133 |
| `faults` | 157 | 131 |
| `unit-carry` | 40 | 118 |
| `unit-fft` | 22 | 81 |
| `flow-cases` | 27 | 75 |
| `lint` | 12 | 39 |
| `docs` | 3 | 2 |
| whole run | 1,698 | 780 |

Synthesis and packing now set the time of the run, and every other step finished
within 429 s. The run was not timed on a quiet machine, because none was available.

A failure was planted in a scratch clone of `bb19a86`, never committed: the bound on
the largest real twiddle coefficient in `tests/model/test_tables.py` was changed from
131071 to 131070. The same `.ci/run` command exited with status 2 after 639 s. The
model-test step printed its whole log when it ended, with the failed assertion and
`1 failed, 174 passed`, and the other steps ran to the end and passed, as
`--keep-going` requires.

```
model-tests: FAILED after 231 s, log build/ci/model-tests.log follows
...
FAILED tests/model/test_tables.py::test_twiddle_fits_multiplier - AssertionEr...
make: *** [Makefile:61: ci] Error 2
```

The closing line that names the failed steps (`ci: failed in docs`) was added after
that run and was seen on a scratch copy with an invalid document in `doc/`, running
`make ci CI_STEPS="docs lint unit-fft"`, which exited with status 2.

The same command passed again in a fresh clone of `ad4e47c`, which adds that closing
line, in 683 s (11 min 23 s), synthesis taking 652 s, with 12 to 16 place and route
processes of other work beside it and a load average of 21 to 35 (mean 27).

## 25f9b86

`.ci/run` passed from a clean clone of `25f9b86` (release 1.3's records on main, with
the carry-chain unit test, the host cases of `fedf7c1` and the list controls of
`107f09d`) with an empty HOME in 635 s (10 min 35 s). Synthesis took 600 s, the lane
testbench 330 s and `tb-ci` 318 s, with no place and route beside it.

## a3d38a8

`.ci/run` passed from a clean clone of `a3d38a8` (the three lane rules with their model
tests and planted lane copies, and the lane timing changes of `c48ce07` and `a17c11f`)
with an empty HOME in 471 s (7 min 51 s). Synthesis took 448 s, `tb-ci` 277 s, the lane
testbench 275 s and the model tests 163 s, with three full-device place and route runs
and three out-of-context runs beside it.

## 41d72ff

`.ci/run` passed from a clean clone of `41d72ff` (the six mends with their eight
`tb-ci` cases, the weight cap in the lane and the freed host logic) with an empty HOME
and the PATH of the base system in 1,022 s (17 min 2 s), run at `nice -n 15` beside ten
full-device place and route runs. Synthesis took 909 s, the lane testbench 823 s and
`tb-ci` 735 s. `make ci` in the working checkout of the same tree, before the place
and route runs started, passed with synthesis taking 394 s.

## f9111f3

`.ci/run` passed from a clean clone of `f9111f3` (the RTL of `3e4f969`, with the relock
cases of a moved strobe in `tb-ci` and the scheduler bench) with an empty HOME and the
PATH of the base system in 339 s (5 min 39 s), with no place and route beside it. A run
at `43a954f`, beside six place and route runs, took 359 s.
