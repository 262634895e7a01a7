# Lane RTL of the own rise, the reload T and the pair member alone

The lane model at `4e9ae5e` holds three new rules, each behind a field of `LaneParams`
that is on by default: the floor lifted where *R* + TRIM_BIAS lies OWN_RISE (2,048) over
*T* after the update, *T* of a release from the interpolated store kept at *T*fast where
that lies A_TRACK over *R* + TRIM_BIAS, and no shared rise where a pair member rises alone.
`5920417` follows them in `lane_unit.sv`. After out-of-context runs, `dd06bfc` moves the
comparisons of the shared rise a stage ahead and `c16a175` takes a series comparison out
of the ceiling on *T*. Word widths are those of the
model. The pipeline keeps its 129 stages and its state write at stage 109, and the first
word is still readable 282 core cycles after `lane_start`.

## RTL

| Rule | Stages | Cells per lane |
|---|---|---|
| own rise | (*R* + TRIM_BIAS − OWN_RISE)/32 at 110 from the ceiling value, compared with *T* after the update at 111, floor picked from the lowered floor and the ceiling value at 112 | one 12-bit subtraction, one 17-bit comparison, the floor delay joined with the ceiling's (25 bits from 105 to 109) |
| reload T | store choice carried from 24 in the delay line of the track count's upper bit (now 2 bits) and to 108 with the previous flag, *R* + TRIM_BIAS + A_TRACK at 108, comparison with *T*fast at 109 beside those with A_ON and A_OFF | one adder, one comparison; the choice leaves the late-field delay line |
| pair member alone | *m*, the clear flag and the pair size carried from 24 to 30, pair value less *E*p + A_ON and *m* less A_ON at 31, member level (the lower of the two, or the lowest value) at 32, window 33 to 40, higher level of the members at ±4 at 37, both values compared with *R* at 104 | four comparisons or subtractions of 18 bits, 9 × 18 window flip-flops, the pair value delayed 31 to 37, the pair delay line from 19 to 36 bits (one DP16KD as before) |

At `5920417` the level was compared with *R* + A_ON at stage 105 beside the pair value,
which put a second carry chain and one more LUT level in front of the hot decision.
Out of context the lane clock missed its bar on seeds 1 and 3 along that path (below). `dd06bfc` takes
A_ON off both values before the delay line, with *E*p + A_ON registered from the A_ON
register for either pair size, so both comparisons are with *R* at stage 104 and the
shared bit at stage 105 is a register. The same runs showed the low five bits of
`r_on_t1`, which are those of A_ON alone in every lane, merged into one flop that drove
all four lanes (1.49 ns and 2.02 ns of route on seeds 2 and 3). `r_on_t1` is now kept
in every lane.

## Lane testbench

`bash tb/unit/lane/run.sh` at `dd06bfc` and at `c16a175` passes, bit-exact on every case (every output
word, state write, flagged count and report write), in 6 min 54 s on a machine shared
with three place-and-route runs. Every planted lane and planted copy fails as before,
and the three new copies of the lane unit, each made by `sed` without one rule and built
beside the first runs, fail on the model's vectors:

| Planted copy of `lane_unit.sv` | Vectors | Wrong words | Wrong state entries | Wrong flagged counts |
|---|---|---|---|---|
| floor never lifted by the own *T* | main run, 20 symbols | 66 of 151,720 | 0 of 163,840 | 0 |
| every reload released to *R* + TRIM_BIAS | islands case | 14 of 45,696 | 12 of 131,072 | 0 |
| rise shared where a pair member rises alone | islands case | 67 of 45,696 | 80 of 131,072 | 11 |

No new case was needed. A model run with each rule off beside the default model (seeds
and cases of the testbench) gave these differences: the own rise changes 66 words of
the main run, 161 of the run with registers off their defaults, 5,157 of the directed
reference case and 51 of the islands case; the reload changes 12 state entries of the
islands case and nothing elsewhere; the pair member alone changes 71 state entries of
the islands case and 337 of the registers run.

## Out of context, speed 7

`make ooc UNIT=lane_top SPEED=7 SEED=n BUILD=build/ooc_sN`, bars lane 102.4 MHz and core
136.5 MHz.

| Seed | Lane `107f09d` | Core `107f09d` | Lane `5920417` | Core `5920417` | Lane `dd06bfc` | Core `dd06bfc` |
|---|---|---|---|---|---|---|
| 1 | 105.33 | 162.44 | **99.86** | 156.27 | **98.58** | 151.56 |
| 2 | 104.81 | 164.39 | 105.90 | 157.80 | 108.78 | 155.38 |
| 3 | 106.89 | 149.70 | **101.47** | 153.44 | 104.59 | 155.18 |

No run reports a hold violation. At `5920417` the worst lane clock path of each seed
starts at a merged low bit of `r_on_t1` and ends at `hot_t2`, through the comparisons of
the shared rise and the hot and lead logic (seed 1: lane 3's flop to lane 1's `hot_t2`,
10.01 ns, 6.97 ns of it routing; seed 3: 9.85 ns, 6.68 ns routing, 2.02 ns of it from
the merged flop to the comparison chain). At `dd06bfc` that path is gone. Seed 2 is then
limited by the first pass (`run_high` to `hi`, 9.19 ns), and seeds 1 and 3 by the ceiling
on *T* (`lowered_e2` to `t_e3` of lane 3, 10.15 ns and 9.56 ns, 6.32 ns and 5.86 ns of
routing), where the comparison that picks the larger of *T* + 32·*D* and the ceiling sat
in series with the comparison of *T* with it. That path is as old as the lowered ceiling,
and `107f09d` met the bar on these seeds. `c16a175` tests *T* against the larger
bound as *D* < 0 and *T* above the ceiling, which is the same condition, so both
comparisons sit side by side. The lane testbench is bit-exact at `c16a175` (4 min 56 s).
Its three out-of-context runs were started and had not finished when this record was
written, so the fix is not yet shown to close seed 1.

## Resources of the four lanes

From the packing report of the same runs (identical on every seed). The figures of
`107f09d`, whose lane files are those of the current main, are those of
`runs/lane-area-e2c8337.md`.

| Cell | `107f09d` | `5920417` | `dd06bfc` | Growth over `107f09d` |
|---|---|---|---|---|
| TRELLIS_COMB | 50,448 | 51,148 | 51,381 | +933 (+1.8 %) |
| TRELLIS_FF | 43,255 | 45,099 | 45,060 | +1,805 (+4.2 %) |
| DP16KD | 134 | 134 | 134 | 0 |
| MULT18X18D | 72 | 72 | 72 | 0 |

Most of the flip-flops are the pair member rule's, about 440 per lane: *m* and the clear
flag along stages 24 to 31, the nine-slot level window and the pair value waiting six
stages for the members' level. Synthesis at `dd06bfc` gives 26,343 LUT4, 9,502 CCU2C and
96 TRELLIS_DPR16X4.

## OWN_RISE 1,536

A review of the rules found that trains of 5 and 6 dB bursts stay under OWN_RISE 2,048,
and the model took 1,536 at `000971e`. `3ba3ce9` changes the constant in the lane. The
lane testbench passes bit-exact on every case, and the copy without the own rise now
fails with 473 of 151,720 wrong words on the main run and no wrong state entry. `make ci`
passes at `3ba3ce9` on a clone (11 min 45 s), with the model tests updated for the
three rules, and so does `make tb-long` (18 min 22 s): every review and report case,
the late lane-start variant, `dc_offset`, `tb_wide_burst` and `tb_channel_burst` (a
common channel change with two carriers, then a 20 dB burst) bit-exact with the model.
`tb-long` was not run again at `c48ce07` and `a17c11f`, whose lane testbench runs are
bit-exact.

## Out of context after OWN_RISE 1,536

The three `c16a175` runs of the first table ended with the session that started them,
before placement finished, so they give no figure. The runs below are of the merged
lane, `make ooc UNIT=lane_top SPEED=7 SEED=n`, lane and core in MHz:

| Seed | `3ba3ce9` | `c48ce07` | `a17c11f` |
|---|---|---|---|
| 1 | stopped in routing | 109.33 / 161.66 | 108.84 / 157.41 |
| 2 | 105.67 / 137.57 | **100.68** / 151.17 | 109.97 / 161.45 |
| 3 | **96.05** / 160.54 | 114.71 / **128.58** | 110.45 / 149.14 |

Seed 1 of `3ba3ce9` was stopped after 2,620 s of routing with about 43,000 arcs left
(placement estimate 77.78 MHz). Seed 3 of `3ba3ce9` was limited by the word's flag into
the report count: `f_new_e0` at (99,35) through the OR of the hot window at (28,31) to
the count adder at (97,31), 8.75 ns of routing. `c48ce07` registers the OR of the older
window slots a cycle ahead, so the flag is one gate from registers. Seed 2 of
`c48ce07` was limited by the choice of the interpolated store at the measurement stage,
one comparison that drove the 36-bit store mux and the logarithm muxes, placed 45 rows
apart (3.39 ns and 3.12 ns of routing), and `a17c11f` gives the store mux its own
comparison. Seed 3 of `c48ce07` missed the core bar on the report RAM read, the RAM's
4.85 ns clock to output and 2.92 ns of route to its fabric register, which drives a
port of the unit out of context. That path is older than these rules (README known
issue 20).

At `a17c11f` both bars are met on seeds 1 to 3 with no hold violation, and the report
RAM read of seed 3 moved with the placement (149.14 MHz). The packed lanes hold 51,410
TRELLIS_COMB and 45,076 TRELLIS_FF at `a17c11f`, 134 DP16KD and 72 MULT18X18D.

## Growth against release 1.2

The packed four lanes of `efc1dd1` held 41,823 TRELLIS_COMB and 37,726 TRELLIS_FF
(`runs/lane-area-e2c8337.md`), 126 DP16KD and 56 MULT18X18D (`runs/model-statistics.md`,
lane RTL of `17ad195`). At `a17c11f` they hold 51,410 (+9,587, +22.9 %), 45,076 (+7,350,
+19.5 %), 134 (+8) and 72 (+16).

## Not run

The RTL branch did not change the model or its tests. At `4e9ae5e` `make model-tests`
failed 13 of 176 tests written before the rules (12 floor and rise tests expecting the
scale of a lane without the own rise, and the specification reading without the
reload). They were updated with the rules on the model's branch (`da2cfc1` to
`edbd7c6`), and `make model-tests` passes on main (216 passed, one expected failure).
The statistics are in `runs/model-statistics.md`. Seeds 4 to 10 out of context and a
full place and route grid were not run; three full-device runs are in
`runs/pnr-3ba3ce9.md`.
