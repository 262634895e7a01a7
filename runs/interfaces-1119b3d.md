# Interface budgets and crossing bounds, commit 1119b3d

The interface budgets of the pin and bank plan and the interface manual, and the
routed bounds of the clock and reset plan, were filled from the stored place and
route results of commit `1119b3d` (speed 8 seeds 1, 3 and 4, speed 7 seeds 1 and 3).
No new place and route was run. Each run was read with

```
python3 flow/interface_timing.py build/pnr/speed<s>_seed<n>/report.json build/pnr/speed<s>_seed<n>/routed.json
python3 flow/check_crossings.py build/pnr/speed<s>_seed<n>/report.json flow/clock_domains.csv flow/crossings.csv
```

Both passed on all five runs. Speed 8 seed 2 and speed 7 seeds 2 and 4 have no
routed result and were not read.

The existing host port budget assumed 12 ns from the SCK fall to valid read data. The
routed path from the SCK fall to the IO buffer is 3.48 ns for the data and 4.41 ns for
the output enable (speed 7 seed 3), and nextpnr times neither the SCK clock tree nor
the I/O buffers. With those assumed at 4.0 ns and 1.0 and 2.5 ns, read data is valid
10.9 ns after the fall. A host that samples on the rising edge has 10 ns at 50 MHz and
needs 13.9 ns with its setup and the board, so the interface manual now requires
falling-edge sampling of read data above 35 MHz. The requirement of 50 MHz is
unchanged.

```
== speed7_seed3
host port (ns)
sck 127.32 MHz
io pad to first sck flop 2.296 to 3.188
sck flop to io pad 3.482, enable to io pad 4.545
worst pin to sck rise 4.650, qspi_io[0]$tr_io to registers.u_qspi.write_dropped_TRELLIS_FF_Q
worst sck fall to pin 4.413, io_oe_LUT4_Z_D_TRELLIS_FF_Q to qspi_io[2]$tr_io
interface_timing: 0 errors
```

| Host port figure | Before | After |
|---|---|---|
| IO valid after SCK fall | ≤ 12 ns, assumed | ≤ 10.9 ns, routed plus assumed buffers and clock tree |
| read data sampling at 50 MHz | rising edge implied | falling edge above 35 MHz |
| IO setup and hold at the pins | not given | 3.7 and 1.7 ns |
| IO released after CS_N rise | "as soon as CS_N rises" | ≤ 12 ns |

The crossing list gained two rows that the routed reports show and no list carried:
the lane hazard flag (lane to core, through two core flops) and the ECLKSYNCB STOP and
CLKDIVF reset (lane to edge clock). The first was matched by the check only through
other rows of the same pair of domains. The second ends at an asynchronous endpoint
in nextpnr's report, so the check does not see it, and its figure (3.41 ns on speed 8
seed 1, 4.47 ns on speed 7 seed 1) comes from the `Max delay` line of the log.

| Crossing list | Before | After |
|---|---|---|
| routed bound | "passed" on speed 8 seeds that met timing | longest path of every pair on five runs, worst 5.249 ns (SCK to core, speed 7 seed 1) against 9.766 ns |
| rows | 17 | 18 in `flow/crossings.csv`, lane to edge clock in the documents only |

The new script was seen to fail on its bad case in `make flow-cases`
(`expect_failure: tests/cases/interface_bad.expect failed as expected (8 lines)`,
215 errors in all), and on a report cut to its first 100,000 bytes it stops with
`cannot run` and status 2.

Not checked: no public ECP5 figure was found for the DELAYF tap, the IDDRX1F setup,
hold and X1 rate on a primary clock, the skew between banks 2 and 3, the I/O buffer
delays or the primary clock tree delay, so each is assumed in its budget. The PLL
ranges were read from a public quotation of the data sheet's table, not from the data
sheet itself. The crossing check bounds each pair of domains by its longest path and
cannot tell which crossing of the pair a path belongs to.
