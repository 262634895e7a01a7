# Lane unit

The lane unit holds the four lanes of the receiver: channel estimator, ingress tracker and equalizer with LLR scaling, one lane per port. One sequencer drives all four in lockstep, so they share the index, the pilot sequence and the map read address. Each lane has its own reorder buffer, state RAM and output FIFO. The arithmetic is the Lane section of the Kinvara receiver specification, and the unit is bit-exact to the lane model in `model/kinvara/lane.py`.

## Operation

A lane start from the scheduler crosses into the lane domain through a toggle synchronizer. When it arrives, the symbol descriptor and the lane registers are sampled, since the core holds them from one decision point to the next. The sequencer then issues index 0 to 2,047, one per lane cycle. For index *i* it reads bin (*i* + 1,024) mod 2,048 from reorder bank *n* mod 2, the map entry of the symbol's bank and the state of *i*. Map data comes back one lane cycle after `map_raddr`.

Every index passes through a fixed pipeline of 132 lane cycles. The neighbourhood steps need state and measurements from both sides of the index, so the pipeline keeps sliding windows rather than reading ahead in the RAMs. The stages below count lane cycles from the cycle the index is issued.

| Stage | Step |
|---|---|
| 0 | reorder buffer, map and state RAM read |
| 2 | bin, map entry and previous state registered |
| 3 | entry decoded (unused, active, pilot in this symbol) |
| 11 to 14 | interpolated channel from the previous stores within ±8 |
| 12 to 15 | pilot observation *Z*, in quarter LSBs |
| 14 to 17 | residuals against the own and interpolated stores |
| 15 to 19 | store candidate, *Z* on a load and the smoothed store otherwise |
| 17 to 23 | powers and logarithms |
| 24 | measurement, own or interpolated choice, entry into the measured list |
| 92 | centre of the reference, candidates taken from the measured list |
| 93 to 107 | trimmed mean, two passes, reference *R* |
| 107 to 112 | tracker update with both forgetting factors |
| 109 to 116 | hot measurements and their spread over ±3 |
| 112 | channel store update and state write |
| 113 to 131 | equalizer, normalization, weight and LLR scale |
| 132 | output word into the FIFO |

The state of index *i* is therefore written 112 cycles after it is read. The same address is read again only in the next symbol, so the loop has no recurrence from one index to the next.

The reference takes the sixteen nearest measured indices on each side, within 64. Measured indices enter a list in index order as they leave stage 24. The sixteen below the centre sit in one circular register and the next seventeen at and above the centre in another, and the rest wait in a 64-entry queue. When the centre passes a measured index, the head of the upper register moves on and its entry overwrites the oldest slot of the lower register, while the queue refills the upper register at its tail. No entry moves between slots, because the order of the candidates does not matter to the sums. The centre trails the list by 68 indices, so every index within 64 above it has arrived, and the upper register always holds the entries that can be candidates. The centre's own entry, or else the seventeenth entry of a full register, is masked out. The 33 slots are masked by distance and copied once, so that both passes of the trimmed mean work on the same snapshot. The list is cleared when index 0 of the next symbol enters it.

## State after a device reset

A device reset leaves the state RAMs as they were, while the model starts the first symbol after the reset from an empty state. Every lane therefore writes index 0 to 2,047 of its own state RAM to zero, the entry that an invalid symbol writes, one index per lane cycle from the release of `lane_rst`. The sweep takes 2,048 lane cycles (27 µs) and ends well before the first lane start, which comes at least 86 µs after the first strobe. The pipeline's own state write is not used during the sweep. A lane start that arrives while any lane is still clearing sets `hazard_error`.

## Ports

| Port | Domain | Use |
|---|---|---|
| `rb_we`, `rb_addr`, `rb_data` | core | reorder writes per port, address {bank, bin}, data {I, Q} |
| `lane_start`, `desc`, `params` | core | one-cycle start, descriptor and registers held by the core |
| `map_raddr`, `map_rbank` | lane | map read, index and bank per port |
| `map_rdata` | lane | map entries, one lane cycle after the address |
| `word_rd`, `word_data`, `word_empty` | core | first-word-fall-through read of each output FIFO |
| `flagged_count`, `stats_update` | core | active subcarriers flagged in the last symbol, renewed with a one-cycle pulse |
| `fifo_high_water` | core | highest output FIFO occupancy since the core reset |
| `hazard_error` | core | sticky, a lane start while the previous symbol is still in the pipeline or the state is being cleared |

## Memories and multipliers

| Memory | Size | EBR | Count |
|---|---|---|---|
| reorder buffer | 2 × 2,048 × 36 | 8 | per lane |
| state RAM, {G, GV, T, TV, F} | 2,048 × 55 | 7 | per lane |
| output FIFO | 2,048 × 32 | 4 | per lane |
| delay lines (bin, store, store candidate, tracker fields) | 4 × 512 × 36 | 4 | per lane |
| measured list queue | 64 × 23 | LUT RAM | per lane |
| LOG for the measurement, two ports | 1,024 × 10 | 1 | per lane |
| LOG, WLOG and EXP for the equalizer, two ports | | 3 | per pair of lanes |

The unit uses 102 EBR. RCP is a 33-entry table in LUTs. Each lane has 14 multipliers, one MULT18X18D per real product, and every operand is 18 bits or less: two for |ε|² against the own store (shared with |Y|² on unused tones), two for the interpolated store, one for each trimmed mean, two for |G|², four for *Y*·conj(*G*) and two for the gain.

## Clock crossings

| From | To | Signals | Method |
|---|---|---|---|
| core | lane | lane start | `pulse_sync`, descriptor and registers sampled on arrival |
| core | lane | bins | dual-clock reorder RAM, bank *n* mod 2 |
| lane | core | words | Gray-pointer FIFO in EBR, read side resynchronized after its reset |
| lane | core | flagged counts | snapshot after the last index, `pulse_sync`, value held for a symbol |
| lane | core | hazard | sticky flag through `sync_bit` |

The FIFO read side keeps its write-pointer synchronizer out of reset and waits three cycles after its reset before taking the pointer, so that it starts from the real write pointer rather than from the cleared synchronizer.

## Latency

The first word of a symbol is readable in the core domain 284 core cycles after `lane_start` when the first active index is 74 (the default map). Removing the 99 core cycles in which the sequencer reaches index 74 leaves a lane pipeline latency *P* of 185 core cycles, against the specification's budget of 320. It includes the start crossing, the 132-stage pipeline and the FIFO crossing.

## Resources by group

`flow/lane_breakdown.py` counts the flip-flops and LUTs of the four lanes by group from the netlist of `synth_ecp5 -nowidelut`. A flip-flop belongs to the group of the register it holds, and a LUT, carry or distributed-RAM cell to the group of the nearest flip-flop, block RAM or multiplier that its output reaches. LUT positions count a CCU2C or a DPR16X4 as two. The table below is the unit at commit `3ff7e8d`, whose RTL is that of `1119b3d`.

| Group | TRELLIS_FF | LUT4 | CCU2C | DPR16X4 | LUT positions |
|---|---|---|---|---|---|
| snapshot between the passes | 12,486 | 1,324 | 804 | 0 | 2,932 |
| measured list | 3,472 | 1,671 | 72 | 96 | 2,007 |
| first trimmed-mean pass | 2,688 | 5,208 | 828 | 0 | 6,864 |
| second trimmed-mean pass | 3,761 | 3,937 | 1,236 | 0 | 6,409 |
| interpolation window | 3,592 | 1,851 | 80 | 0 | 2,011 |
| observation, residuals, store candidate | 3,193 | 2,171 | 1,296 | 0 | 4,763 |
| measurement | 1,064 | 2,039 | 64 | 0 | 2,167 |
| delays of bin, store and control fields | 11,180 | 428 | 180 | 0 | 788 |
| tracker | 1,662 | 851 | 300 | 0 | 1,451 |
| hot spread | 1,016 | 462 | 216 | 0 | 894 |
| equalizer | 5,709 | 5,069 | 815 | 0 | 6,699 |
| state RAM and clear sweep | 581 | 160 | 48 | 0 | 256 |
| registers and table ports | 129 | 544 | 6 | 0 | 556 |
| other | 7 | 4 | 0 | 0 | 4 |
| lane top | 222 | 123 | 72 | 0 | 267 |
| reorder | 1 | 9 | 0 | 0 | 9 |
| fifo | 672 | 504 | 92 | 0 | 688 |
| total | 51,435 | 26,355 | 6,109 | 96 | 38,765 |

The seven-cycle copy of the 33 candidates between the two passes of the trimmed mean holds a quarter of the flip-flops (2,815 per lane). The other large groups are the pipeline delays of the control fields (573 per lane up to the measurement and 603 after it), the bin (360 to stage 12), the interpolated channel (296) and the window of previous stores (666). The two passes of the trimmed mean take a third of the LUT positions, most of it in their adder trees over the 33 candidates.

## Resources and timing

The unit alone is synthesized with `synth_ecp5 -nowidelut` and placed and routed out of context on the LFE5U-85F in CABGA756 with the static placer (`make ooc UNIT=lane_top`). Both clocks are constrained at their own rates, and the unit must reach a third more, 102.4 MHz for the lane clock and 136.5 MHz for the core clock, so that the full device can take the margin back. The routed figures of this code (commit `8015865`, seed 1) are these.

| Figure | Speed 8 | Speed 7 |
|---|---|---|
| lane clock Fmax (bar 102.4 MHz) | 114.30 MHz | 98.54 MHz |
| core clock Fmax (bar 136.5 MHz) | 216.17 MHz | 184.06 MHz |
| TRELLIS_COMB | 42,591 | 42,591 |
| TRELLIS_FF | 51,435 | 51,435 |
| DP16KD | 102 | 102 |
| MULT18X18D | 56 | 56 |

The lane clock misses its bar on speed 7. The four lanes spread over about 43,000 LUT positions, so most of the delay of a lane path is routing, and the slowest path on speed 7 is the LOG's 36-bit leading-one search (10.15 ns over 12 LUT levels). Commits `6ca77f3` to `9455370` split that search over two cycles, clip the output word after its shift, register the first normalization shift and register every control of the reference list a cycle ahead. With them the unit reached 107.5 and 115.4 MHz on speed 7 and 130.2 and 133.5 MHz on speed 8 (seeds 1 and 2), for about 2,300 more LUTs and 430 more flip-flops. They were withdrawn, because with them no seed of the full device met every clock on speed 8, and they wait for a lower flip-flop count.

The candidate snapshot is carried in flip-flops for the seven cycles between the two passes of the trimmed mean. A version that kept it and the other short wide delays in distributed RAM (624 TRELLIS_DPR16X4) could not be placed, because the heap placer found no legal site for some flip-flops.

## Checks

A simulation-only assertion in every lane checks that no state RAM address is read while its write is still in the pipeline. The hardware flag `hazard_error` is raised by the conditions that cause it, a lane start before the previous symbol has left the pipeline or before the state RAMs are cleared after a reset.

`tb/unit/lane/run.sh` generates vectors from the lane model and runs the Verilator testbench under `build/lane/sim`. It compares every output word, every state write and every flagged count with the model, and it must also catch a planted wrong word and an early lane start. Two cases reset the device in mid-symbol. In the first the symbol after the reset is invalid, and in the second it is valid, so that any state left from before the reset shows up as wrong words and state writes. A third starts the lanes while they clear their state and expects `hazard_error`. `tb/unit/lane/ooc.sh` synthesizes the unit and places and routes it out of context on speed grades 8 and 7 under `build/lane/ooc`.
