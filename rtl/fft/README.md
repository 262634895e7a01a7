# FFT pair

Each `fft_pair` instance is a radix-2² single-delay-feedback pipeline of 2,048 points that takes
one sample per core cycle and serves two ports in turn. Instance 0 transforms ports 0 (A) and 1
(B), instance 1 ports 2 (A) and 3 (B). The arithmetic is that of the Kinvara receiver
specification (FFT, Arithmetic), and the output is bit-exact to `fft2048` in the model.

## Operation

A start reads addresses 0 to 2,047 of the port's symbol buffer, one per cycle. The address is 0
in the cycle after the start, and `raddr` is shared by both buffers. The read data arrives two
cycles after its address, from the buffer's block RAM and the register beside it, and enters the
pipeline, while zeros enter it between frames. Port B
starts in the cycle in which port A presents address 2,047, so the two frames are back to back.
The port and bank are taken with the start and travel with the frame.

The bins leave in bit-reversed order. Output position t carries bin bitrev11(t) and is written
with `rb_we[port]` at `rb_addr` = {bank, bitrev11(t)}. The latency Lf is 2,085 cycles, counted
from the cycle after address 0 is presented on `raddr` to the cycle in which `rb_we` first rises. Any frame spacing of 2,048 cycles or more is allowed.

`schedule_error` is set, and held until reset, by a start while a frame is still being read
(addresses 0 to 2,046 presented) or by both starts in one cycle. A start always restarts the
read, and port A wins when both arrive together.

| Port | Direction | Width | Meaning |
|---|---|---|---|
| clk, rst | in | 1 | core clock, synchronous reset |
| start_a, start_b | in | 1 | begin reading the buffer of port A or B |
| bank_a, bank_b | in | 1 | reorder bank of the frame, taken with its start |
| raddr | out | 11 | symbol buffer address, both ports |
| rdata_a, rdata_b | in | 28 | {I14, Q14} one cycle after `raddr` |
| rb_we | out | 2 | reorder write, one bit per port |
| rb_addr | out | 12 | {bank, bin} |
| rb_data | out | 36 | {I18, Q18} |
| schedule_error | out | 1 | sticky start collision |

## Structure

| Stage | Kind | Feedback delay | Cycles | Width | Shift | Memory |
|---|---|---|---|---|---|---|
| 1 | BF2I | 1,024 | 1,025 | 15 | 0 | 2 EBR |
| 2 | BF2II | 512 | 513 | 16 | 0 | 1 EBR |
| twiddle 1 | product | | 5 | 16 | | block ROM A, port A |
| 3 | BF2I | 256 | 257 | 17 | 0 | 1 EBR |
| 4 | BF2II | 128 | 129 | 18 | 0 | 1 EBR |
| twiddle 2 | product | | 5 | 18 | | block ROM A, port B |
| 5 | BF2I | 64 | 65 | 18 | 1 | distributed RAM |
| 6 | BF2II | 32 | 33 | 18 | 1 | distributed RAM |
| twiddle 3 | product | | 5 | 18 | | block ROM B, port A |
| 7 | BF2I | 16 | 17 | 18 | 1 | distributed RAM |
| 8 | BF2II | 8 | 9 | 18 | 1 | distributed RAM |
| twiddle 4 | product | | 5 | 18 | | block ROM B, port B |
| 9 | BF2I | 4 | 5 | 18 | 1 | registers |
| 10 | BF2II | 2 | 3 | 18 | 1 | registers |
| twiddle 5 | product | | 5 | 18 | | logic ROM |
| 11 | radix 2 | 1 | 2 | 18 | 1 | registers |

Every butterfly stage adds its delay plus one cycle, and every twiddle stage five cycles (two
input registers, the product register, the sum and the rounding). Lf is therefore
2 + 2,047 + 11 + 5 × 5 = 2,085, the first two cycles being the symbol buffer's output register
and the input register, and the budget of the
specification is 2,096. Each stage keeps its own sample count, restarted by a frame mark one cycle
ahead of the first sample, so a frame needs no alignment to the one before it.

A feedback memory of delay D is a ring of D − 2 entries with a registered read and an output
register. Its write and read addresses never meet, and the memory carries `no_rw_check` so that
synthesis adds no collision logic.

## Arithmetic

Each butterfly output takes one carry chain. The rounding bias of the shifted stages is added
when a sample enters the feedback memory, so a + b + 1 and a − b + 1 become two-operand sums. The
saturation that follows is a test of the top bits and one LUT per bit.

The trivial −j rotation is applied at the output of each BF2I stage rather than at the input of
the next BF2II. The rotated entries are BF2I differences, which never hold the most negative
value of the stage width (at most 2^(w−1) − 1 in magnitude after rounding and saturation), so the
negation never saturates and needs no logic for it. The rotation is counted on the output side of
the stage, because the next frame can restart the input count while the last quarter of a frame
is still leaving.

A twiddle index runs ahead of the data by the ROM latency. The address is
k = r · e(q) · 2,048 / M with e = (0, 2, 1, 3), read from the full 2,048-entry table. Pairs 1 and
2 share one dual-port block ROM, pairs 3 and 4 another, and the four entries of pair 5 reduce to
logic because the low address bits are constant. Every product is (a·W + 2^16) >> 17, formed as
((sum >> 16) + 1) >> 1 on the registered 37-bit sum and saturated to the stage width.

The multipliers are MULT18X18D cells with their output register in use. Synthesis does not pack
registers into an inferred multiplier, and with the array (3.5 ns on speed grade 7) and the routes
into and out of it in one cycle the unit missed 136.5 MHz on some seeds. The inputs are
registered in the fabric, because with the input registers of the cell the static placer did not
converge on three seeds of eight.

Each multiplier input passes two fabric registers. The first is shared by the two multipliers
that take the same operand, and the second belongs to one multiplier and carries `keep` so that
synthesis does not merge it with its twin. In the full device the multipliers are spread over
the DSP rows, far from the logic that feeds them, and with a single register stage the route into
a multiplier took more than 4 ns of the 9.77 ns core clock period on speed grade 8. The second
register can be placed beside its DSP site, which splits that route in two.

## Resources and timing

Out of context on the LFE5U-85F in CABGA756, static placer, against 136.5 MHz:

| Item | Value |
|---|---|
| LUT4 (synthesis) | 2,062 |
| CCU2C | 1,064 |
| TRELLIS_COMB (placed) | 5,080 |
| TRELLIS_FF | 4,042 |
| DP16KD | 13 |
| MULT18X18D | 20 |
| Fmax speed 8, seeds 1 to 4 | 190.8, 182.6, 182.1, 192.7 MHz |
| Fmax speed 7, seeds 1 to 4 | 163.1, 162.5, 165.0, 154.2 MHz |

On speed grade 7 the critical path is a twiddle block ROM (5.05 ns clock to output) into its
fabric register on seeds 1 to 3, and the half select of stage 11 into its carry chains on seed 4.
The second input registers cost 715 flip-flops and no LUTs.

## Verification

`tb/unit/fft/run.sh` lints the unit, builds the testbench in Verilator and runs twelve symbols
(24 frames) on the schedule of the specification, port B 2,048 cycles after port A and a gap of
512 cycles before the next symbol. It runs them again back to back and with a gap of four cycles.
The frames are random 14-bit samples, full-scale tones on and between bins, impulses, constant and
alternating extremes, and a frame built to overflow the stage 5 differences. Together they
saturate the butterflies at 18 bits and the twiddle products at 16 and 18 bits, which the vector
script checks. Every write is compared with the model by port, address and data, with the latency
of every frame, and the control outputs must never be unknown after reset. The start collision
checks follow. The run is repeated with one expected bin corrupted and must then fail. `ICARUS=1`
adds a four-state run of the first two symbols in Icarus. The script takes about 16 s, and 30 s
with Icarus.

`tb/unit/fft/synth.sh [seed ...]` synthesizes the unit and places and routes it on both speed
grades. The MULT18X18D model used by the testbench is `tb/unit/fft/MULT18X18D.sv`.
