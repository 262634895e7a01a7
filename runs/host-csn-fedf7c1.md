# CS_N loads of the QSPI target, commits 756a616 and fedf7c1

Speed 7 seed 3 of `4322be4` missed the 5.0 ns limit on the CS_N pin path into SCK
with 5.172 ns, into the chip-select clear of a serializer flip-flop
(`runs/host-check-668c1f0.md`). CS_N cleared the whole transaction state, and the
28 serializer flip-flops were the largest group of its loads, so the net spread over
the host logic.

Commit `756a616` keeps CS_N only on what must act while SCK is stopped: the IO data
and enable registers (IO released after the CS_N rise), the cycle count (zero at the
first SCK rise, which no edge precedes), the output enable (a read cut by CS_N would
otherwise drive IO from cycle 1 of the next transaction) and `clocked` (the CS_N
rise that ends a transaction cut by a device reset). The command, the nibble count,
the read flags and the serializer became plain SCK flip-flops. The command is loaded
at the rise of cycle 3 and decoded only from cycle 9, the nibble count is cleared
outside the data words and the read flags at the rises of cycles 1 to 8. The
serializer of `756a616` had no clear, because it shifts in zeros and is empty by the
rise of cycle 15, when the pins are first enabled. Out of context that version missed
the core clock on speed 7 in a framer path on three seeds, while the SCK side and
the host logic met their clocks. Commit `fedf7c1` clears the serializer at the rises
of cycles 1 to 8 like the read flags, and the control units meet both clocks on the
same three seeds. The framer RTL did not change, so the miss is taken as a placement
effect of the netlist's shape. Its cause was not traced further.

## Figures

CS_N loads from `make build/breakdown/host.json`, counting the cells with an input on
the `cs_n` port net in the synthesized JSON (a short Python script, not kept). Every
load is an LSR input. The placed count assumes the data and enable registers of each
pin share its IOLOGIC, as they do in the routed runs.

| Host synthesis | `8b806ea` | `756a616` | `fedf7c1` |
|---|---|---|---|
| flip-flop cells with CS_N on LSR | 56 | 15 | 15 |
| loads of the placed net | 52 | 11 | 11 |
| LUT4 cells, host synthesis | 2,077 | 2,104 | 2,088 |
| LUT4 and L6MUX21 cells, control units out of context | 3,467 and 158 | 3,465 and 162 | 3,517 and 222 |

The target synthesized alone (`synth_ecp5 -top qspi_target`) has 142 LUT4 and 10
PFUMX cells at `8b806ea` and 170 and 36 at `fedf7c1`, although the serializer clear
is mapped onto the synchronous LSR of its 28 flip-flops. The cause of the growth was
not traced. With `-nowidelut`, as in the breakdown, the target alone has 161, 132 and
132 LUT4 cells at the three commits.

`make -C tb/unit/host timing` (post-route, seed 1), and the same nextpnr command with
`--seed 2` and `--seed 3` on speed 7, in MHz:

| Run | `8b806ea` SCK | core | `756a616` SCK | core | `fedf7c1` SCK | core |
|---|---|---|---|---|---|---|
| speed 8 seed 1 | 111.41 | 175.96 | 122.01 | 136.89 | 130.31 | 178.73 |
| speed 7 seed 1 | 108.58 | 153.78 | 112.79 | 136.24, fails | 114.08 | 161.66 |
| speed 7 seed 2 | 105.98 | 146.91 | 105.20 | 132.49, fails | 109.48 | 156.72 |
| speed 7 seed 3 | 108.74 | 145.48 | 112.41 | 127.67, fails | 105.84 | 148.74 |

The core clock's bar is 136.5 MHz and SCK's is 66.7 MHz in this out-of-context run.
On `756a616` speed 7 seed 1 the core path ran from `u_framer.half` through the
pending and word-read logic into `u_framer.nibble_next` (7.34 ns, 5.68 ns of it
routing). The seeds 2 and 3 runs of `fedf7c1` were made from a copy of that commit's
RTL whose comment differed by one line, and its seed 1 figures equal those of the
`timing` target.

## Behaviour

The host unit testbench gained two checks. IO must stay released in every command,
address and write-data cycle, and a read that fails in a core reset and a write are
each cut by CS_N, followed by a CS_N pulse with no SCK edge and by a read or write
burst whose words must be exact. `make -C tb/unit/host select` builds three copies of
the target with `plant_select.py`, in which the nibble count, the read flags or the
output enable is cleared by neither CS_N nor cycles 1 to 8. Each fails the testbench
with the lines of its expect file, for example:

```
FAIL 5177000: ID after a failed read cut in its data: 4b4e5644, expected 4b4e5641
FAIL 6797000: A_ON after a cut write: 00000000, expected 00000258
FAIL 651000: IO driven against the host, enable 1111
```

To compare behaviour, the host testbench was built by hand with a probe (not kept)
that prints the pins, with released lines as Z, the read request, address and commit
and both error flags 0.5 ns after every SCK and CS_N edge, and every FIFO write. With
the target of `8b806ea` and that of `fedf7c1` (and `756a616`), at SCK high times of
10, 8 and 12 ns, the 16,956 samples and 67 FIFO writes are identical, and both
targets pass the extended testbench.

## Runs

On `fedf7c1` with the documents of this record's commit:

```
make -C tb/unit/host all        # sim, planted, launch, reset and select included
make -C tb/unit/host timing
make lint
make flow-cases
make docs
make tb-ci
python3 tb/top/run.py tb_reset_pin tb_reset_pll tb_host_errors
make tb-x                       # at d2e4d6c, whose RTL differs from fedf7c1 in one comment
```

All of them pass, `make tb-x` with `xcheck PASS: 512 core cycles, no unknown control
output`. `make -C tb/unit/host timing` on `756a616` exited 2 on the speed 7
core clock (136.24 MHz).

## Not run

No place and route of the device was run, so the routed CS_N pin path and the route to
the IO registers' set of the new net are not measured, and README known issue 19 stays
open until a routed run meets the 5.0 ns limit. The full-device synthesis, the rest of
`make tb-long`, `make tb-full`, the gate-level run, the planted-fault run and
`make ci` as a whole were not run. The testbenches still do not time CS_N against SCK
at the device, so the CS_N budget rests on the route limits.
