# Host read data from the I/O cells, commit f4818cb

At release 1.1 (`111d2a8`) the IO data and its output enable of the host port came
from SCK flip-flops in the host region in mid-die, and both reached the pads through
fabric routes. On 7/4 the enable took 5.893 ns from the SCK fall to the tristate
input of `qspi_io[3]`, so read data was valid 4.0 + 5.893 + 2.5 = 12.4 ns after the
fall, and a host sampling on the rising edge (plain mode 0) worked only up to 32 MHz.

Commit `f4818cb` moves the data and enable registers into the IOLOGIC of each IO pin.
They are inferred in `qspi_target` with `syn_useioff` on negative-edge flops, which
Yosys maps to `TRELLIS_FF` with `CLKMUX=INV` and nextpnr packs as `OUTREG` and
`TSREG` with `CLKOMUX=INV`. Each enable bit has its own process marked `keep`,
because synthesis otherwise merges the four enable flops into one that nextpnr
cannot pack. The IO buffers are instantiated as `TRELLIS_IO` in the top level so
that the registers drive their I and T inputs alone. CS_N sets the registers
directly, with no gate in front, because an OR with the device reset made Verilator 5.046
miss the set whenever CS_N rose in the same time step as a lane clock edge (29
transactions of the host unit testbench). The registers start at their set and reset
values, as the IOLOGIC does after configuration, and a device reset no longer
releases IO by itself. The enable now rises at the fall of cycle 15, a cycle ahead
of the first nibble, so only the data register sets the valid time.

nextpnr 0.11 times IOLOGIC register inputs against the rising edge whatever the
clock inversion, and gives every IOLOGIC output a fixed 0.5 ns without timing the
path to the pad. `flow/interface_timing.py` therefore holds the route from the SCK
flip-flops into the I/O registers to the 8 ns SCK high time itself, and fails when a
register is missing from the IOLOGIC, is clocked on the rising edge or is not set
by the CS_N pad (`tests/cases/interface_host_bad.expect`).

## Runs

```
make synth
make pnr timing interfaces SPEED=7 SEED=1
make pnr timing interfaces SPEED=8 SEED=1
make pnr timing interfaces SPEED=8 SEED=2
make crossings SPEED=<s> SEED=<n>
```

The runs ran side by side on a machine shared with other jobs. Speed 8 seed 1 did
not finish. Its static placer reached iteration 10 of the annealing refinement within
minutes and then printed nothing for 1 h 53 min of CPU, where the same step of `111d2a8`
took 27 iterations and 394 s, so it was stopped and speed 8 seed 2 was run instead.
The cause was not found. Speed 7 seed 1 ended with nextpnr status 0, every clock met (core 113.96 MHz,
lane 111.26 MHz, sck 143.35 MHz, worst setup slack 0.989 ns, no hold violation), and
the timing, crossing and interface checks reported 0 errors. From its interface
report:

```
host port (ns)
sck 143.35 MHz
io pad to first sck flop 2.780 to 3.640
cs_n pad to first sck flop 4.058
sck rise flop to io register 2.844, to enable register 3.971
cs_n pad to io register set 0.843
worst pin to sck rise 4.414, qspi_cs_n$tr_io to registers.u_qspi.ready_meta_TRELLIS_FF_DI_1_Q_LUT4_Z_1_D_LUT4_Z_1_D_TRELLIS_FF_Q
interface_timing: 0 errors
```

Speed 8 seed 2 ended with status 0, every clock met (core 130.51 MHz, lane
127.34 MHz, sck 148.99 MHz, worst setup slack 2.102 ns, no hold violation), and the
same three checks reported 0 errors:

```
host port (ns)
sck 148.99 MHz
io pad to first sck flop 2.624 to 3.174
cs_n pad to first sck flop 3.997
sck rise flop to io register 3.147, to enable register 3.925
cs_n pad to io register set 0.965
interface_timing: 0 errors
```

The bitstream of 7/1 packs with `ecppack`, and its configuration holds
`OUTREG.OUTREGMODE FF`, `TSREG.OUTREGMODE FF` and `CLKOMUX INV` in the IOLOGIC of all
four IO pins (tiles `R1C77` to `R1C80`), with the pins taking `IOLDO` and `IOLTO`.

## Budget

The assumed figures are those of release 1.1 (SCK clock tree 2.0 to 4.0 ns, input
buffer 1.0 ns, output buffer 1.5 to 2.5 ns, board 1.0 ns, host setup and hold 2.0 and
1.0 ns), with nextpnr's 0.5 ns for the IOLOGIC clock to output added as assumed.

| Host port figure | 111d2a8 (8 runs) | f4818cb (7/1, 8/2) |
|---|---|---|
| IO valid after SCK fall | 12.4 ns | 7.0 ns (4.0 + 0.5 + 2.5) |
| IO held after SCK fall | 3.8 ns | 4.0 ns (2.0 + 0.5 + 1.5) |
| IO and CS_N setup at the pins | 5.2 ns | 3.1 ns (1.0 + 4.058 − 2.0, 7/1) |
| IO hold at the pins | 0.3 ns | 0.4 ns (4.0 − 1.0 − 2.624, 8/2) |
| IO released after CS_N rise | 15.8 ns | 5.0 ns (1.0 + 0.965 + 0.5 + 2.5, 8/2) |
| SCK flip-flop to I/O register, against 8 ns | not applicable | 3.971 + 0.6 ns (7/1) |
| highest plain mode 0 frequency | 32.4 MHz at 50 % duty | 50.0 MHz at 50 % duty, 40 MHz at the 8 ns low time |

Plain mode 0 needs 7.0 + 1.0 + 2.0 = 10.0 ns of SCK low time, which 50 MHz gives
only at a duty cycle of exactly 50 %, with no margin. The figure is made of assumed
values alone, led by the 4.0 ns SCK clock tree and the 2.5 ns output buffer. The
interface manual (Host port, Timing) states the 10 ns low-time rule and keeps
falling-edge sampling for a host with a shorter low time. The setup falls from 5.2 to
3.1 ns because this placement put the CS_N route at 4.058 ns against 6.154 ns on 7/1
of `111d2a8`. The input side is unchanged, so that gain is not earned by the change.

## Checks

`make lint`, `make -C tb/unit/host all`, `make tb-ci`, `make tb-x`, `make gate`,
`make docs`, `make flow-cases` and `make -C tb/unit/host timing` (sck 130.70 MHz on
speed 7) pass on the branch. The host unit testbench checks
that the enable is off at the rise of dummy cycles 9 to 15 and on at cycle 16.
The gate-level run uses the project's `TRELLIS_IO` model, because Verilator rejects
the high-impedance test on T in Yosys's model.

## Not checked

Speed 8 seed 1 did not place, and seeds 3 and 4 of both grades and seed 2 of speed 7
were not run, so the routed figures come from two runs against the eight of the
release. No figure of the I/O cells is measured: the
clock tree, buffers and IOLOGIC clock to output are assumed. IO and CS_N are still
taken by fabric flip-flops in mid-die, because input registers in the I/O cells
would shift the cycle count of the command and address by one SCK cycle. The
out-of-context host run of `make ooc UNIT=host` now stops in packing, since flops
marked `syn_useioff` need pins, as the port front end already does for its DELAYF.
The unit target `make -C tb/unit/host timing` removes the attribute first.
