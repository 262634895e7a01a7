# Lane rules merged at 3bbabf1

Commit `3bbabf1` joins four changes that were made and measured apart on `4322be4`:
the reference split from eight tones with every pilot above them (`2757ed0`), the
ceiling on *T* where the neighbourhood falls (`856830d`), the shared rise on the islands
maps (`226bc54`, `c02c3e4`) and the lane output FIFO with its head word in the DP16KD
output register (`b67d703`), together with the host target of `0ebeba9`. The rule
changes touch the same files, and the merge joined the split's tone count and the
islands' mixed flag in one delay of the first-pass counts (`lane_unit.sv`, kinds at
stage 7), where the islands rule needs any tone and the split at least eight.

## What ran on the merge

| Run | Result |
|---|---|
| `bash tb/unit/lane/run.sh` at `73d210a` | pass, bit-exact on every case, the islands case included; every planted lane (old split condition, no ceiling, no shared rise and the earlier ones) and the FIFO's planted copy caught |
| `make model-tests` at `73d210a` and `3bbabf1` | 173 passed, 1 expected failure |
| `make tb-ci`, `make lint`, `make docs`, `make -C tb/unit/host all` at `73d210a` | pass |
| `make synth` at `73d210a` | 42,981 LUT4, 11,821 CCU2C, 57,024 flip-flops, 184 DP16KD, 108 MULT18X18D |
| `make ooc UNIT=lane_top SPEED=7`, seeds 1 to 3, at `73d210a` | both bars met on every seed, no hold violation |

The merged model's statistics were not run before the release. The release run
(`runs/release-1.3.md`) runs them on seeds 1 to 5 and 6 to 10.

## Out of context, speed 7

Bars a third over the clocks: lane 102.4 MHz, core 136.5 MHz.

| Seed | Lane at `7f0aa4c` | Core at `7f0aa4c` | Lane at `73d210a` | Core at `73d210a` |
|---|---|---|---|---|
| 1 | 107.49 | 157.75 | 108.67 | 154.70 |
| 2 | 112.50 | **114.56** | 112.83 | 164.34 |
| 3 | 106.89 | 162.21 | 110.23 | 152.39 |

The rtl/ tree of `73d210a` is that of `3bbabf1` and of the release commit.

## Growth of the four lanes

From the packing report of the out-of-context runs (`lane_top`, the lanes with their
FIFOs, reorder and report). The columns of `efc1dd1` and `7f0aa4c` come from the
same synthesis and a pack-only nextpnr run (`runs/ooc-lane-b67d703.md`).

| Cells | `efc1dd1` | `7f0aa4c` | `73d210a` | Growth over `efc1dd1` |
|---|---|---|---|---|
| TRELLIS_COMB | 41,823 | 47,355 | 54,884 | +13,061 (+31 %) |
| TRELLIS_FF | 37,726 | 38,902 | 41,859 | +4,133 (+11 %) |
| DP16KD | 126 | 126 | 134 | +8 |
| MULT18X18D | 56 | 60 | 68 | +12 |

Of the growth since `7f0aa4c`, the split's comparison of every candidate against the
tones' level takes about 3,000 LUT positions (design review LR-14), and the pair
residual of the shared rise two multipliers and two block RAMs per lane. The full
device synthesized at `73d210a` holds about 66,600 LUT positions in LUT4 and CCU2C
cells against 59,900 at `4322be4`, which placed at 80 % of the TRELLIS_COMB sites.
