# Block RAM regions and DSP blocks per lane, commit 35e624f

## Cause

With one clock per DSP block (`683c036`) speed 7 seed 1 met the core clock by 0.090 ns.
Three of its four runs were led by a block RAM whose fabric register sat far from it.
A DP16KD read without its output register takes 5.05 ns from the clock on speed 7, so
the route to the register has 4.7 ns of the 9.766 ns core period, and a route across
half the die takes all of it.

```
7/1  lanes.g_lane[0].u_fifo.mem.0.1.DOB3 (64,70) -> u_fifo.rd_data (114,37)          5.05 + 4.63 ns
7/2  lanes.g_lane[0].u_report.memory.0.0.DOB6 (64,82) -> u_report.read_data (68,19)  5.05 + 4.12 ns
8/2  g_fft[0].transform.rom34.table_rom.0.0.DOB1 (69,70) -> rom34.data_b (35,32)     4.26 + 3.63 ns
```

Before the DSP split (`c91f002`) speed 7 seeds 5 and 6 did not converge in router1.
Seed 5 stopped at 217,748 arcs after 1,967 s of routing and seed 6 at 29,271 arcs after
2,429 s. On seed 8 of that commit and seed 2 of release 1.1 the hot spot that
`flow/congestion.py` finds is DSP row 58 at X82 to X95, where the multipliers of lanes
1 to 3 and the FFT twiddles were mixed.

## Fix

`flow/regions.py` now holds each lane's output FIFO (`lanes.g_lane[k].u_fifo.`) in
the framer region and each lane's report unit (`lanes.g_lane[k].u_report.`) in the host
region, and the twiddle ROMs `rom12` and `rom34` of FFT pair k in a rectangle by its DSP
row. The DSP blocks are split per unit instead of per clock, so each lane's 14
multipliers have a row of blocks of their own.

| Region | Cells | X | Y | DP16KD, sites |
|---|---|---|---|---|
| framer | framer, link gearing, 4 lane FIFOs | 100 to 126 | 20 to 75 | 16 of 30 |
| host | host unit and map RAMs, 4 lane report units | 48 to 92 | 28 to 56 | 12 of 19 |
| fft0_rom | twiddle ROMs of pair 0 | 31 to 66 | 20 to 36 | 8 of 16 |
| fft1_rom | twiddle ROMs of pair 1 | 31 to 66 | 56 to 72 | 8 of 16 |

| DSP region | Blocks (X0, row) | Sites | Used |
|---|---|---|---|
| fft0_dsp | 4 to 58, row 34 | 28 | 20 |
| fft1_dsp | 4 to 58, row 58 | 28 | 20 |
| lane0_dsp | 31 to 58, row 10 | 16 | 14 |
| lane1_dsp | 69 to 114, row 10 | 24 | 14 |
| lane2_dsp | 69 to 114, row 34 | 24 | 14 |
| lane3_dsp | 69 to 114, row 58 | 24 | 14 |

The pre-place script counts the DP16KD, LUT and flip-flop cells and sites of every
rectangle (`cc89353`) and stops when one has too few. The largest share is the host
region's 12 of 19 DP16KD sites, and no rectangle fills more than 34 % of its LUT
sites or 28 % of its flip-flop sites. `make flow-cases` runs it on a planted design
with one RAM more than the framer region holds, and it fails as expected:

```
regions: 31 DP16KD in framer, 30 sites
regions: framer has 30 DP16KD sites for 31 cells
```

## Runs

Speed 7, seeds 1, 2, 5 and 6, side by side on the netlist of `683c036` (same SHA-256,
c3165f04…), `make pnr timing dsp-clocks crossings`, router1, static placer. The
constraints at the head of the branch are those of `35e624f` (the pre-place prints
the same held-cell counts). Every run ended with nextpnr status 0, no hold violation,
and 0 errors from `timing`, `dsp-clocks` and `crossings`.

| Speed 7 | Target | 1 at 683c036 | 2 at 683c036 | 5 at c91f002 | 6 at c91f002 | 1 | 2 | 5 | 6 |
|---|---|---|---|---|---|---|---|---|---|
| core (MHz) | 102.4 | 103.37 | 109.11 | not routed | not routed | 118.15 | 119.26 | 117.14 | 115.89 |
| lane (MHz) | 76.8 | 109.03 | 113.65 | | | 109.81 | 112.82 | 108.11 | 112.41 |
| capture, lowest of four (MHz) | 204.8 | 352.86 | 349.04 | | | 363.37 | 352.11 | 351.37 | 350.51 |
| sck (MHz) | 50.0 | 151.22 | 168.24 | | | 151.03 | 157.48 | 159.85 | 156.23 |
| worst setup slack (ns) | | 0.090 | 0.599 | | | 1.300 | 1.379 | 1.227 | 1.135 |
| SA placement (s) | | 938 | 689 | 1,482 | 1,615 | 801 | 664 | 721 | 769 |
| router1 (s) | | 741 | 681 | stopped at 1,967 | stopped at 2,429 | 1,081 | 1,162 | 1,062 | 855 |

The core clock gains 10.2 to 14.8 MHz on seeds 1 and 2, and seeds 5 and 6 now route.
Router1 took longer than on `683c036` for seeds 1 and 2, but both sets ran beside
other place and route jobs, so the times compare only roughly. No path from a held RAM leads the core clock.
Seeds 1 and 2 are led by framer logic inside its region, and seeds 5 and 6 by a stage
3 delay line of FFT pair 0, which is not held:

```
7/1  frames.half...Q (120,74) -> frames.nibble_next...DI (107,61)                                         8.46 ns
7/2  frames.group[3].pending_next...Q (111,67) -> frames.group[0].discard_next...DI (102,75)             8.39 ns
7/5  g_fft[0].transform.stage3.feedback.g_ring.g_block.ring.0.0.DOB9 (69,22) -> out_q[0]...M (11,21)     8.54 ns
7/6  g_fft[0].transform.stage3.feedback.g_ring.g_block.ring.0.0.DOA3 (69,22) -> out_q[0]...M (3,21)      8.63 ns
```

The lane clock is led by paths inside the lanes (8.86 to 9.25 ns of 13.021 ns).

## Congestion

`flow/congestion.py` on the routed designs (bounding-box estimate per tile, hottest
6 × 6 window):

| Run | Mean | 99th percentile | Peak | Hottest window | Per tile | Main units in it |
|---|---|---|---|---|---|---|
| 683c036 7/1 | 61.5 | 151.9 | 223.2 | X66..71 Y42..47 | 150.2 | host 24.5 %, lanes 3, 2, 1 |
| 683c036 7/2 | 62.2 | 155.0 | 228.7 | X21..26 Y29..34 | 152.6 | FFT 0 stages 3 and 4, twiddles of both pairs |
| 35e624f 7/1 | 59.8 | 144.4 | 222.8 | X53..58 Y6..11 | 133.6 | lane 0, 98.8 % |
| 35e624f 7/2 | 60.5 | 147.1 | 235.1 | X66..71 Y18..23 | 139.5 | lanes 0, 1 and 2 |
| 35e624f 7/5 | 59.0 | 136.0 | 215.1 | X4..9 Y27..32 | 133.4 | FFT 0 twiddle 1 and stage 1, port 1 |
| 35e624f 7/6 | 58.5 | 134.0 | 180.4 | X3..8 Y28..33 | 114.6 | FFT 0 twiddle 1 and stages 1 and 2 |

On the same seeds the 99th percentile falls by 5 % (151.9 to 144.4 and 155.0 to
147.1) and the hottest window by 11 and 9 %. Seeds 5 and 6, which did not route
before, lie lower still. The hottest windows of seeds 1, 5 and 6 hold one unit each,
lane 0 by its four blocks of row 10 on seed 1 and FFT pair 0 by port 1 on seeds 5 and
6. That of seed 2 holds the logic of lanes 0 to 2 at X66 to X71, rows 18 to 23,
between the DSP rows. The DSP split per lane and the RAM regions were changed
together, and no placed run separates their effects.

## Failed: FFT delay lines held

The delay lines that led seeds 5 and 6 were added to the FFT regions at `29650b8`
(rings of stages 1 to 4 in X0..66, Y20..36 and Y56..72). The annealer made no
progress after its tenth iteration on seeds 2, 5 and 6, with one core busy and no log
line for 12 minutes, and the runs were stopped. Seed 1 placed in 535 s and was stopped
in router1 with 207,181 arcs left after 294 s, to free its slot. nextpnr's annealer
draws candidate sites in a loop without a limit, in a window around the cell clamped
to its region, and the FFT regions ended on rows 36 and 56, where no DP16KD site is
(the delay-line RAMs had been placed in rows 46 and 82 on `35e624f`).

At `1820a97` every RAM region was redrawn with its edges on DP16KD rows and columns
(FIFOs X100..120 Y22..70, report units X49..91 Y22..46, FFT RAMs X4..64 Y22..46 and
Y46..70). All four seeds again made no progress after the tenth iteration and were
ended after 15 minutes without a log line. That case is not explained, and both commits'
regions were withdrawn: the head of the branch holds the regions of `35e624f`.

## Not checked

Speed 8 and seeds 3, 4, 7 and 8 were not run. `interfaces`, the placement picture and
the bitstream were not made. The lane DSP split was not run without the RAM regions,
and the RAM regions not without the split. Whether held cells stay in their regions
was counted with a throwaway script, not a flow check: up to 7 block RAMs per run lay
outside, all FFT ROMs (up to 19 tiles left of their region) and one lane 3 FIFO RAM
at (98,70), 2 tiles left of the framer region. The stage 3 delay line that leads
seeds 5 and 6 is still free to sit 66 columns from its register.
