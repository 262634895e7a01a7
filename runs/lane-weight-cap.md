# Lane RTL of the weight cap

The lane model at `14a8427` gives the weight a noise of its own, max(*T*C, min(*m*h,
*R* + A_ON), *R*F) + NOISE_BIAS, with *m*h alone where *R* does not exist, while the LLR
scale keeps *N*. `8929ae9` follows it in `lane_unit.sv`. Word widths are those of the
model, the pipeline keeps its 129 stages and its state write at stage 109, and the first
word is still readable 282 core cycles after `lane_start`.

## RTL

The weight noise is formed as min(max(quiet, *m*h), max(quiet, *R* + A_ON)) where *R*
exists, with quiet the larger of *T*C and *R*F. This equals max(quiet, min(*m*h, *R* +
A_ON)) on any ordered values, and the first maximum is the noise of the LLR scale before
its bias (`floor_e5`). Each new comparison therefore has a stage of its own rather than
following the other in series, and the stage where `noise_e7` only delays the scale's
noise absorbs the extra one.

| Stage | Register | Bits | Content |
|---|---|---|---|
| 112 | `r_ceiling_e3`, `has_r_e2` to `has_r_e5` | 11, 1 | ceiling value (*R* + TRIM_BIAS)/32 and the *R* exists bit, delayed |
| per symbol | `ceiling_to_on` | 17 | A_ON − TRIM_BIAS, from the A_ON register |
| 113 | `r_on_e4` | 17 | 32 · ceiling value + A_ON − TRIM_BIAS = *R* + A_ON, kept in every lane |
| 114 | `on_bound_e5` | 17 | max(quiet, *R* + A_ON), beside `floor_e5` |
| 115 | `weight_floor_e6` | 16 | min(`floor_e5`, `on_bound_e5`) where *R* exists, `floor_e5` elsewhere |
| 116 | `weight_noise_e7` | 18 | plus NOISE_BIAS and the store offset 4,096, in the stage where `noise_e7` only delays |
| 117 | `q_weight_e8` | 19 | *L*G − weight noise, beside `q_e8` |
| 118 | `wlog_addr_e9` | 9 | WLOG address from `q_weight_e8`; the LLR scale keeps `q_e8` |

*R* and TRIM_BIAS are multiples of 32, so 32 times the ceiling value is *R* + TRIM_BIAS,
and the 17-bit sum is *R* + A_ON modulo 2^17, exact because *R* is below 36,864 and A_ON
below 65,536. The minimum fits 16 bits because `floor_e5` does. The low five bits of
`r_on_e4` are those of A_ON alone in every lane, so the register is kept per lane, as
`r_on_t1` is.

## Lane testbench

`bash tb/unit/lane/run.sh` at `8929ae9` passes in 4 min 43 s on three cores: every output
word, state write, flagged count and report write of every case is bit-exact (main run
151,720 words and 163,840 state entries, registers off their defaults with A_ON 1,024
212,296 words, reference case, islands case, both reset cases). Every planted model and
planted copy fails as before. With the lone-spread case below it passes again in 2 min
31 s on two cores. Two new copies are made by `sed`: one whose WLOG address takes `q_e8`,
which is the lane before this change, and one without the *R* bit in the minimum of
stage 115:

| Planted copy of `lane_unit.sv` | Vectors | Wrong words | Wrong state entries |
|---|---|---|---|
| weight from the LLR scale's *q* | main run, 20 symbols | 233 of 151,720 | 0 of 163,840 |
| spread capped where *R* is missing | lone-spread case, A_ON 4 | 26 of 320 | 0 of 163,840 |

The second copy first passed the main run, the registers run, the reference and islands
cases and the valid reset case. Where an index's only measured neighbour within
64 is the hot index, the lane forms *R* from that neighbour alone and clears its exists
bit, and 32 times the neighbour's *μ* plus A_ON lies above its measurement unless A_ON is
below its low five bits. `lane_lone_spread.json` gives four lone active indices a hot
unused tone two or three indices away as that neighbour from symbol 10 (tones at 0 to
15 dB over the signal, so that the weight is not clipped), and the case runs with A_ON 4,
which `gen_vectors.py --a-on` sets. The second copy then fails, and the lane passes.

## Top level

`make tb-ci` at `8929ae9` passes all eight cases, each with 0 errors, the planted flipped
bit, swapped words and moved report bounds caught. The merge `dd13044`, whose model holds
the cap and whose lane does not, fails `tb_ci` with 239 of 121,600 subcarrier words wrong
(92, 62, 44 and 41 in groups 0 to 3), while its headers, idle slots, FFT bins and report
times match.

## Synthesis

`make synth` of the whole design (`synth_ecp5 -nowidelut`), main's figures from a run on
the tree of `dd13044`, whose RTL is that of main:

| Cell | main at `dd2d319` | `8929ae9` | Growth |
|---|---|---|---|
| LUT4 | 37,531 | 37,729 | +198 (+0.5 %) |
| CCU2C | 12,640 | 12,810 | +170 (+1.3 %) |
| TRELLIS_FF | 60,273 | 60,664 | +391 (+0.6 %) |
| DP16KD | 184 | 184 | 0 |
| MULT18X18D | 112 | 112 | 0 |

About 98 flip-flops and 42 CCU2C per lane: five registers of 16 to 19 bits, the ceiling
value and the *R* bit delayed, and five adders or comparisons.

## Out of context, speed 7

`nice -n 10 make ooc UNIT=lane_top SPEED=7 SEED=n BUILD=build/oocn` on seeds 1 to 3, bars
102.4 MHz (lane) and 136.5 MHz (core). The figures of `a17c11f`, whose synthesized lane is that of
main, are from `runs/lane-rules3.md`.

| Seed | Lane `a17c11f` | Core `a17c11f` | Lane `8929ae9` | Core `8929ae9` |
|---|---|---|---|---|
| 1 | 108.84 | 157.41 | 112.30 | 161.03 |
| 2 | 109.97 | 161.45 | 102.49 | 147.91 |
| 3 | 110.45 | 149.14 | 115.54 | 155.59 |

No run reports a hold violation, and the worst path of neither clock passes through the
new registers. Seed 1 is
limited by the measured list (queue read through `queue_head` to `loaded_near` of lane 1,
8.90 ns, 6.99 ns of it routing). Seed 2 is limited by the first pass of the trimmed mean,
from the measured flag of stage 24 through the count logic to `c1_p4` of lane 0 (9.76 ns,
7.04 ns routing), with one route of 2.87 ns across 48 columns, from (77,9) to (29,9).
That path was also the worst of seed 2 at `dd06bfc` (9.19 ns). The first pass limits seed
3 as well, from the same flag to `excess_p4` of lane 0 (8.65 ns, 5.94 ns routing). Seed 2 meets the lane bar by 0.09 MHz. Seed 3 was run
after seeds 1 and 2 because of that margin.

The packed lanes hold 52,007 TRELLIS_COMB (51,410 at `a17c11f`, +597) and 45,467
TRELLIS_FF (45,076, +391), with 134 DP16KD and 72 MULT18X18D as before.

## Not run

The model statistics were run with the model change (`runs/model-statistics.md`), not
again here. `make ci` as one run, `tb-long`, `tb-full`, coverage, the gate-level run,
speed 8 out of context, seeds 4 and above, and full-device place and route were not run.
