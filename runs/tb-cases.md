# Top-level cases and line coverage, commit 3c5f876

Every top-level case ran at commit `3c5f876` in Verilator with line coverage, from a
clean checkout:

```
make coverage
```

The run took 6 min 32 s, building the testbench in two variants (normal and late lane
start) and running 13 cases. Every case passed: each link word of every frame equal to
the model, FFT bins equal to the model in every valid symbol, the strobe-to-header
count constant, no underrun, hazard or FFT schedule flag.

| Case | Simulated | Wall | Result | Strobe to header (core cycles) | FIFO high water |
|---|---|---|---|---|---|
| tb_ci | 886 µs | 18.3 s | pass | 8,713 | 832 |
| tb_dr2 | 714 µs | 14.1 s | pass | 8,713 | 833, 783, 783, 833 |
| tb_dr3 | 527 µs | 10.4 s | pass | 8,713 | 832 |
| tb_dr4 | 527 µs | 9.0 s | pass | 8,713 | 832 |
| tb_dr6 | 3,137 µs | 48.8 s | pass | 8,713 | 832 |
| tb_dr7 | 705 µs | 12.9 s | pass | 8,713 | 832 |
| tb_dr8 | 1,786 µs | 30.6 s | pass | 8,713 | 832 |
| tb_dr11 | 1,605 µs | 34.8 s | pass | 8,713 | 832 |
| tb_dr11, late lane start | 1,605 µs | 33.2 s | pass | 8,713 | 831 |
| tb_dr12 | 705 µs | 14.4 s | pass | 8,713 | 832 |
| tb_dr18 | 924 µs | 18.8 s | pass | 8,713 | 1,200, 783, 783, 833 |
| tb_reset_pin | 741 µs | 15.1 s | pass | 8,713 | 832 |
| tb_reset_pll | 743 µs | 15.7 s | pass | 8,713 | 832 |

The strobe-to-header count is taken from the rising edge of the strobe pin to the
first bit of H0 at the link pins, on every symbol of every group. It is 8,709 cycles
after the flywheel's count 0.

In tb_dr6 the clock of port 2 stopped at the strobe of symbol 4 and returned at the
strobe of symbol 54. Port 2's headers carry the valid bit clear from symbol 3, whose
decision point falls after the stop, to symbol 55, and set again from symbol 56, two
symbols after the clock's return (the limit is ten). Ports 0, 1 and 3 stayed
bit-exact and valid throughout.

In tb_dr18 port 0 has 1,200 active subcarriers at indices 0 to 1,199, and its output
FIFO held all 1,200 words at once, as the specification's depth derivation predicts,
without an underrun.

## Line coverage

1,745 of 1,818 lines of `rtl/` were reached (96.0 %, bar 90 %). The lowest files are
`scheduler.sv` (about 90 %, the relock paths reached only in its unit testbench),
`lane_fifo.sv` (91 %), `port_deframer.sv` (92 %, the scan restart after a failed run)
and `qspi_target.sv` (92 %). Package and structure-only files are not counted.

## Earlier runs

At commit `d3d43a8` all cases but tb_reset_pin and tb_reset_pll passed. Those two
failed with 44 mismatches each, after the reset: the lanes kept their state across
the device reset, because the first strobe after the reset follows the ports' lock
and no invalid symbol runs in between. Commit `e22a004` sweeps the state RAMs after the
lane reset, and both cases pass from then on.

A coverage build of the same testbench lost host reads (register read-backs of zero)
until the host model's status poll stopped calling its own task (commit `e93de32`).
Verilator did not see the recursive task drive `qspi_cs_n` and evaluated the
chip-select logic late. The same defect first showed in the normal build as lost reads
and writes, and the host port's transaction reset was changed then (commit `7fd7b02`).

## Rerun at commit b02db4f

`make coverage` was run again in the working checkout at commit `b02db4f`, whose RTL,
testbenches and cases equal the commit, after the window, deframer, host, FFT
delay-line and lane timing changes. All 13 cases passed with the same checks. The
strobe-to-header count stayed 8,713 core cycles on every symbol and group, tb_dr6 and
tb_dr18 gave the same valid bits and FIFO high water as above (1,200 words on port 0
of tb_dr18), and line coverage was 1,849 of 1,920 lines (96.3 %). The lowest files are
`scheduler.sv` (90.2 %), `lane_fifo.sv` (91.2 %), `port_deframer.sv` (91.9 %) and
`qspi_target.sv` (92.4 %). `make tb-x` and `make gate` were run after it at the same
commit; their results are in the README's status table.

## Rerun at commit 4b7df9a

After the speed 7 changes were withdrawn, `make coverage` was run again in the working
checkout at `4b7df9a`, whose RTL is that of `1119b3d`. All 13 cases passed, the
strobe-to-header count was 8,713 core cycles in every case, tb_dr18 held 1,200 words
on port 0, and line coverage was 1,781 of 1,854 lines (96.1 %), with the same four
lowest files as at `b02db4f`. `make tb-x` and `make gate` were run at the same commit.

## Framing loss and host errors, commit 6f5bec2

Two cases were added to the release list: `tb_framing_loss`, in which the framing bit
of pair 1 of port 2 is inverted from the strobe of symbol 5 to that of symbol 9 while
its clock runs on, and `tb_host_errors`, which provokes the host errors of the
interface manual that no other case reaches. `make tb-long` and `make tb-ci` were run
at `6f5bec2`, whose RTL is that of `4b7df9a`, with the Verilator build at `-j 4`
given on the command line. `make tb-long` took 4 min 48 s with both builds, on a
machine at a load average of 25.

| Case | Simulated | Wall | Result | Strobe to header (core cycles) |
|---|---|---|---|---|
| tb_framing_loss | 1,246 µs | 15.5 s | pass | 8,713 |
| tb_host_errors | 525 µs | 6.7 s | pass | 8,713 |

The other eleven review cases and the late lane-start variant of tb_dr11 passed with
the same count, and tb_ci passed with its planted bit flip reported. tb_ci,
tb_reset_pin and tb_reset_pll now require the not-ready word from the identity read
right after reset, and returned it.

In tb_framing_loss the first inverted slot left the pins at cycle 31,084, one cycle
after the strobe of symbol 5, and port 2 was in its port reset from cycle 31,101 to
32,124, 1,024 cycles. The read during the reset took PORT_STATUS at cycle 31,121 and
the timed read at cycle 32,125, the first cycle after the reset:

```
status read during the port reset, fetch at cycle 31121, reset cycles 31101 to 31238, words 00000019 00000000 00000004 00000000 052a54a9 00000249
status read after the port reset, fetch at cycle 32125, reset cycles 31101 to 32124, words 00000001 00000001 00000000
port 2 framing broken from the strobe of symbol 5 to that of 9, valid again from symbol 11 (2 symbols after clean framing)
```

Port 2's headers carry the valid bit clear from symbol 4, whose decision point came
after the loss, to symbol 10. The port locked again at cycle 56,445, 67.7 µs after the
framing was clean, and symbol 11 was the first valid one. Its words were equal to the
model from then on, and ports 0, 1 and 3 stayed valid and bit-exact throughout.
INVALID_COUNT 2 read 6 in symbol 20, the invalid headers of symbols 5 to 10.

In tb_host_errors all 49 host steps ran and the 33 reads among them returned the
expected words. At 333 MHz SCK the 32-word burst overran the write FIFO from word 21
on. A run by hand with new values in that burst showed words 21, 24, 26 and 29
dropped. The committed burst rewrites the entries with their own values, so it checks
the flag and not which words were lost.

The first run of tb_framing_loss failed on one read, because an expectation of
`tb_expect` given as a plain value applies to every read of the address, and the
status read during the port reset took FRAMING_ERRORS 2 before it was cleared:

```
tb_framing_loss: read 000033 returned 00000004, expected 00000000
```

The expectation was given as a list, which applies only to the reads of the plan, and
the case passed.

Every new check was seen to fail on a bad input, run by hand at `6f5bec2`. The inputs
are copies of the cases with one expectation or key changed, or a copy of a run
folder with its events changed, checked with `--check-only` unless a simulation is
named.

| Check | Bad input | Result |
|---|---|---|
| host step words | HOST_ERROR after the write to an unlisted address expected 0 | FAIL, step 28 read 00000010 |
| host step words, simulation | the late read run at 50 MHz | FAIL, 4 reads differ, the first returning 00000001 00000000 |
| status read after the port reset | PORT_STATUS 2 expected 0x09 (IN_RESET set) | FAIL |
| read in the first cycle | events with that read one cycle later | FAIL, 2 cycles after the last cycle of the reset |
| words against the values before the reset | ALIGN_TAPS 2 changed in the events | FAIL |
| INVALID_COUNT against the headers | 5 in place of 6 in the events | FAIL |
| valid bits of a framing fault | fault declared from symbol 12 to 14 | FAIL, 9 symbols |
| status reads present, simulation | reads aimed at port 1, which never resets | FAIL, no read during or after the reset |
| identity read right after reset | tb_ci expecting the identity | FAIL |
| model rule for framing faults | framing faults left out of the rule | 2 model tests fail |

Line coverage was run over the same fourteen cases at `4643ba2`, whose testbench and
RTL equal `6f5bec2`, through `tb/coverage/coverage.py` with its Verilator builds at
`-j 4` (7 min 2 s). Every case passed, and 1,801 of 1,854 lines of `rtl/` were reached
(97.1 %, against 96.1 % at `4b7df9a`). `qspi_target.sv` rose from 92.4 % to 100 % and
`port_deframer.sv` from 91.9 % to 95.9 %. The lowest files are now `scheduler.sv`
(90.2 %) and `lane_fifo.sv` (91.2 %).

Not run or not checked: the gate-level run, whose new probes are tied off and were
checked only against its probe list, and the four-state run. The map write that reaches the core in the four cycles after a decision pulse is
not provoked. ALIGN_TAPS reading 0 once the scan loads the DELAYFs is stated in the
interface manual and not checked. The late read and the full write FIFO need SCK at
333 MHz, far beyond the 50 MHz limit, because at the limit neither can happen.

## Held map write, commit 54d7882

tb_host_errors gained a map write to port 1's entry 700 timed into the four cycles
that the core holds after the decision pulse of symbol 4, at which port 1 swaps.
`make tb-long` (5 min 12 s with both builds) and `make tb-ci` were run at `54d7882`,
and every case passed with the strobe-to-header count of 8,713 cycles. tb_ci's planted
bit flip was reported.

| Case | Simulated | Wall | Result | Strobe to header (core cycles) |
|---|---|---|---|---|
| tb_framing_loss | 1,246 µs | 21.5 s | pass | 8,713 |
| tb_host_errors | 525 µs | 8.3 s | pass | 8,713 |

tb_framing_loss gave the same cycles and words as at `6f5bec2`. In tb_host_errors the
core took the write from its FIFO at cycle 31,209, one cycle after the decision pulse
at 31,208, held it through the swap and refused it. HOST_ERROR read `0x4`,
MAP_REFUSED 1, and the entry and ACTIVE_COUNT 1 (1,898 in both banks) were unchanged
after the copy. All 54 host steps ran and their 37 reads returned the expected words.

```
tb_host_errors: map write taken from the FIFO 1 cycles after the decision pulse
tb_host_errors: host steps, 54 run and 37 reads checked
```

The check of the held write was seen to fail on two bad inputs at `63d1f31`, whose
testbench equals `54d7882`.

| Bad input | Result |
|---|---|
| events with the write taken 4 cycles after the pulse | FAIL, outside the four held cycles |
| the write timed into symbol 5, where no port swaps (simulation) | FAIL, HOST_ERROR 0, MAP_REFUSED 0, entry 0x01, inactive count 1,897 |

Line coverage over the fourteen cases at `54d7882`, run as before (7 min 2 s), gave
the same figures: 1,801 of 1,854 lines (97.1 %), every case passing. The held write
reaches no line that the other steps had not reached. The map write that reaches the
core just before a decision pulse, and so joins the new bank, is still provoked only
by the ordinary updates, which end long before the pulse.

## Merge with the host status copies, commit 8551497

The framing-loss case was written against the host of `1119b3d`. When it met the host
status copies of `c45d5c6` (returned at `ccfe60b`), `make tb-long` at `8551497` failed
it with one error, all other cases passing:

```
tb_framing_loss: status read after the port reset of port 2 returned 00000009 00000001 00000000, expected 00000001 00000001 00000000
```

The host now reads its own copy of the port status, taken one core cycle earlier, so
a read served in the first cycle after the port reset still sees IN_RESET. The copies
stay, because they carry the read mux's speed 7 timing, and the interface manual
(Resets, port reset) now states the one-cycle lag and this outcome. The case expects
`0x09`, and it passes at the commit that makes both changes.

## Release run at commit 741fdd7

The release run of `741fdd7` (release record) ran every top-level case from a clean
clone, after the lane rebuild, the hot-cluster tracks and the host status copies.
`tb_ci`, all 13 review and top-level cases of the release list and the late lane-start
variant of tb_dr11 passed, each bit-exact with the model, with a strobe-to-header
count of 8,713 core cycles on every symbol. `tb_full` passed with the figures of the
full-length record. Line coverage over the 14 cases was 1,952 of 2,003 lines of
`rtl/` (97.5 %). The lowest files were `scheduler.sv` (90.2 %), `lane_fifo.sv`
(91.2 %), `host.sv` (95.5 %) and `port_deframer.sv` (95.9 %). The four-state run and
the gate-level smoke test passed.

## Ingress report cases, commits 04d5b10 and 65be6b5

Six cases read the ingress report through the host port by the interface manual's
read procedure, and tb_full now reads its six reports. The testbench and checks were
written from the specification before the report RTL existed. At `04d5b10` they were
run on the RTL of `0a41114`, which has no report, so REPORT_STATUS and the REPORT
window read 0. Every report read failed there, as it must: no poll of REPORT_STATUS
found READY, and the words, read all the same, differed from the model's reports.

```
tb_report_periods: error report 0 never complete, REPORT_STATUS 00000000
tb_report_periods: report 0 (normal) port 0 word 1: 00000000, model 0010000a
tb_report_periods: report 0 (normal) port 0: 2 words read, the model's header announces 22
tb_report_dense: register 000016 reads back 00000000 after a boot write of 00000010
```

The report RTL (`2138980`, merged into main at `e740393`) was merged into the branch
at `65be6b5`, together with the renewed-track and DC rules of the lane and REPORT_MIN's
new default of 6. Every case passed there, on the first run, with every report word
equal to the model. The runs were made one or two at a time on a machine shared with
other jobs (load average 9 to 16).

| Case | Simulated | Simulation wall | At 04d5b10, RTL of 0a41114 | At 65be6b5 |
|---|---|---|---|---|
| tb_report_dense | 1,615 µs | 14.3 s | fail, 17 errors | pass |
| tb_report_periods | 2,505 µs | 24.7 s | fail, 80 errors | pass |
| tb_report_outage | 1,785 µs | 18.7 s | fail, 25 errors | pass |
| tb_report_min | 1,787 µs | 16.5 s | fail, 34 errors | pass |
| tb_report_port_reset | 1,245 µs | 12.9 s | fail, 17 errors | pass |
| tb_report_core_reset | 2,451 µs | 27.0 s | fail, 36 errors | pass |
| tb_full | 4,875 µs | 59.9 s | fail, 84 errors | pass |
| tb_ci | 886 µs | 8.4 s | pass | pass |

`python3 tb/top/run.py --plant tb_ci tb_report_dense`, the command of `make tb-ci`,
took 32.8 s at `65be6b5`, against about 11 s for tb_ci alone. tb_report_dense spends
about 0.7 ms of its simulated time writing its four maps at boot.

The reports that the cases produced, as FOUND/COVERED of ports 0 to 3:

```
tb_report_dense: report 0 (normal): accepted, REPORT_STATUS 00020000 then 00020000, 266 words of bank 0, FOUND/COVERED 147/16 1/16 2/16 113/16
tb_report_outage: report 0 (normal): accepted, REPORT_STATUS 00020000 then 00020000, 12 words of bank 0, FOUND/COVERED 1/16 0/6 0/0 1/16
tb_report_outage: report 1 (normal): accepted, REPORT_STATUS 00020001 then 00020001, 16 words of bank 1, FOUND/COVERED 2/16 1/16 1/12 0/4
tb_report_min: report 0 (normal): accepted, REPORT_STATUS 00020000 then 00020000, 134 words of bank 0, FOUND/COVERED 22/16 22/16 12/16 7/16
tb_report_min: report 1 (normal): accepted, REPORT_STATUS 00020001 then 00020001, 20 words of bank 1, FOUND/COVERED 2/16 1/16 2/16 1/16
```

In tb_report_dense port 0 stored 63 entries of one index each, from index 4 to 128,
so entries closed two lane cycles apart, and counted 147 ranges, every even index
from 4 to 296. Port 1 gave the single
range 0 to 2,047 and port 2 the ranges 0 to 4 and 2,043 to 2,047. The construction was
checked in the model first. Unused tones sit at the odd indices 1 to 299 of port 0 and
the even ones are excluded, and carriers of 30 dB INR on the tones of one residue mod 8
are switched on for four symbols at a time, in turn. Every even index is then within
three of a hot tone in every symbol (count 16), and every odd index misses four symbols
(count 12, more where a track lead flags it), so REPORT_MIN 16 leaves every other index
impaired.

In tb_report_outage the recorded invalid symbols were 4 to 9 on port 1, 13 to 19 on
port 2 and 22 to 27 on port 3. Port 2's report symbol 15 was invalid, and its header
carried FOUND 0 and COVERED 0. In tb_report_min the REPORT_MIN write of 12 was taken
by the core 1,609 cycles after the lane start of report symbol 15, inside its sweep.
Report 0 kept the value 2 written in symbol 8, and report 1 took 12.

The reads of report 0 in tb_report_periods around report 1 and report 2 gave the
following. The last status read of the "before" read was fetched 23 cycles before the
lane start of report symbol 31 and was accepted. The "busy" read was fetched 1,001
cycles after it, found BUSY (`0x00030000`) and was rejected with its words intact. The
straddling read of bank 0 across report 2 was rejected (`0x00020000`, then
`0x00020002`). Port 0 and 1 read report 0, port 3 report 2, and port 2 the header of
report 0 with the entries of report 2:

```
port 2 word 1: 00100002 (report 0), 2,066 cycles after the lane start of report symbol 47
port 2 word 2: 80340048 (report 2), 2,083 cycles after it
port 3 word 0: 0003002f (report 2), 3,769 cycles after it
```

In tb_report_port_reset words 0 to 7 of port 2's bank 0 were read during the port
reset (fetch at cycle 100,169) and in the first core cycle after it (fetch at 101,173,
the reset's last cycle 101,172), and both returned report 0 as it stood. In
tb_report_core_reset REPORT_STATUS read in the first core cycle after the core reset
returned the not-ready word in both segments, and at symbol 2 after the reset it read
0, while bank 0 still held report 0 of the first segment and bank 1 the zeros of
configuration.

After main's lane FIFO head register (`bf8ee2e`) was merged at `3cfcdc4`, tb_ci and
the six report cases were run again with their plants and passed with the same
reports. tb_full and line coverage were not run again there.

### Faults found in the testbench

Two faults of the new testbench code were found on the RTL of `0a41114` and fixed
before `04d5b10`. Verilator gave every forked call of the read procedure the mode
argument of the last fork, so every read ran as a straddling read. The procedure now
takes its mode and sequence number from the plan's arrays by tag. The timed read after
a port reset took its fetch delay from the planned start of the read during the reset,
which a report read on the bus had held back by 56 cycles. The delay is now counted
from the transfer's own start, and the read was fetched in the first cycle after the
reset.

### Planted faults

`--plant-report` checks a run again with bit 0 of FOUND flipped in every report of
the model, and requires every report read, and the report words read around a port
reset, to fail at word 1. It was run on every case at `65be6b5`:

```
tb_report_dense: bit 0 of FOUND flipped in every report of the model, 1 report reads fail
tb_report_periods: bit 0 of FOUND flipped in every report of the model, 6 report reads fail
tb_report_outage: bit 0 of FOUND flipped in every report of the model, 2 report reads fail
tb_report_min: bit 0 of FOUND flipped in every report of the model, 2 report reads fail
tb_report_port_reset: bit 0 of FOUND flipped in every report of the model, 2 report reads fail
tb_report_core_reset: bit 0 of FOUND flipped in every report of the model, 3 report reads fail
tb_full: bit 0 of FOUND flipped in every report of the model, 6 report reads fail
```

The read of bank 1 after the core reset is not planted, because no report wrote that
bank. The other report checks were seen to fail on copies of the run folders with
their events changed, or with the model given a wrong REPORT_MIN, checked by hand at
`65be6b5`.

| Check | Bad input | Result |
|---|---|---|
| read inside BUSY rejected | both status words made equal | FAIL, accepted, and the status not inside BUSY |
| read just before BUSY | last status fetch 30 cycles later | FAIL, fetched 7 cycles after the lane start |
| read inside BUSY | last status fetch 2,000 cycles earlier | FAIL, not inside its BUSY |
| straddling read a mix | every word set to report 0 | FAIL, 20 words of the old report and 0 of the new |
| straddling read a mix | bit 8 of port 1 word 0 flipped | FAIL, port 1 word 0 neither report 0 nor 2 |
| REPORT_MIN rule | the sweep write given to report 0 | FAIL, 15 errors, FOUND 0x16 read against 0 |
| REPORT_MIN rule | the mid-period write given one report late | FAIL, 15 errors, FOUND 0x16 read against 0x11 |
| write in the sweep | write 1,200 cycles later | FAIL, written 2,809 cycles after the lane start |
| status 0 after the core reset | READY in the first status read | FAIL, 0 expected |

### Line coverage

Line coverage over tb_ci, tb_report_dense and the 18 cases of the release list was run
at `65be6b5` through `tb/coverage/coverage.py` with its Verilator builds at `-j 4`
(7 min 29 s, builds of 42 s each). Every case passed, and 2,041 of 2,092 lines of
`rtl/` were reached (97.6 %, against 97.5 % at `741fdd7`). `lane_report.sv` was
reached in all its 55 lines, and every line point added to `rtl/` since `0a41114`
(128, the report RTL together with the lane's track and DC rules and the multiplier
product registers) was reached. The lowest files are still `scheduler.sv` (90.2 %)
and `lane_fifo.sv` (91.2 %).

Not run or not checked: the gate-level run and the four-state run, and a REPORT_STATUS
read in the first cycle after a port reset (that read took the REPORT window words).
The report done is taken as 2,890 core cycles after the lane start, as the
specification gives it, and is not measured. A read that finds no complete report
within 21 polls is an error, but the window between report done and the first poll
(3,000 cycles after the lane start) is not timed.

## Release run at commit d2d771b

Every top-level case ran in the release run of `d2d771b` (`make tb-long`, `make tb-full`
and `make tb-ci`, then again under `make coverage`), bit-exact with the model. The
report done column gives the core cycles from the lane start to REPORT_STATUS and, in
brackets, the number of reports measured; the specification allows 2,890 to 2,893.

| Case | Simulated | Wall | Result | Report done (reports) |
|---|---|---|---|---|
| tb_ci | 886 µs | 10.7 s | pass | 2891 (1) |
| tb_report_dense | 1,615 µs | 14.9 s | pass | 2891 (1) |
| tb_dr2 | 714 µs | 8.5 s | pass | none expected |
| tb_dr3 | 526 µs | 6.2 s | pass | none expected |
| tb_dr4 | 527 µs | 5.6 s | pass | none expected |
| tb_dr6 | 3,135 µs | 37.7 s | pass | 2891 (4) |
| tb_dr7 | 705 µs | 10.1 s | pass | none expected |
| tb_dr8 | 1,785 µs | 19.7 s | pass | 2891 (2) |
| tb_dr11 | 1,605 µs | 22.8 s | pass | 2891 (2) |
| tb_dr11_late | 1,605 µs | 26.4 s | pass | 2893 (2) |
| tb_dr12 | 707 µs | 6.9 s | pass | none expected |
| tb_dr18 | 924 µs | 10.2 s | pass | none expected |
| tb_reset_pin | 742 µs | 8.0 s | pass | none expected |
| tb_reset_pll | 742 µs | 7.9 s | pass | none expected |
| tb_framing_loss | 1,246 µs | 16.2 s | pass | 2891 (1) |
| tb_host_errors | 525 µs | 6.3 s | pass | none expected |
| tb_report_periods | 2,505 µs | 25.5 s | pass | 2891 (3) |
| tb_report_outage | 1,785 µs | 16.9 s | pass | 2891 (2) |
| tb_report_min | 1,787 µs | 17.0 s | pass | 2891 (2) |
| tb_report_port_reset | 1,245 µs | 15.4 s | pass | 2891 (1) |
| tb_report_core_reset | 2,451 µs | 26.7 s | pass | 2891 (1) |
| tb_report_phase | 885 µs | 10.6 s | pass | 2890 (1) |
| dc_offset | 1,065 µs | 11.7 s | pass | 2891 (1) |
| tb_wide_burst | 2,145 µs | 29.6 s | pass | 2891 (2) |
| tb_full | 4,875 µs | 60.9 s | pass | 2891 (6) |

Strobe to header was 8,713 core cycles in every case. `tb_report_phase` reaches the
2,890 position by placing the first strobe two core cycles late, and the late variant
of `tb_dr11` reaches 2,893.

## Late lane-start variant, commit 13a018d

The late variant was meant to take the lane start one lane cycle after the pulse
synchronizer. tb_dr11 was run in both builds at `13a018d` (`python3 tb/top/run.py
tb_dr11`, Verilator builds at `-j 4`), and both passed. The lane start of every symbol
and the last header write of every report came 26,042 ps later in the late build, two
lane cycles:

```
tb_dr11:      lane_start cycle 16819 after 86324056 symbol 0 lane 12680
tb_dr11_late: lane_start cycle 16821 after 86350098 symbol 0 lane 12682
tb_dr11:      report 0: lane start at cycle 85935, last header written at +2888 (all ports), REPORT_STATUS at +2891
tb_dr11_late: report 0: lane start at cycle 85935, last header written at +2890 (all ports), REPORT_STATUS at +2893
```

A trace of the late build around that lane start, in a copy of the testbench in the
build folder, showed the forced pulse one lane cycle behind the expression that drives
it. The extra flop gives one cycle, and Verilator applies the forced expression a lane
cycle after its operands change, which gives the other. The comments of
`tb/top/tb_top.sv` and `tb/top/tb.mk` and the verification manual now say two lane
cycles.

Two lane cycles are 8/3 core cycles, more than a routed path within the crossing bound
of the specification can add. Copies of tb_report_phase in the build folder with the
first strobe 0 to 3 core cycles late, each run in both builds with the same testbench,
cover the four lane start positions:

| First strobe delay (core cycles) | Report done, normal | Report done, late |
|---|---|---|
| 0 | 2,891 | 2,894, fail |
| 1 | 2,891 | 2,894, fail |
| 2 | 2,890 | 2,893 |
| 3 | 2,891 | 2,893 |

tb_dr11 lies at a position that gives 2,893, so the late variant of the release list
passes. The variant is kept as it is and listed among the checks' blind spots.

## Index order and link load, commit 58c69bc

The full-length run had two checks that could not fail where they were used. Its
payload and link rate limit cannot be exceeded by a well-formed frame, because 2,304
slots every 4,608 core cycles fill the link whatever *A* is, and a header that claims
too many words already fails the words per symbol check. The figure is now printed as
a measured link load and judged against no limit. Its index order check compared the
pilot flag of every word with the map, so a swap of two data words of the same pilot
state passed it.

The new index order check runs in every case. It takes every word of a valid frame
that differs from the model's word of its own index and looks for it among the model's
words of the same frame. A word found at another index is out of place and fails the
check, and a word found nowhere is left to the words check. `--plant` now also swaps two
unequal words in the middle of the last valid frame of group 0 and requires exactly
that frame to fail, after the model's frames and the frame with bit 8 flipped have
passed. On tb_ci at `58c69bc`:

```
tb_ci: index order on the model frames 0 errors, with the flipped bit 0; slots 1354 and 1355 of group 0 symbol 15 swapped, 1 errors: group 0 symbol 15: 2 words out of index order, word 950 carries the word of index 1025 in place of index 1024
```

Copies of run folders in the build folder, checked with `--check-only`, gave:

| Bad input | Reported |
|---|---|
| tb_ci, words 596 and 597 of group 1 symbol 9 swapped | `group 1 symbol 9: 2 words out of index order, word 596 carries the word of index 671 in place of index 670`, FAIL |
| tb_ci, word 1,096 of group 2 symbol 12 lost, the later words moved up and the last repeated | `group 2 symbol 12: 803 words out of index order, word 1096 carries the word of index 1171 in place of index 1170`, FAIL |
| tb_full, words 600 and 601 of group 1 symbol 20 swapped | `group 1 symbol 20: 2 words out of index order, word 600 carries the word of index 749 in place of index 748`, FAIL, exit status 1 |

The model comparison reported the same words in each case. The order check cannot see
a swap of two equal words, which changes no output, and it cannot place a word whose
value is wrong as well.

## tb_channel_burst, commit 58c69bc

`tb_channel_burst` joins `make tb-long`. Every port sees the same channel change of 10°
and 0.5 dB at symbol 24, with a carrier of 30 dB INR at index 640.3 from symbol 4 and a
narrowband carrier of 18 dB, three subcarriers wide, drifting from index 1,450 between
symbols 6 and 40. Wideband noise 20 dB above the floor follows in symbols 28 and 29. The
run has 44 symbols and the default map of 1,900 active subcarriers, and both of its
reports are read.

`make tb-long` was run in the working checkout at `58c69bc` with the new scenario and
its entry in the list, which differ from the commit only by that case, with the
Verilator builds at `-j 4`, on a machine at a load average of about 12. It took
8 min 57 s with both builds, and all 22 cases and the late variant of tb_dr11 passed,
with 393.5 s of simulation. The index order check found no word out of place and no
word that equals no model word in any of them.

| Case | Simulated | Wall | Result | Report done (reports) |
|---|---|---|---|---|
| tb_channel_burst | 2,145 µs | 25.0 s | pass | 2891 (2) |

```
tb_channel_burst: report 0 (normal): accepted, REPORT_STATUS 00020000 then 00020000, 22 words of bank 0, FOUND/COVERED 1/16 2/16 2/16 2/16
tb_channel_burst: report 1 (normal): accepted, REPORT_STATUS 00020001 then 00020001, 82 words of bank 1, FOUND/COVERED 7/16 10/16 10/16 10/16
tb_channel_burst: index order from the model's words in 176 valid frames, 0 words equal to no model word of their frame
tb_channel_burst: strobe-to-header [8713] cycles, FIFO high water 834 834 834 834, closest capture edge to a core edge 2441 2441 2441 2441 ps
tb_channel_burst: PASS (0 errors)
```

Every slot of the 176 frames equals the model and the FFT bins equal the model in
every symbol of every port. Report 1, which covers the change and the burst, lists 7 to
10 ranges per port against 1 or 2 in report 0. These are the false flags after a common
channel change, which the README lists among the known issues. The flag timing was not
judged here. `make coverage`, whose list now holds the case, was not run.
