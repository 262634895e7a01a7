# Host read launch on the SCK rise and IO input registers, commit c15987f

At `f4818cb` the host port launched each read nibble from its I/O-cell register on
the falling edge of SCK, valid 7.0 ns after it, so a host sampling on the rising edge
had only the low time less 7.0 ns. At 50 MHz that needed a duty cycle of exactly
50 %, and at the 60 % corner of the assumed duty cycle the read setup margin was
−2.0 ns. IO and CS_N were taken by fabric flip-flops in mid-die, which asked 4.5 ns
of setup of the host.

Commit `c15987f` clocks the data and enable registers of each IO pin on the rising
edge. They load at each rise the value that the serializer loads at that edge, so a
nibble is launched a whole cycle before the rise on which the host samples it, and
the enable a cycle before the first nibble. Each IO pin also has an input register
in its IOLOGIC, and the host logic decodes the captured nibble at the next rise. The
command, address and first read request move one cycle inside the target; the
cycle counts, the dummy cycles and the edge of the first nibble seen by the host do
not change. The first request now comes at cycle 9, so word 0 has the same five
cycles for its acknowledge as every later word.

The input register holds the last nibble of a write only after the last rise of the
transaction, so the word is taken on the fall that ends that cycle, and the write
port of the write FIFO and the two host error flags run on the falling edge. That
write reads only registers that CS_N does not clear, because CS_N may rise at once
after the last fall. An inferred input flop ties LSR low, which nextpnr 0.11 refuses
beside the CS_N set of the output registers ("IOLOGIC has conflicting LSR signals"),
so the input flops are `TRELLIS_FF` cells with LSR unknown, which nextpnr packs as an
input register with `LSRIMUX 0`. CS_N cannot have an input register: nextpnr packs
one only when the pad drives nothing else, and CS_N must set the output registers
and clear the transaction without SCK.

`flow/interface_timing.py` now fails a run whose IO pin lacks its input register in
the IOLOGIC or also reaches the fabric, whose input or output registers take the
falling edge, whose input register has a reset, whose worst pin path into SCK starts
elsewhere than at CS_N, or whose paths from the SCK rise into the fall cells exceed
the 8 ns high time less 0.6 ns (`tests/cases/interface_host_bad` and
`interface_host_input_bad`). nextpnr times those half-cycle paths against 10 ns.

## Runs

```
make -C tb/unit/host all timing
make lint tb-ci tb-x
make synth
make pnr placement SPEED=7 SEED=1
make timing interfaces crossings dsp-clocks bitstream SPEED=7 SEED=1
make check-pins flow-cases docs
```

Synthesis and place and route took 33 min 52 s on one core (placement 763 s, router1
624 s). nextpnr ended with status 0, every clock met (core 113.22 MHz, lane
100.76 MHz, sck 107.07 MHz, worst setup slack 0.932 ns, no hold violation), and the
timing, interface, crossing and DSP clock checks reported 0 errors. The device holds
62,192 TRELLIS_COMB, 52,878 TRELLIS_FF, 33 IOLOGIC and 4 SIOLOGIC. From the
interface report:

```
host port (ns)
sck 107.07 MHz
cs_n pad to first sck flop 3.423
io register to sck flop 3.615 to 4.271
serializer to io register 8.405, to enable register 7.607
cs_n pad to io register set 1.067
sck rise to fall 4.670 at registers.u_qspi.read_late_TRELLIS_FF_Q.CE, 91 endpoints
worst pin to sck rise 3.779, qspi_cs_n$tr_io to registers.u_qspi.launch_rest_LUT4_Z_25_B_TRELLIS_FF_Q_1
interface_timing: 0 errors
```

The 8.405 ns into the output register is launched by the core clock (the held read
data). The crossing check gives 4.333 ns as the longest core to SCK path, against its
20 ns bound, and the longest arrival from SCK into an output register is 7.925 ns,
against the 20 ns period. nextpnr
reports the LUT RAM writes of the write FIFO against the falling edge. The
configuration of the IO pins (tiles `R1C77` to `R1C80`) holds `FF.INREGMODE FF`,
`CLKIMUX CLK`, `LSRIMUX 0`, `CLKOMUX CLK` and both output registers in `FF` mode, and
the bitstream packs. `make -C tb/unit/host timing` gives SCK 112.56 MHz on speed 7 and
139.39 MHz on speed 8, against 130.70 MHz on speed 7 at `f4818cb`, because nextpnr
now derives the SCK figure from twice the rise-to-fall path.

## Budget

The assumed figures of `f4818cb` stay (SCK clock tree 2.0 to 4.0 ns, input buffer
1.0 ns, output buffer 1.5 to 2.5 ns, IOLOGIC clock to output 0.5 ns, board 0 to
1.0 ns, host setup and hold 2.0 and 1.0 ns). New assumed figures are the input
register setup and hold (0.5 and 0.5 ns), the skew of IO against SCK from the host
(0.5 ns) and the host's IO change after its SCK fall (0 to 4.0 ns).

| Host port figure | f4818cb and d2d771b | c15987f (7/1) |
|---|---|---|
| read data valid | 7.0 ns after SCK fall | 7.0 ns after SCK rise |
| read data held | 4.0 ns after SCK fall | 4.0 ns after SCK rise |
| IO setup asked at the pins | 4.5 ns (with CS_N) | 0 ns (1.0 + 0.5 − 2.0 = −0.5) |
| IO hold asked at the pins | 0.3 ns | 3.5 ns (0.5 + 4.0 − 1.0) |
| CS_N fall to first SCK rise needed | within the 4.5 ns setup | 2.8 ns (1.0 + 3.779 − 2.0) |
| IO released after CS_N rise | 5.2 ns | 5.1 ns (1.0 + 1.067 + 0.5 + 2.5) |
| read setup margin at 40, 50, 60 % duty | 2.0, 0.0, −2.0 ns | 10.0, 10.0, 10.0 ns |
| read hold margin at 40, 50, 60 % duty | 11.0, 13.0, 15.0 ns | 3.0, 3.0, 3.0 ns |
| IO setup margin at the device | not derived | 7.5, 5.5, 3.5 ns |
| IO hold margin at the device | not derived | 4.0, 6.0, 8.0 ns |

Rising-edge sampling now keeps 10.0 ns of setup and 3.0 ns of hold at every duty
cycle of the assumed range, above the bar of 2 and 1 ns. The read hold fell because
the next nibble now follows the sampling rise instead of the fall after it. A host
whose read hold exceeds the 4.0 ns minimum output delay cannot use the port. The IO
hold asked rose to 3.5 ns, because the input register sits at the pin and SCK
reaches it through the global clock tree, and a mode 0 host holds IO for a whole
high time. Every figure of the output and input paths outside the fabric is assumed.

## Checks

`make lint`, `make -C tb/unit/host all`, `make tb-ci`, `make tb-x`, `make gate`,
`make check-pins`, `make flow-cases` and `make docs` pass, and so does every case of
`make tb-long` (21 cases and the late lane-start variant of tb_dr11, run one by one
with `tb/top/run.py`), tb_host_errors with its late reads and full write FIFO at the
fast SCK included. `make flow-cases` sees both host cases fail as expected (4 and 5
lines).

## Not checked

Only speed 7 seed 1 was placed and routed. Speed 8, the other seeds and coverage
were not run. Both testbenches drive SCK at
a 50 % duty cycle and change IO in the same time step as the SCK fall, so neither the
3.5 ns hold nor the duty-cycle corners are exercised. No figure outside the fabric is
measured. `make ooc UNIT=host` still stops in packing, because the IO registers need
pins.
