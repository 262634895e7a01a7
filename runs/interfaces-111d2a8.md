# Interface budgets and crossing bounds, commit 111d2a8

The routed figures of the pin and bank plan, the interface manual, the clock and reset
plan and the floorplan were moved from commit `741fdd7` to the closing place and route
of commit `111d2a8`, all eight runs (speed 8 and 7, seeds 1 to 4), made from a clean
clone with `make -k pnr-grid` (router1, static placer, the regions of
`flow/regions.py`). No place and route was run for this record. The stored results
were read with the `flow/` of this branch, which is identical to that of `111d2a8`,
one run at a time, with

```
python3 flow/timing_report.py build/pnr/speed<s>_seed<n>/report.json build/pnr/speed<s>_seed<n>/nextpnr.log
python3 flow/check_crossings.py build/pnr/speed<s>_seed<n>/report.json flow/clock_domains.csv flow/crossings.csv
python3 flow/interface_timing.py build/pnr/speed<s>_seed<n>/report.json build/pnr/speed<s>_seed<n>/routed.json
python3 flow/placement.py build/pnr/speed<s>_seed<n>/routed.json <picture>
```

The pictures were written outside the clone, and that of 8/1 is byte for byte the
committed one. The `Max delay` lines of each log, the `critical_paths` of each report
and the multiplier cells and reference route of each routed design were also read.
Every run ended with nextpnr status 0, and all three checks reported 0 errors on all
eight.

| Clock | Target (MHz) | 8/1 | 8/2 | 8/3 | 8/4 | 7/1 | 7/2 | 7/3 | 7/4 |
|---|---|---|---|---|---|---|---|---|---|
| core | 102.4 | 145.16 | 136.43 | 138.12 | 140.96 | 122.91 | 117.98 | 118.95 | 125.83 |
| lane | 76.8 | 116.13 | 124.60 | 124.94 | 121.65 | 109.21 | 103.73 | 112.94 | 107.81 |
| capture, lowest of four | 204.8 | 407.50 | 405.68 | 366.70 | 399.84 | 355.49 | 360.75 | 343.17 | 376.22 |
| sck | 50.0 | 176.15 | 164.07 | 168.72 | 165.98 | 143.99 | 156.03 | 146.80 | 144.24 |
| worst setup slack (ns) | | 2.428 | 2.417 | 2.155 | 2.381 | 1.628 | 1.288 | 1.357 | 1.817 |
| hold | | none | none | none | none | none | none | none | none |
| crossings, interfaces | | pass | pass | pass | pass | pass | pass | pass | pass |
| SA placement / routing (s) | | 394 / 518 | 404 / 687 | 592 / 482 | 510 / 599 | 479 / 531 | 788 / 767 | 645 / 393 | 427 / 421 |

Speed 7 seeds 1 and 4 give the same figures as the runs with regions at `bf8ee2e`.

## Host port

The host region holds the QSPI logic in rows 28 to 56, about 40 rows below its pads
on the top edge, so the pad paths are longer than at `741fdd7`. On 7/1 the CS_N pad
at (76,0) reaches a flop of the read handshake at (55,44) through one 5.80 ns route,
and on 7/4 the enable gate `io_oe_LUT4_Z` at (71,38) reaches the tristate inverter
of `qspi_io[3]` at (75,2) through a 3.09 ns route:

```
== speed7_seed1
worst pin to sck rise 6.154, qspi_cs_n$tr_io to registers.read_ack_..._TRELLIS_FF_Q_1
worst sck rise to pin 6.483, registers.u_qspi.out_enable_TRELLIS_FF_Q to qspi_io[0]$tr_io
== speed7_seed4
sck flop to io pad 3.607, enable to io pad 6.058
worst sck fall to pin 5.893, io_oe_LUT4_Z_D_TRELLIS_FF_Q to qspi_io[3]$tr_io
```

With the clock tree and buffers assumed as before (4.0 ns and 2.5 ns), read data is
valid 4.0 + 5.893 + 2.5 = 12.4 ns after the SCK fall. A host that samples on the
rising edge needs 15.4 ns with its setup and the board, which allows at most
32.4 MHz, so the interface manual now asks for falling-edge sampling of read data
above 32 MHz instead of 33 MHz. The 50 MHz requirement is unchanged, and
falling-edge sampling leaves 4.6 ns of setup and 2.8 ns of hold margin at 50 MHz.

| Host port figure | 741fdd7 | 111d2a8 |
|---|---|---|
| SCK fall to IO, output enable | 5.288 ns (7/4) | 5.893 ns (7/4) |
| SCK fall to IO, read data | 4.373 ns (7/4) | 4.037 ns (7/1) |
| input pin to SCK flip-flop | 1.912 to 4.921 ns (7/3, 7/4) | 2.798 to 6.154 ns (8/2, 7/1) |
| IO valid after SCK fall | 11.8 ns | 12.4 ns |
| rising-edge sampling of read data | up to 33.7 MHz | up to 32.4 MHz |
| falling-edge sampling required | above 33 MHz | above 32 MHz |
| falling-edge margins at 50 MHz | 5.2 ns setup, 2.8 ns hold | 4.6 ns setup, 2.8 ns hold |
| IO and CS_N setup, IO hold at the pins | 4.0 and 1.1 ns | 5.2 and 0.3 ns |
| IO released after CS_N rise | ≤ 13.6 ns (7/4) | ≤ 15.8 ns (7/1) |
| lowest SCK Fmax | 146.2 MHz (7/4) | 143.99 MHz (7/1) |

The setup asked of the host is now set by CS_N (1.0 + 6.154 − 2.0), and the hold
falls to 0.3 ns because the shortest route from an IO pad to its first flop grew
from 1.912 to 2.798 ns. The release after CS_N rise is 1.0 + 5.798 + 6.483 + 2.5 =
15.8 ns on 7/1.

## Digitizer links, output link, strobe and reference

The derived figures of the digitizer links and the output link use no routed figure
and are unchanged. Every run gives 0 ns of pad to IDDRX1F spread, every ODDRX2F on its
own bank's edge clock, CLKOP on dedicated wires to both ECLKSYNCB, and 5 pips with no
general routing from the reference pin to the PLL at X125/Y4. The worst capture path
is the FIFO write pointer on every port and run except port 3 of 7/2, where it is the
capture reset into the chunk flag.

| Figure | 741fdd7 | 111d2a8 |
|---|---|---|
| capture clock, lowest Fmax, speed 8 and 7 | 366.5 MHz (8/4), 347.9 MHz (7/4) | 366.70 MHz (8/3), 343.17 MHz (7/3) |
| IDDRX1F output to first flip-flop | 2.172 ns (8/2), 2.705 ns (7/3) | 2.080 ns (8/2), 2.335 ns (7/4) |
| DELAYF controls from core | 2.288 ns (8/1), 2.494 ns (7/1) | 2.128 ns (8/3), 2.162 ns (7/4) |
| core flip-flop to ODDRX2F data | 2.926 ns (8/2), 3.865 ns (7/1) | 3.711 ns (8/2), 4.133 ns (7/1) |
| least ODDRX2F data slack | 5.90 ns | 5.63 ns |
| gearing reset to ODDRX2F | 2.714 ns (8/1), 3.582 ns (7/3) | 4.367 ns (8/1), 4.839 ns (7/1) |
| strobe pad to first flip-flop | 0.834 to 2.227 ns | 2.096 to 3.275 ns (8/1, 7/4) |
| strobe first to second flip-flop | 0.705 to 2.340 ns | 0.706 to 2.064 ns (8/2, 8/4) |
| strobe settling left | 7.42 ns | 7.70 ns |
| reference input of the PLL | REFCLK1, REFCLK0 on 8/2, 7/1, 7/3 and 7/4 | REFCLK1, REFCLK0 on 8/2, 8/4, 7/1 and 7/3 |

## Crossings

Every pair of domains that nextpnr reports matched the crossing list, and no row of
the list went without a routed path.

| Crossing pair, longest path of all runs | 741fdd7 | 111d2a8 | Bound |
|---|---|---|---|
| capture to core | 1.830 ns (7/4) | 1.888 ns (7/4) | 9.766 ns |
| core to capture | 2.594 ns (7/1) | 2.262 ns (7/4) | 4.883 ns |
| core to lane | 2.841 ns (7/4) | 7.848 ns (7/2) | 13.021 ns |
| lane to core | 7.138 ns (7/4) | 8.575 ns (7/2) | 9.766 ns |
| SCK to core | 5.811 ns (7/3) | 5.473 ns (7/4) | 9.766 ns |
| core to SCK | 1.815 ns (7/3) | 1.875 ns (7/3) | 20.0 ns |
| lane to SCK | 5.348 ns (7/4) | 6.550 ns (7/3) | 20.0 ns |
| lane to edge clock | 3.64 ns (7/3) | 4.30 ns (7/1) | 104.2 ns |

The longest core to lane path of every run but 8/1, and the longest lane to core
path of every run but 8/1 and 7/3, is not a crossing. Since `bf8ee2e` the lanes'
products are MULT18X18D cells with their output register, and the placer puts some of
them in a DSP block with FFT multipliers. The four cells of a block share its clock
lines, so nextpnr moves the output register of the cells of one clock to the block's
CLK1 (1 to 24 cells per run), leaves the other clock on CLK0, and times those cells
against CLK0. A path within one domain into or out of such a cell is reported as a
crossing:

```
== speed7_seed2
core -> lane 7.848  lanes.g_lane[3].u_lane.u_gsq_re.multiplier => lanes.g_lane[3].u_lane.gpow_e3_TRELLIS_FF_Q_34.DI
lane -> core 8.575  lanes.g_lane[0].u_lane.e_own_re_TRELLIS_FF_Q_17 => lanes.g_lane[0].u_lane.u_sq_own_re.multiplier.A17
== speed7_seed1
core -> lane 5.833  g_fft[0].transform.twiddle5.multiply_ii.a_near_TRELLIS_FF_Q_16 => g_fft[0].transform.twiddle5.multiply_ii.multiplier.multiplier.A16
```

Such paths are missing from the Fmax of their own clock. Both pairs stay below the
core period (9.766 ns) on every run, so the hidden core paths into FFT multipliers
(7/1, 7/2, 7/4 and 8/2) also meet the core clock, and the hidden lane paths meet the
lane clock. The genuine crossings of the two pairs are bounded by the same figures.
On 8/1 the pairs are led by genuine crossings, the symbol descriptor into lane 1's
report (4.060 ns) and the device reset (5.188 ns). The held read address of the host
leads SCK to core on 8/4, 7/2 and 7/3 (5.310 ns on 7/2, into a map RAM's address
register). The lane to edge clock row, from the `Max delay` line of each log, is the
ECLKSYNCB STOP on seven runs and the CLKDIVF reset on 8/2.

## Placement

Every port's front end, the framer and the host keep their middle 80 % inside their
regions on all eight runs. Between 7 and 69 cells of these units per run, most of
them flip-flops, were placed outside their region, at most 15 tiles from its edge (the
framer on 7/2). The unit spans of 8/1 and 7/1 are in the floorplan.

![placement, speed 8 seed 1](pnr-111d2a8-speed8-seed1.png)

![placement, speed 7 seed 1](pnr-111d2a8-speed7-seed1.png)

## Not checked

The bitstreams were not opened. The edge clock routes were checked only through
`flow/interface_timing.py`. The crossing check bounds a path reported as core to lane
by the lane period, so a core path hidden there would pass it up to 13.021 ns, and
nextpnr checks no hold on the hidden paths. The assumed figures of the budgets (SCK
clock tree, I/O buffers, DELAYF tap, IDDRX1F setup and hold, bank skew, host and
decoder figures) are unchanged and still assumed. The design review's DR-28 was
written on the `1119b3d` and `741fdd7` figures and was not changed.

## Crossing check with the shorter period

After this reading `flow/check_crossings.py` was changed to hold every pair of clock
domains to the shorter of its two periods, so that a core path into an FFT multiplier
reported as core to lane is held to the core period. The changed check was run on the
eight stored reports of `111d2a8` and reported 0 errors on each. On its bad input
(`tests/cases/crossings_bad.csv`) the core to lane path of 14.100 ns now fails against
9.766 ns instead of 13.021 ns, and `make flow-cases` passes.
