# Interface budgets and crossing bounds, commit 741fdd7

The routed figures of the pin and bank plan, the interface manual and the clock and
reset plan were moved from commit `1119b3d` to the closing place and route of commit
`741fdd7` (speed 8 seeds 1, 2 and 4 and speed 7 seeds 1, 3 and 4). No place and route
was run for this record. The stored results were read with the `flow/` of `741fdd7`,
one run at a time, with

```
python3 flow/interface_timing.py build/pnr/speed<s>_seed<n>/report.json build/pnr/speed<s>_seed<n>/routed.json
python3 flow/check_crossings.py build/pnr/speed<s>_seed<n>/report.json flow/clock_domains.csv flow/crossings.csv
```

Both reported 0 errors on all six runs. Runs 7/1 and 7/4 ended with nextpnr status 1,
because their core clocks reached 101.13 and 93.91 MHz against 102.42 MHz (`ERROR: Max
frequency for clock '$glbnet$core_clk': 93.91 MHz (FAIL at 102.42 MHz)` on 7/4). Their
reports were read like the others, and none of the interface or crossing figures
depends on the core clock period being met. Runs 8/3 and 7/2 were terminated while
routing (status 143, `Terminated` in the grid log), 8/3 after 2,236 s with 220,894
arcs left and 7/2 after 2,509 s with 208,318 arcs left, and wrote no report, so they
were not read.

## Host port

The output enable path from the SCK fall grew from 4.413 ns to 5.288 ns on 7/4, of
which 2.943 ns is one routing hop from the enable gate `io_oe_LUT4_Z` to
`qspi_io[3]$tr_io$invert_T`. With the clock tree and buffers assumed as before (4.0 ns
and 2.5 ns), read data is valid 11.8 ns after the fall. A host that samples on the
rising edge needs 14.8 ns with its setup and the board, which allows at most 33.7 MHz,
so the interface manual now asks for falling-edge sampling of read data above 33 MHz
instead of 35 MHz. The 50 MHz requirement is unchanged, and falling-edge sampling
still leaves 5.2 ns of setup and 2.8 ns of hold margin at 50 MHz.

```
== speed7_seed4
host port (ns)
sck 146.24 MHz
io pad to first sck flop 3.503 to 4.280
cs_n pad to first sck flop 4.341
sck flop to io pad 4.373, enable to io pad 5.661
worst pin to sck rise 4.921, qspi_io[1]$tr_io to registers.req_sync_LUT4_D_Z_LUT4_Z_D_LUT4_C_Z_LUT4_Z_13_C_TRELLIS_FF_Q_1
worst sck rise to pin 5.661, registers.u_qspi.out_enable_TRELLIS_FF_Q to qspi_io[3]$tr_io
worst sck fall to pin 5.288, io_oe_LUT4_Z_D_TRELLIS_FF_Q to qspi_io[3]$tr_io
interface_timing: 0 errors
```

| Host port figure | 1119b3d | 741fdd7 |
|---|---|---|
| SCK fall to IO, output enable | 4.413 ns (7/3) | 5.288 ns (7/4) |
| SCK fall to IO, read data | 3.482 ns (7/3) | 4.373 ns (7/4) |
| input pin to SCK flip-flop | 1.373 to 4.650 ns (8/4, 7/3) | 1.912 to 4.921 ns (7/3, 7/4) |
| IO valid after SCK fall | 10.9 ns | 11.8 ns |
| rising-edge sampling of read data | up to 35.9 MHz | up to 33.7 MHz |
| falling-edge sampling required | above 35 MHz | above 33 MHz |
| falling-edge margins at 50 MHz | 6.0 ns setup, 2.8 ns hold | 5.2 ns setup, 2.8 ns hold |
| IO setup and hold at the pins | 3.7 and 1.7 ns | 4.0 and 1.1 ns |
| IO released after CS_N rise | ≤ 12 ns (11.7 ns, 7/3) | ≤ 13.6 ns (7/4) |
| lowest SCK Fmax | 126.4 MHz (7/1) | 146.2 MHz (7/4) |

The setup asked of the host rises from 3.7 to 4.0 ns, set on 7/4 by a 4.591 ns route
from `qspi_io[1]$tr_io` to its first LUT, and the hold falls from 1.7 to 1.1 ns. The
release after CS_N rise grows from 11.7 to 13.50 ns on 7/4, so the manual now gives ≤
13.6 ns instead of ≤ 12 ns.

## Digitizer links, output link, strobe and reference

The derived figures of the digitizer links and the output link (the remaining eye of
±0.525 ns and the board skew left of ±0.711 and ±0.511 ns) use no routed figure and
are unchanged. Every run gives 0 ns of pad to IDDRX1F spread, every ODDRX2F on its own
bank's edge clock, CLKOP on dedicated wires to both ECLKSYNCB, and 5 pips with no
general routing from the reference pin to the PLL at X125/Y4.

| Figure | 1119b3d | 741fdd7 |
|---|---|---|
| capture clock, lowest Fmax, speed 8 and 7 | 316.1 MHz (8/1), 296.8 MHz (7/1) | 366.5 MHz (8/4), 347.9 MHz (7/4) |
| IDDRX1F output to first flip-flop | 3.162 ns (8/1), 3.086 ns (7/3) | 2.172 ns (8/2), 2.705 ns (7/3) |
| DELAYF controls from core | 1.942 ns (8/3), 2.596 ns (7/3) | 2.288 ns (8/1), 2.494 ns (7/1) |
| core flip-flop to ODDRX2F data | 3.141 ns (8/4), 3.592 ns (7/1) | 2.926 ns (8/2), 3.865 ns (7/1) |
| least ODDRX2F data slack | 6.17 ns | 5.90 ns |
| gearing reset to ODDRX2F | 4.150 ns (8/1), 4.962 ns (7/1) | 2.714 ns (8/1), 3.582 ns (7/3) |
| strobe pad to first flip-flop | 1.350 to 2.160 ns | 0.834 to 2.227 ns (8/1, 8/4) |
| strobe first to second flip-flop | 0.711 to 3.093 ns | 0.705 to 2.340 ns (8/4, 8/1) |
| strobe settling left | 6.67 ns | 7.42 ns |
| reference input of the PLL | REFCLK1, REFCLK0 on 7/3 | REFCLK1, REFCLK0 on 8/2, 7/1, 7/3 and 7/4 |

## Crossings

Every pair of domains that nextpnr reports matched the crossing list, and no row of
the list went without a routed path. The lane to core pair is now led by the device
reset into the core reset flops, 7.138 ns on 7/4. The lane to edge clock row still
comes from the `Max delay` line of the log, which on 8/1 is the CLKDIVF reset rather
than the ECLKSYNCB STOP.

| Crossing pair, longest path of all runs | 1119b3d | 741fdd7 | Bound |
|---|---|---|---|
| capture to core | 3.033 ns (8/1) | 1.830 ns (7/4) | 9.766 ns |
| core to capture | 2.696 ns (7/3) | 2.594 ns (7/1) | 4.883 ns |
| core to lane | 2.731 ns (8/4) | 2.841 ns (7/4) | 13.021 ns |
| lane to core | 5.062 ns (7/1) | 7.138 ns (7/4) | 9.766 ns |
| SCK to core | 5.249 ns (7/1) | 5.811 ns (7/3) | 9.766 ns |
| core to SCK | 1.731 ns (7/3) | 1.815 ns (7/3) | 20.0 ns |
| lane to SCK | 3.548 ns (8/4) | 5.348 ns (7/4) | 20.0 ns |
| lane to edge clock | 4.47 ns (7/1) | 3.64 ns (7/3) | 104.2 ns |

## Not checked

The bitstreams and placement images of these runs were not opened. The edge clock
routes listed in the clock and reset plan were checked only through
`flow/interface_timing.py` and the `Promoted` lines of each log, and the route of the
PLL feedback was not counted again. The assumed figures of the budgets (SCK clock
tree, I/O buffers, DELAYF tap, IDDRX1F setup and hold, bank skew, host and decoder
figures) are unchanged and still assumed. The design review's DR-28 was written on the
`1119b3d` figures and was not changed.
