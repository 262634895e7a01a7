# One clock per DSP block, commit 683c036

## Cause

nextpnr-ecp5 treats the six DSP sites of a block (first column X − Z, multipliers at
Z = 0, 1, 4 and 5) as one unit. After placement it connects the same net to CLKn of
every cell in the block and moves the register selects of a cell whose clock lands
on another line, and its timing model clocks every MULT18X18D register from CLK0
(`getPortClockingInfo`, "If this port is clocked at all, it must be clocked from
CLK0"). The Trellis timing database gives all MULT18X18D arcs against CLK0 as well.
Where the placer put lane and FFT multipliers in one block, the cells moved to CLK1
were therefore timed against the other clock. Their paths were reported as core to
lane or lane to core, left out of their own clock's Fmax, and never checked for hold.

The new check `flow/check_dsp_clocks.py` reads the stored release runs of `111d2a8`
(the same `flow/clock_domains.csv`). Every one of the eight has mixed blocks, and the
cells it reports as timed against the wrong clock are exactly those of nextpnr's
`DSP: ... remapped to CLK1` log lines.

| Run of 111d2a8 | 8/1 | 8/2 | 8/3 | 8/4 | 7/1 | 7/2 | 7/3 | 7/4 |
|---|---|---|---|---|---|---|---|---|
| mixed blocks | 1 | 11 | 3 | 5 | 3 | 13 | 2 | 4 |
| multipliers timed against the other clock | 1 | 22 | 5 | 8 | 4 | 24 | 2 | 6 |

```
X58/Y58   core+lane   0:g_fft[0].transform.twiddle4.multiply_ir..., 1:g_fft[0]...twiddle5.multiply_ir..., 4:lanes.g_lane[1].u_lane.u_mean1.multiplier
FAIL block X58/Y58 holds cells of core and lane
FAIL g_fft[0].transform.twiddle5.multiply_ii.multiplier.multiplier is clocked by core but timed against lane on 30 pins
FAIL lanes.g_lane[1].u_lane.u_mean1.multiplier is clocked by lane but timed against core on 33 pins
check_dsp_clocks: 96 DSP cells in 33 blocks, 7 errors
```

## Fix

The pre-place script `flow/regions.py` now holds every DSP cell to the blocks of its
clock, read from the CLKn that its registers select. The FFT multipliers (core) take
the 14 blocks left of X67 in rows 34 and 58 (56 sites for 40 cells), the lane
multipliers the other 25 blocks (100 sites for 56 cells). Both the strict legaliser
and the annealer of nextpnr honour these regions for DSP cells. With a single clock
per block nextpnr remaps no clock line, and every multiplier is timed in its own
clock. The check runs after `timing` in every `pnr-%` run and on a planted case in
`make flow-cases`. The crossing check was put back to one period of the destination
clock at `4b86125`, and its bad input fails at 13.021 ns again.

Speed 7 and 8 were placed and routed on seeds 1 and 2 at `683c036` (`make pnr`,
router1, static placer), side by side on the synthesized netlist, which is byte for
byte that of the release run. The checks were run at `4b86125`, whose placement
inputs are those of `683c036`. Every run ended with nextpnr status 0, and `timing`,
`dsp-clocks`, `crossings` and `interfaces` reported 0 errors. No run reported a hold
violation, and no run logged a remapped DSP connection.

```
check_dsp_clocks: 96 DSP cells in 33 blocks, 0 errors        (7/1)
timing: 3400 pins of 96 clocked DSP cells read
core       lane           3.248    13.021                     (sched.desc to the report range of lane 2)
lane       core           3.680     9.766                     (gearing reset)
```

## Multipliers that shared a block

The table covers every multiplier of a mixed block on speed 7 and 8 seed 1 of
`111d2a8`. A path is the latest arrival at an A or B pin (clock to output of the
feeding flip-flop and the route, as the report's net timings give it) plus the
MULT18X18D setup of the Trellis timing database (3.061 ns on speed 7, 2.635 ns on
speed 8). Slack is against the multiplier's own clock. Where the cell was timed
against the other clock nextpnr reported the path as a crossing with no slack, so
the slack before is computed. The check prints the arrivals with `--paths`.

| Run | Block before | Multiplier | Clock | Timed against before | Path before (ns) | Slack before (ns) | Block after | Timed against after | Path after (ns) | Slack after (ns) |
|---|---|---|---|---|---|---|---|---|---|---|
| 7/1 | X58/Y58 | g_fft[0] twiddle4 multiply_ir | core | core | 5.466 | 4.300 | X31/Y34 | core | 5.634 | 4.132 |
| 7/1 | X58/Y58 | g_fft[0] twiddle5 multiply_ir | core | core | 5.504 | 4.262 | X40/Y34 | core | 5.137 | 4.629 |
| 7/1 | X58/Y58 | lane 1 u_mean1 | lane | core | 5.489 | 7.532 | X78/Y58 | lane | 6.724 | 6.297 |
| 7/1 | X69/Y58 | g_fft[0] twiddle5 multiply_ii | core | lane | 5.833 | 3.933 | X49/Y34 | core | 5.278 | 4.488 |
| 7/1 | X69/Y58 | lane 1 u_mean2 | lane | lane | 6.188 | 6.833 | X69/Y34 | lane | 7.286 | 5.735 |
| 7/1 | X69/Y58 | lane 2 u_sq_own_im | lane | lane | 4.831 | 8.190 | X87/Y34 | lane | 5.383 | 7.638 |
| 7/1 | X69/Y58 | lane 2 u_sq_own_re | lane | lane | 4.867 | 8.154 | X96/Y34 | lane | 5.456 | 7.565 |
| 7/1 | X87/Y58 | g_fft[0] twiddle5 multiply_ri | core | core | 5.481 | 4.285 | X40/Y34 | core | 5.143 | 4.623 |
| 7/1 | X87/Y58 | g_fft[0] twiddle5 multiply_rr | core | core | 5.603 | 4.163 | X49/Y34 | core | 5.108 | 4.658 |
| 7/1 | X87/Y58 | lane 0 u_mean2 | lane | core | 5.022 | 7.999 | X105/Y58 | lane | 4.832 | 8.189 |
| 7/1 | X87/Y58 | lane 0 u_sq_own_im | lane | core | 5.816 | 7.205 | X78/Y58 | lane | 6.493 | 6.528 |
| 8/1 | X49/Y58 | g_fft[0] twiddle4 multiply_ii | core | core | 4.588 | 5.178 | X31/Y34 | core | 4.555 | 5.211 |
| 8/1 | X49/Y58 | g_fft[0] twiddle4 multiply_ri | core | core | 4.722 | 5.044 | X31/Y34 | core | 4.494 | 5.272 |
| 8/1 | X49/Y58 | g_fft[1] twiddle3 multiply_ri | core | core | 4.823 | 4.943 | X22/Y34 | core | 4.353 | 5.413 |
| 8/1 | X49/Y58 | lane 1 u_mean1 | lane | core | 4.449 | 8.572 | X69/Y58 | lane | 5.369 | 7.652 |

No multiplier input path came within 3.9 ns of its period, before or after. The
MULT18X18D hold on A and B is 0 ns in the database, so the minimum clock to output of
the feeding flip-flop (0.379 ns on speed 7, 0.329 ns on speed 8) meets it with any
route.

## Clocks

| Clock | Target (MHz) | 7/1 at 111d2a8 | 7/1 | 7/2 at 111d2a8 | 7/2 | 8/1 at 111d2a8 | 8/1 | 8/2 at 111d2a8 | 8/2 |
|---|---|---|---|---|---|---|---|---|---|
| core | 102.4 | 122.91 | 103.37 | 117.98 | 109.11 | 145.16 | 136.41 | 136.43 | 126.71 |
| lane | 76.8 | 109.21 | 109.03 | 103.73 | 113.65 | 116.13 | 130.98 | 124.60 | 126.95 |
| capture, lowest of four | 204.8 | 355.49 | 352.86 | 360.75 | 349.04 | 407.50 | 403.39 | 405.68 | 440.53 |
| sck | 50.0 | 143.99 | 151.22 | 156.03 | 168.24 | 176.15 | 186.25 | 164.07 | 184.47 |
| worst setup slack (ns) | | 1.628 | 0.090 | 1.288 | 0.599 | 2.428 | 2.403 | 2.417 | 1.872 |
| SA placement / routing (s) | | 479 / 531 | 938 / 741 | 788 / 767 | 689 / 681 | 394 / 518 | 919 / 779 | 404 / 687 | 884 / 545 |

The times of this commit's runs are not comparable with the release's, because the
machine carried other place and route jobs.

The change costs the core clock on all four runs, by 8.8 to 19.5 MHz, and speed 7
seed 1 meets it by only 0.090 ns. The lane clock is 0.2 MHz lower on 7/1 and 2.4 to
14.9 MHz higher on the other three. No multiplier path leads the core clock. Three
runs are led by a block RAM output whose register sits far from the RAM, the blind
spot that the README's known issue 11 already names, and 8/1 by a twiddle sum whose
register sits 26 columns from the adder:

```
7/1  lanes.g_lane[0].u_fifo.mem.0.1.DOB3 (64,70) -> u_fifo.rd_data (114,37)          5.05 + 4.63 ns
7/2  lanes.g_lane[0].u_report.memory.0.0.DOB6 (64,82) -> u_report.read_data (68,19)  5.05 + 4.12 ns
8/2  g_fft[0].transform.rom34.table_rom.0.0.DOB1 (69,70) -> rom34.data_b (35,32)     4.26 + 3.63 ns
8/1  g_fft[0].transform.twiddle1.total_im (55,60) -> out_im carry chain (29,35)      7.33 ns
```

A control run of the release flow (nextpnr with the grid's flags and the
`flow/regions.py` of `111d2a8`) on the same netlist, run beside those of this commit,
gave exactly the release figures of speed 7 and 8 seed 1: core 122.91 and 145.16 MHz,
lane 109.21 and 116.13 MHz, the same remapped multipliers, and 7 and 2 errors from the
new check. nextpnr is therefore repeatable here, and the loss comes from the DSP
regions, which the global placement does not see. The legaliser moves each
multiplier into its region, and the placement that follows differs from the release
from there on. Two seeds per grade do not show whether the loss is systematic or the
chance of a new placement.

## Not checked

Seeds 3 and 4 were not run with the change, nor any other split of the blocks, nor a
post-placement repair of mixed blocks instead of regions. The output paths of the
multipliers (P to the fabric) are timed by nextpnr in their own clock now, but the
report's net timings list only 8 of the 3,240 used P nets (7/1 of both commits), so
the table gives input paths only. The check follows nextpnr's block and not the
silicon's, in which each slice takes its clock lines from CIB tiles of its own. The
check reads the clock selects and CLKn nets of the routed design, from which the
bitstream is written, but the DSP clock bits of the packed configuration were not
read back. The four bitstreams packed (`make bitstream`), and no placement picture
was drawn.
