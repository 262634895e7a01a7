# Host reset rule and CS_N route limits, commits 0ebeba9 and 668c1f0

Up to `4322be4` the QSPI target took the first SCK rise after a device reset as
cycle 1, whatever CS_N did. A reset that ended while the host still held CS_N low,
such as a PLL unlock in a map burst, made the rest of that transaction a new
command. The host unit testbench of this branch, built by hand with the target of
`4322be4`, shows it:

```
FAIL 303770000: write cut by a device reset: 5 FIFO writes after the reset ended
FAIL 304270000: A_ON after a write cut by a device reset: 00000123, expected 000010cc
FAIL 306609000: read cut in its address: 8 read requests after the reset ended
FAIL 306609000: read cut in its address: IO driven in 6 cycles after the reset ended
```

Commit `0ebeba9` adds two flip-flops to the target. `after_reset` is set by the device
reset and cleared at an SCK rise that is the first of its transaction. `clocked` is
cleared by CS_N alone and set at every SCK rise. While both are set the command
decode and the output enable are held off, so a transaction that had an SCK rise
before the reset ended is ignored until CS_N rises, and the next one is taken from
its first rise. The transaction registers now start at their CS_N values, which the
flip-flops load at configuration, because the old restart path was what made them
known in the four-state run. The top-level case tb_reset_pin, whose reset ends inside
a 64-word burst of zero words, passed before and after, since zero nibbles form no
command.

The interface check printed the CS_N pin path into SCK and the CS_N route to the set
of the IO registers without a bound. Commit `668c1f0` holds them to 5.0 and 1.5 ns,
beside the 7.4 ns of the rise into the fall that it already held, and the host budget
of the interface manual is now written from the three limits. The planted case
`tests/cases/interface_host_budget_bad` puts all three routes over their limits (1.620,
7.450 and 5.120 ns), and `make flow-cases` sees it fail with its three lines. The
check of `4322be4` run on the same case printed neither CS_N line, so
`expect_failure.py` failed it with two lines missing.

## Runs

```
make lint
make -C tb/unit/host all
make tb-ci
python3 tb/top/run.py tb_reset_pin tb_reset_pll tb_host_errors
make tb-x synth check-pins pack flow-cases docs
python3 flow/interface_timing.py /var/cache/pre-4322be4/build/pnr/speed<s>_seed<n>/report.json \
  /var/cache/pre-4322be4/build/pnr/speed<s>_seed<n>/routed.json
```

No place and route was run for this branch. The routed runs are those of `4322be4`
made outside this branch with `make pnr-<s>-<n>` (router1, static placer, the regions
of `flow/regions.py`), read only. Speed 8 seed 1 and speed 7 seeds 1 and 3 had
finished when this record was written, each with nextpnr status 0 and every clock
met. From the check of `668c1f0` on speed 7 seed 3:

```
sck 93.72 MHz
cs_n pad to io register set 1.069, limit 1.5
sck rise to fall 5.335 at registers.u_qspi.read_late_TRELLIS_FF_Q.CE, 91 endpoints, limit 7.4
worst pin to sck rise 5.172, qspi_cs_n$tr_io to registers.u_qspi.launch_rest_LUT4_Z_23_B_TRELLIS_FF_Q, limit 5.0
FAIL worst pin path into sck 5.172 exceeds its 5.0 ns limit
interface_timing: 1 errors
```

| Figure, ns | Limit | `c15987f` 7/1 | `4322be4` 8/1 | `4322be4` 7/1 | `4322be4` 7/3 |
|---|---|---|---|---|---|
| SCK rise into a cell on the fall | 7.4 | 4.670 | 4.131 | 5.131 | 5.335 |
| CS_N pin path into SCK, setup included | 5.0 | 3.779 | 4.321 | 4.720 | 5.172, fails |
| CS_N pad to the IO registers' set | 1.5 | 1.067 | 0.965 | 1.069 | 1.069 |
| interface check errors | | 0 | 0 | 0 | 1 |

The `c15987f` column is taken from `runs/host-launch-c15987f.md`. On 7/3 the worst
pin path is 4.816 ns of route and 0.356 ns of setup into the CS_N clear of a serializer
flip-flop, one of the 51 loads of the CS_N net. The limit is kept, and the miss is
README known issue 16. The counts of SCK edge pairs in the clock plan (171, 140, 135
and none of the fall into the rise, equal on all three runs) came from a short script
that reads the report's net timings against the clock inversion of each cell, which is
not kept.

## Budget

| Host port figure | `c15987f` budget (7/1 figures) | From the route limits |
|---|---|---|
| CS_N fall to first SCK rise needed | 2.8 ns (1.0 + 3.779 − 2.0) | 4.0 ns (1.0 + 5.0 − 2.0) |
| CS_N setup margin at 10 ns asked | 7.2 ns | 6.0 ns |
| IO released after CS_N rise | 5.1 ns (1.0 + 1.067 + 0.5 + 2.5) | 5.5 ns (1.0 + 1.5 + 0.5 + 2.5) |
| IO release margin at 10 ns CS_N high | 4.9 ns | 4.5 ns |
| rise into the fall, margin at 40, 50, 60 % | 2.73, 4.73, 6.73 ns | 0.0, 2.0, 4.0 ns at the limit |
| read data at the host, setup and hold | 10.0 and 3.0 ns | 10.0 and 3.0 ns |

Read data keeps 10.0 ns of setup and 3.0 ns of hold at the host at every duty cycle
from 40 to 60 %, against the bar of 2 and 1 ns. The route limits do not reach it,
because every register that touches IO sits in its I/O cell. Every figure outside the
fabric is assumed, as before.

## Checks

`make lint`, `make -C tb/unit/host all` (the planted runs, the launch runs and the new
`reset` run included), `make tb-ci`, `make tb-x`, `make synth`, `make check-pins`,
`make pack`, `make flow-cases` and `make docs` pass. tb_reset_pin, tb_reset_pll and
tb_host_errors of `make tb-long` pass. `make -C tb/unit/host reset` sees the copy
whose `ignore` is tied to 0 fail with the three lines of `host_reset_cut.expect`.

## Not run

The target of `0ebeba9` has not been placed and routed, so its CS_N net, which gains
the clear of `clocked`, has no routed figure. Speed 7 seed 2 of `4322be4` had not
finished when this record was written. The rest of `make tb-long`, `make tb-full`,
the gate-level run, coverage, the planted-fault run and `make ci` as a whole were not
run. The testbenches do not time IO or CS_N at the device, so the route limits are
checked only on routed reports.
