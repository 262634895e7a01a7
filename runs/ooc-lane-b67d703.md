# Lane unit out of context, output FIFO read at b67d703

## Cause

At `7f0aa4c` the lane unit alone on speed 7 missed the core bar of 136.5 MHz on seed 2
(114.56 MHz). The head word of each output FIFO was a fabric register loaded from the
block RAM's read latch, so the RAM's clock to output (5.05 ns) was followed by a route
to wherever the placer put that register. Out of context nothing holds the register by
its RAM, and the placer pulled it towards the unit's ports. In lane 2 the RAM sat at
(64,46) and `rd_data[17]` at (94,12), with 3.68 ns of route from `DOB8`
(`runs/lane-rules-7f0aa4c.md`).

`flow/regions.py` holds each FIFO in the framer's region in the full device, which bounds
the distance there, but `make ooc` places without regions. The same
path had missed at `3fa8d87` seed 1.

## Fix

Commit `b67d703` instantiates the four 2,048 × 9 blocks of each FIFO as DP16KD with
REGMODE_B = OUTREG. The read latch (CEB) is the next word and the output register (OCEB)
is the head word, which are the two registers that the FIFO already had, driven by the
same `fetch` and `move`. The control is unchanged, so no fabric route follows the
RAM's clock to output and `rd_data`, `rd_empty` and `high_water` are those of the
previous FIFO, which `fifo_tb` checks in every core cycle. Yosys maps no output register from RTL, hence the instances.
Its DP16KD black box lives in `cells_sim.v`, which synthesis must not read, so
`flow/flow.mk` copies the declaration alone into the build folder. The cell model moved
from `tb/gate` to `tb/primitives`, gained the output register of ports up to 18 bits,
and now serves the RTL runs as well.

## Results

`make ooc UNIT=lane_top SPEED=7 SEED=n BUILD=build/ooc_sn`, bars 102.4 MHz (lane) and
136.5 MHz (core), no hold violation on any run:

| Seed | Lane at `7f0aa4c` | Core at `7f0aa4c` | Lane at `b67d703` | Core at `b67d703` |
|---|---|---|---|---|
| 1 | 107.49 MHz | 157.75 MHz | 106.70 MHz | 163.35 MHz |
| 2 | 112.50 MHz | **114.56 MHz** | 105.91 MHz | 153.56 MHz |
| 3 | 106.89 MHz | 162.21 MHz | 110.53 MHz | 164.77 MHz |

The lane clock changes by placement only, since no lane-domain logic changed. The core
clock is now limited on every seed by the read of lane 0's report RAM into the register
beside it, which has the structure that the FIFO had:

```
clk-to-q  5.05  5.05 Source g_lane[0].u_report.memory.0.0.DOB6
routing   1.47  6.51 Net g_lane[0].u_report.read_word[24] (55,22) -> (55,28)
```

Resources of the unit, from the routed runs at `b67d703` and, for the two earlier
commits, from the same synthesis followed by `nextpnr-ecp5 --out-of-context --pack-only`
on speed 7:

| Resource | `efc1dd1` (release 1.2) | `7f0aa4c` | `b67d703` |
|---|---|---|---|
| TRELLIS_FF | 37,726 | 38,902 | 38,774 |
| TRELLIS_COMB | 41,823 | 47,355 | 47,394 |
| DP16KD | 126 | 126 | 126 |
| MULT18X18D | 56 | 60 | 60 |
| TRELLIS_RAMW | 96 | 96 | 96 |

The FIFOs lose their 128 head-word flip-flops. The full device at `e3e55ff` synthesizes
and packs (`make synth pack`, 176 DP16KD, 53,926 TRELLIS_FF, 67,639 TRELLIS_COMB).

## Checks

`tb/unit/lane/run.sh` passes at `e3e55ff`, including `fifo_tb.sv`, which runs the new
FIFO beside the FIFO of `7f0aa4c` for 84,018 core cycles (46,372 words, the FIFO full
for 2,549 lane cycles, resets of each side alone and of both) with no mismatch, and
fails on a copy whose output registers load on every clock. `make lint`, `make tb-ci`
(`tb_ci` and `tb_report_dense`, 0 errors) and `make sim-primitives` pass. The new
DP16KD case of `primitives_tb` fails on a model whose output register ignores OCEB.
`make flow-cases` and `make tb-x` (512 core cycles, no unknown control output) pass.
The first gate-level run stopped in Verilator, because the instances carried the pin
inversion parameters of Yosys's black box into the netlist and the cell model has
none. `bab383c` leaves them out of the copied black box. `make gate` then passes at
`bab383c`: every group's 6,912 words equal the RTL run, and the planted sync word
error is caught.

## Not checked

The full device was not placed and routed, so the route from the output register to
the framer was not timed. Out of context it ends at a port, which is not timed, and the
clock to output of the output register was not read from the timing data. The
out-of-context runs predate `bab383c`, so their instances still carried the inversion
parameters, each at its default. The model's output register, loaded from the read
latch while OCEB is high, was not compared with a device or with the vendor's
simulation library, and RST with the output register in use is not modelled.

The report RAM read was left as it is, because it is a 36-bit port, whose output
register the model does not cover, and a split into two 18-bit blocks would add four
block RAMs to the ingress report, over its growth bar. The other crossings were read,
not changed. `capture_fifo` and `host_fifo` read a 16-word and an 8-word LUT RAM
asynchronously, so no block RAM clock to output lies on their read paths. The host map
RAM's two reads (`map_ram`, core and lane side) were not examined for placement.
