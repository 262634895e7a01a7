# Interface budgets and crossing bounds, commit d2d771b

The routed figures of the clock and reset plan, the interface manual (Host port,
Timing), the pin and bank plan and the floorplan were moved to the closing place and
route of commit `d2d771b`, speed grade 8 with seeds 1 to 4 and speed grade 7 with
seeds 1 to 8, made from a clean clone with `make pnr-grid` (router1, static placer,
the regions of `flow/regions.py`). No place and route was run for this record. The
stored results were read with the `flow/` of this branch, which is identical to that
of `d2d771b`, one run at a time, with

```
python3 flow/timing_report.py build/pnr/speed<s>_seed<n>/report.json build/pnr/speed<s>_seed<n>/nextpnr.log
python3 flow/check_crossings.py build/pnr/speed<s>_seed<n>/report.json flow/clock_domains.csv flow/crossings.csv
python3 flow/interface_timing.py build/pnr/speed<s>_seed<n>/report.json build/pnr/speed<s>_seed<n>/routed.json
python3 flow/check_dsp_clocks.py build/pnr/speed<s>_seed<n>/routed.json flow/clock_domains.csv --report build/pnr/speed<s>_seed<n>/report.json
python3 flow/placement.py build/pnr/speed<s>_seed<n>/routed.json <picture>
```

The outputs equal the check lines that the grid printed, and every picture written
outside the clone is byte for byte the grid's own. The `critical_paths` of each
report, the reference route and the placed sites of the held cells of each routed
design were also read.

The first runs of speed 7 seeds 1, 2, 5 and 6 were terminated from outside in the
analytic placer (their logs end in `Terminated` near iteration 308), so
`make pnr-grid` ended with status 2. The
four were run again in the same clone at `d2d771b`, from the same synthesized netlist
and with unchanged input stamps, and that rerun ended with status 0. Speed 7 seed 3
routed last (router1 1,838 s against 427 to 873 s on the others). All twelve runs
ended with nextpnr status 0 and met every clock with no hold violation, and the
timing, crossing, interface and DSP clock checks reported 0 errors on each. Every
bitstream packed.

| Figure | 8/1 | 8/2 | 8/3 | 8/4 | 7/1 | 7/2 | 7/3 | 7/4 | 7/5 | 7/6 | 7/7 | 7/8 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| core (MHz), target 102.4 | 143.33 | 139.66 | 140.21 | 133.49 | 123.38 | 115.07 | 117.59 | 114.13 | 122.50 | 123.08 | 123.96 | 119.62 |
| lane (MHz), target 76.8 | 127.18 | 123.27 | 113.64 | 121.68 | 109.16 | 110.38 | 109.87 | 106.07 | 103.30 | 93.48 | 108.31 | 108.94 |
| capture, lowest of four (MHz), target 204.8 | 405.19 | 423.91 | 413.05 | 434.97 | 313.28 | 388.20 | 299.85 | 378.79 | 358.42 | 389.41 | 376.65 | 381.83 |
| sck (MHz), target 50.0 | 181.00 | 164.53 | 190.55 | 171.56 | 152.32 | 159.90 | 157.90 | 141.66 | 155.52 | 153.63 | 151.93 | 150.42 |
| worst setup slack (ns) | 2.414 | 2.523 | 2.461 | 2.273 | 1.659 | 1.074 | 1.260 | 1.002 | 1.601 | 1.639 | 1.697 | 1.404 |
| DSP blocks in use | 33 | 33 | 34 | 34 | 33 | 33 | 34 | 34 | 32 | 34 | 31 | 34 |
| SA placement / routing (s) | 699 / 580 | 762 / 516 | 929 / 472 | 734 / 493 | 546 / 595 | 626 / 427 | 781 / 1838 | 657 / 662 | 488 / 873 | 547 / 638 | 661 / 430 | 719 / 574 |

## Crossings

Every multiplier is now timed in its own clock. `flow/check_dsp_clocks.py` found the
96 DSP cells in 31 to 34 blocks per run, each block on one clock, so no path within
one domain is reported as a crossing. At `111d2a8` such multiplier paths led the
core to lane and lane to core pairs on most runs. Now the core to lane pair is led
on every run by the symbol descriptor into the report registers of the lanes, and
the lane to core pair by the device reset. The longest paths of the two pairs fell
by 3.5 and 2.9 ns.

| Crossing pair, longest path of all runs | 111d2a8 (8 runs) | d2d771b (12 runs) | Bound |
|---|---|---|---|
| capture to core | 1.888 ns (7/4) | 1.901 ns (7/1) | 9.766 ns |
| core to capture | 2.262 ns (7/4) | 2.577 ns (7/7) | 4.883 ns |
| core to lane | 7.848 ns (7/2), multiplier | 4.307 ns (7/6) | 13.021 ns |
| lane to core | 8.575 ns (7/2), multiplier | 5.635 ns (7/2) | 9.766 ns |
| SCK to core | 5.473 ns (7/4) | 5.408 ns (7/3) | 9.766 ns |
| core to SCK | 1.875 ns (7/3) | 1.872 ns (7/7) | 20.0 ns |
| lane to SCK | 6.550 ns (7/3) | 5.362 ns (7/4) | 20.0 ns |
| lane to edge clock | 4.30 ns (7/1) | 2.063 ns (7/2) | 104.2 ns |

The lane to edge clock row is now read from the report's path to `<async>`, with
three decimals, and is the ECLKSYNCB STOP on nine runs and the CLKDIVF reset on 8/2,
7/6 and 7/7. The core clock also reaches an asynchronous endpoint, the
`ports_locked` pin (3.662 to 4.595 ns), which is a status output and not a crossing.
The lines of each check on the two pairs that the multipliers used to lead, with
the host pin path and the DSP check:

```
== speed8_seed1
core       lane           2.797    13.021
lane       core           3.981     9.766
check_crossings: 0 errors
worst pin to sck rise 4.775, g_io[1].pad to registers.u_qspi.read_addr_TRELLIS_FF_Q_5
interface_timing: 0 errors
check_dsp_clocks: 96 DSP cells in 33 blocks, 0 errors
== speed8_seed2
core       lane           3.050    13.021
lane       core           5.122     9.766
check_crossings: 0 errors
worst pin to sck rise 4.509, g_io[2].pad to registers.u_qspi.read_addr_TRELLIS_FF_Q_6
interface_timing: 0 errors
check_dsp_clocks: 96 DSP cells in 33 blocks, 0 errors
== speed8_seed3
core       lane           3.022    13.021
lane       core           4.888     9.766
check_crossings: 0 errors
worst pin to sck rise 4.179, g_io[0].pad to registers.u_qspi.read_addr_TRELLIS_FF_Q_7
interface_timing: 0 errors
check_dsp_clocks: 96 DSP cells in 34 blocks, 0 errors
== speed8_seed4
core       lane           3.052    13.021
lane       core           4.787     9.766
check_crossings: 0 errors
worst pin to sck rise 4.580, g_io[2].pad to registers.u_qspi.address_TRELLIS_FF_Q
interface_timing: 0 errors
check_dsp_clocks: 96 DSP cells in 34 blocks, 0 errors
== speed7_seed1
core       lane           2.844    13.021
lane       core           5.315     9.766
check_crossings: 0 errors
worst pin to sck rise 4.742, g_io[2].pad to registers.u_qspi.read_addr_TRELLIS_FF_Q_6
interface_timing: 0 errors
check_dsp_clocks: 96 DSP cells in 33 blocks, 0 errors
== speed7_seed2
core       lane           3.064    13.021
lane       core           5.635     9.766
check_crossings: 0 errors
worst pin to sck rise 5.414, g_io[2].pad to registers.u_qspi.read_addr_TRELLIS_FF_Q_6
interface_timing: 0 errors
check_dsp_clocks: 96 DSP cells in 33 blocks, 0 errors
== speed7_seed3
core       lane           4.301    13.021
lane       core           5.368     9.766
check_crossings: 0 errors
worst pin to sck rise 5.127, g_io[1].pad to registers.u_qspi.read_addr_TRELLIS_FF_Q_5
interface_timing: 0 errors
check_dsp_clocks: 96 DSP cells in 34 blocks, 0 errors
== speed7_seed4
core       lane           2.998    13.021
lane       core           5.418     9.766
check_crossings: 0 errors
worst pin to sck rise 5.051, g_io[3].pad to registers.u_qspi.read_addr_TRELLIS_FF_Q_4
interface_timing: 0 errors
check_dsp_clocks: 96 DSP cells in 34 blocks, 0 errors
== speed7_seed5
core       lane           3.299    13.021
lane       core           5.350     9.766
check_crossings: 0 errors
worst pin to sck rise 4.877, g_io[2].pad to registers.u_qspi.read_addr_TRELLIS_FF_Q_6
interface_timing: 0 errors
check_dsp_clocks: 96 DSP cells in 32 blocks, 0 errors
== speed7_seed6
core       lane           4.307    13.021
lane       core           5.584     9.766
check_crossings: 0 errors
worst pin to sck rise 4.681, g_io[0].pad to registers.u_qspi.read_addr_TRELLIS_FF_Q_7
interface_timing: 0 errors
check_dsp_clocks: 96 DSP cells in 34 blocks, 0 errors
== speed7_seed7
core       lane           3.606    13.021
lane       core           5.382     9.766
check_crossings: 0 errors
worst pin to sck rise 4.898, g_io[3].pad to registers.u_qspi.read_addr_TRELLIS_FF_Q_4
interface_timing: 0 errors
check_dsp_clocks: 96 DSP cells in 31 blocks, 0 errors
== speed7_seed8
core       lane           3.178    13.021
lane       core           5.282     9.766
check_crossings: 0 errors
worst pin to sck rise 5.196, g_io[2].pad to registers.u_qspi.read_addr_TRELLIS_FF_Q_6
interface_timing: 0 errors
check_dsp_clocks: 96 DSP cells in 34 blocks, 0 errors
```

## Host port

The budget now takes the longest input path from nextpnr's worst path from any pin
to an SCK flip-flop, which `flow/interface_timing.py` prints as `worst pin to sck
rise`. The budget of `f4818cb` took the route from the CS_N pad to its first load
instead (4.058 ns on its 7/1), while the worst pin path of the same run was 4.414 ns,
so the setup it gave (3.1 ns) was 0.4 ns short. On every run of `d2d771b` the worst
pin path runs from an IO pad into the address registers of the SCK side, 4.179 to
5.414 ns, against 3.446 to 4.329 ns for the CS_N route. The setup asked of the host therefore rises to 4.5 ns.

| Host port figure | f4818cb (7/1, 8/2) | d2d771b (12 runs) |
|---|---|---|
| input pin to SCK flip-flop | 2.624 to 4.058 ns (8/2, 7/1) | 2.704 to 5.414 ns (8/3, 7/2) |
| SCK flip-flop to I/O register, against 8 ns less 0.6 ns | 3.971 ns (7/1) | 4.977 ns (7/4) |
| CS_N pin to I/O register set | 0.965 ns (8/2) | 1.138 ns (8/3) |
| IO and CS_N setup at the pins | 3.1 ns | 4.5 ns (1.0 + 5.414 − 2.0) |
| IO hold at the pins | 0.4 ns | 0.3 ns (4.0 − 1.0 − 2.704) |
| IO valid after SCK fall | 7.0 ns | 7.0 ns, assumed figures only |
| IO held after SCK fall | 4.0 ns | 4.0 ns, assumed figures only |
| IO released after CS_N rise | 5.0 ns | 5.2 ns (1.0 + 1.138 + 0.5 + 2.5) |
| lowest SCK Fmax | 143.35 MHz (7/1) | 141.66 MHz (7/4) |

The assumed figures are unchanged (SCK clock tree 2.0 to 4.0 ns, input buffer 1.0 ns,
output buffer 1.5 to 2.5 ns, IOLOGIC clock to output 0.5 ns, board 1.0 ns, host setup
and hold 2.0 and 1.0 ns). Rising-edge sampling of read data still needs an SCK low
time of 10 ns.

## Digitizer links, output link, strobe and reference

The derived figures of the digitizer and output links use no routed figure and are
unchanged. Every run gives 0 ns of pad to IDDRX1F spread, every ODDRX2F on its own
bank's edge clock, CLKOP on dedicated wires to both ECLKSYNCB, and 5 pips with no
general routing from the reference pin to the PLL at X125/Y4.

| Figure | 111d2a8 | d2d771b |
|---|---|---|
| capture clock, lowest Fmax, speed 8 and 7 | 366.70 MHz (8/3), 343.17 MHz (7/3) | 405.19 MHz (8/1), 299.85 MHz (7/3) |
| IDDRX1F output to first flip-flop | 2.080 ns (8/2), 2.335 ns (7/4) | 2.299 ns (8/4), 2.790 ns (7/5) |
| DELAYF controls from core | 2.128 ns (8/3), 2.162 ns (7/4) | 1.973 ns (8/1), 2.477 ns (7/7) |
| core flip-flop to ODDRX2F data | 3.711 ns (8/2), 4.133 ns (7/1) | 3.465 ns (8/2), 4.119 ns (7/7) |
| least ODDRX2F data slack | 5.63 ns | 5.64 ns |
| gearing reset to ODDRX2F | 4.367 ns (8/1), 4.839 ns (7/1) | 2.928 ns (8/2), 3.028 ns (7/7) |
| strobe pad to first flip-flop | 2.096 to 3.275 ns | 2.505 to 3.749 ns (8/2, 7/4) |
| strobe first to second flip-flop | 0.706 to 2.064 ns | 0.706 to 1.805 ns (8/1, 7/8) |
| strobe settling left | 7.70 ns | 7.96 ns |
| reference input of the PLL | REFCLK0 on 8/2, 8/4, 7/1 and 7/3 | REFCLK1 on 8/1 to 8/3, 7/2 and 7/3, REFCLK0 on the other seven |

The lowest capture Fmax of speed 7 is port 1 of 7/3 and 7/1 (299.85 and 313.28 MHz),
both led by the FIFO write pointer, and still 46 % above the 204.8 MHz target. The
worst capture path is that pointer on most ports. The exceptions are an IDDRX1F
output into the chunk register (port 0 of 8/2, 8/4 and 7/5), a path within the chunk
register (port 0 of 7/3), the capture reset into the IDDRX1F (port 0 of 8/3 and port 1
of 7/4) and the clock-present divider (port 3 of 7/7).

## Placement

The held cells were compared with the rectangles of `flow/regions.py` by a script
kept outside the project, as for `35e624f`. The middle 80 % of every port front end,
the framer and the host lies inside its region on every run.

| Figure | 8/1 | 8/2 | 8/3 | 8/4 | 7/1 | 7/2 | 7/3 | 7/4 | 7/5 | 7/6 | 7/7 | 7/8 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| cells of ports, framer and host outside | 13 | 20 | 33 | 17 | 24 | 12 | 28 | 17 | 17 | 21 | 21 | 17 |
| farthest of them (tiles) | 3 | 5 | 6 | 12 | 8 | 13 | 11 | 8 | 25 | 14 | 17 | 5 |
| block RAMs outside their region | 5 | 7 | 5 | 8 | 6 | 8 | 8 | 9 | 3 | 7 | 9 | 10 |
| farthest block RAM (tiles) | 12 | 9 | 9 | 18 | 7 | 14 | 18 | 16 | 12 | 9 | 9 | 16 |

The 25 and 17 tiles of 7/5 and 7/7 are one LUT of the host's QSPI logic, placed above
the host region towards the host pads. The block RAMs outside are twiddle ROMs on
every run, lane FIFOs on every run but 8/1, and two host map RAMs on 8/2. The unit
spans of 8/1 and 7/1 are in the floorplan.

![placement, speed 8 seed 1](pnr-d2d771b-speed8-seed1.png)

## Not checked

The bitstreams were not opened. The edge clock routes were checked only through
`flow/interface_timing.py`. The assumed figures of the budgets (SCK clock tree, I/O
buffers, IOLOGIC clock to output, DELAYF tap, IDDRX1F setup and hold, bank skew, host
and decoder figures) are unchanged and still assumed. The count of held cells outside
their regions is not a flow check. The design review's DR-28 was written on the
`111d2a8` and `f4818cb` figures and was not changed, since the read data valid time
is unchanged. The README's release table still quotes release 1.1.
