# Lane rules merged at 7f0aa4c

Commit `7f0aa4c` joins the trim by kind, the lifted floor with the release to
*R* + TRIM_BIAS (`17ad195`, `2046d0a`) and the reference split by kind after a common
rise of the pilots (`a643291`, `910b0f2`). The two were developed and measured apart,
and this record holds what ran on the merged lane. Release 1.3 was not run.

## What ran

| Run | Result |
|---|---|
| `bash tb/unit/lane/run.sh` at `4427833` (the merge of the lane rules) | pass, bit-exact on every case; the five planted lanes (one trim, no reference floor, no lift, no trim bias, no split) each fail as they must |
| `make model-tests` at `4427833` | 142 passed, 1 expected failure |
| `make lint` at `7f0aa4c` | pass |
| `make stats STATS_SEEDS="1 2 3 4 5"` at `7f0aa4c` | exits 1, see below |
| `make ooc UNIT=lane_top SPEED=7`, seeds 1 to 3, at `7f0aa4c` | lane met on all three, core missed on seed 2 |

## Out of context, speed 7

Bars a third over the clocks: lane 102.4 MHz, core 136.5 MHz. No hold violation.

| Seed | Lane | Core |
|---|---|---|
| 1 | 107.49 MHz | 157.75 MHz |
| 2 | 112.50 MHz | **114.56 MHz** |
| 3 | 106.89 MHz | 162.21 MHz |

The seed 2 miss is the output FIFO of lane 2, whose block RAM at (64,46) drives its
read register at (94,12), 3.68 ns of route after a 5.05 ns clock to output
(`g_lane[2].u_fifo.mem.0.1.DOB8` to `rd_data[17]`). The same FIFO path missed at
`3fa8d87` seed 1. The rules did not change the FIFO, and out of context its read
register is pulled towards the unit's ports. No fix was tried.

## Statistics, seeds 1 to 5

Flag figures of the split hold after the merge: `stats_channel_step` 0.254 % false
flags (119 of 1,459 onsets late as before), `stats_channel_step45` 0.258 %,
`stats_edge_step` 0 of 10 onsets late, `stats_notch` 0.792 %. The islands maps miss
the false-flag target by far: `stats_islands12` 65.138 % and `stats_islands24`
62.368 %, which lifts the figure over all scenarios to 2.127 %.

```
stats_islands12 (seeds 1 2 3 4 5)
  false flags   1378211 of 2115840 clean subcarrier-symbols, 65.138 %  FAIL
stats_channel_step
  clean, from 96               1765627  -4.771   5.39  +0.04  -4.81    0.90%   90.42%
stats_channel_step45
  clean, from 96               1817940  -7.502   8.33  +0.01  -7.52    0.32%   95.50%
```

After a common channel change the clean words from symbol 96 lie 4.8 steps (10°) and
7.5 steps (45°) below their truth. The lifted floor tests the rise over all members,
while the split takes *R* of a data subcarrier from the risen pilots alone, so the
floor of every data word follows the pilots' store error. Before the merge the same
class was within a step. Seeds 6 to 10 were not run.

## Findings of the reading of the split

The split was read against the requirements, the Lane section of the specification
and the statistics after it had been merged. Two findings are serious and open:

- A single unused tone among eight or more pilots meets the split condition, which
  asks for one tone only, so the tone is judged against one or two other tones. A map
  with a lone unused tone every 24 indices gives 1.081 % false flags with the split
  and 0.426 % without it (seeds 1 to 3). A minimum tone count was not tried.
- Wideband ingress beside the guard tones raises the pilots as a whole and splits the
  reference, so 300 of 6,473 onsets are late against 86 without the split (seeds 1
  to 3, four bands 40 to 80 subcarriers wide at 10 to 15 dB beside the guard tones).

The moderate findings: `stats_unused_runs` has 14 late onsets against 13 of release
1.2 (bar C), and the LLR tables of `17ad195` in the statistics record describe a lane
without the split. The scenario files of the two serious findings were written
outside the repository and are not yet in `tests/cases/`.
