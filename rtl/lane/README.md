# Lane unit

The lane unit holds the four lanes of the receiver: channel estimator, ingress tracker and equalizer with LLR scaling, one lane per port. One sequencer drives all four in lockstep, so they share the index, the pilot sequence and the map read address. Each lane has its own reorder buffer, state RAM, output FIFO and ingress report RAM. The arithmetic is the Lane section of the Kinvara receiver specification, and the unit is bit-exact to the lane model in `model/kinvara/lane.py`.

## Operation

A lane start from the scheduler crosses into the lane domain through a toggle synchronizer. When it arrives, the symbol descriptor and the lane registers are sampled, since the core holds them from one decision point to the next. The sequencer then issues index 0 to 2,047, one per lane cycle. For index *i* it reads bin (*i* + 1,024) mod 2,048 from reorder bank *n* mod 2, the map entry of the symbol's bank and the state of *i*. Map data comes back one lane cycle after `map_raddr`.

Every index passes through a fixed pipeline of 129 lane cycles. The neighbourhood steps need state and measurements from both sides of the index, so the pipeline keeps sliding windows rather than reading ahead in the RAMs. The stages below count lane cycles from the cycle the index is issued.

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
| 24 | measurement, own or interpolated choice, entry into the measured sequence and list |
| 21 to 30 | pair residual against the own residuals four indices below and above, its power and logarithm |
| 31 to 37 | level of each clear pilot with a pair, and the higher level of the pair members four indices below and above |
| 89 to 93 | first pass of the trimmed mean as running sums |
| 94 to 97 | first mean *M*1 and the threshold of the second pass |
| 96 | centre of the reference, candidates taken from the measured list |
| 97 to 104 | second pass, reference *R* |
| 104 to 109 | tracker update with both forgetting factors, *T* of a release from the interpolated store |
| 105 to 112 | reference floor, *R* − FLOOR or, where the neighbourhood has risen or lies OWN_RISE over *T*, *R* + TRIM_BIAS, and the ceiling on *T* where the neighbourhood has fallen, carried to the noise |
| 106 to 113 | hot and leading measurements, their spread over ±3, lead counts |
| 109 | channel store update, report count and state write |
| 110 | range coder (report symbols only) |
| 110 to 128 | equalizer, normalization, weight and LLR scale |
| 129 | output word into the FIFO |

The state of index *i* is therefore written 109 cycles after it is read. The same address is read again only in the next symbol, so the loop has no recurrence from one index to the next. The track count *H* of index *i* is written with the rest of its state from the lead counts of indices *i* − 3 to *i* + 3, which a window of registers holds from stage 106 to stage 112 as index *i* reaches the store.

The pair residual needs the own residual of index *i* + 4, which leaves stage 17 when index *i* is at stage 21. A chain of nine registers behind the own residual holds stages 17 to 25, so the pilots at *i* − 4, *i* and *i* + 4 sit in three of its slots at once, and a pair member counts only when no first index of a symbol lies between it and the centre. The turn by conj(*s*\ (*j*))·\ *s*\ (*i*)/2 is a swap and negation of parts. The pair measurement less *E*p and A_ON (18 bits, signed, the largest value where the pilot has no pair) is carried to the tracker in a block-RAM delay line, and at stage 104 it is compared with *R*, so that the shared bit of stage 105 is a register and the hot decision keeps only its own comparison with *R* + A_ON. *E*p + A_ON is registered from the A_ON register for either pair size, which holds for a symbol because a lane start while the previous symbol is in the pipeline is a hazard. A rise is not taken as shared where a pair member with a clear previous flag reaches *R* + A_ON of the pilot being judged on both its own and its pair measurement. Each pilot with a pair and a clear flag therefore gets a level at stage 32, the lower of its measurement less A_ON (its own residual, because the flag is clear) and its pair value, and every other index gets the lowest 18-bit value. Eight registers hold the level from stage 33 to 40, so the members of the index at stage 36 sit at both ends of the window, and each is masked by the first-index flags between it and the centre as in the pair chain. The higher of the two levels is registered at stage 37 and travels in the same delay line as the pair value (36 bits), which waits for it in six registers from stage 31. At stage 104 it is compared with *R* beside the pair value, and a level at or above *R* keeps the shared bit clear. The mixed flag of the reference (a tone and one to seven pilots among the members) is formed from the first-pass counts beside the split decision and carried to the tracker with *R*.

The reference takes the sixteen nearest measured indices on each side, within 64. Measured indices are numbered in index order within the symbol as they leave stage 24, and each entry (index, *μ* and the clear bit, that is the previous flag inverted) is written at its number into the measured sequence and into the list.

The first pass keeps its figures as running sums: the sum and count of each kind (unused tones and pilots) over every candidate and over the clear ones, and the count of the clear candidates of both kinds. For the centre *c*, let *B* be the number of measured indices below *c*, *A* the number up to and including *c*, *Lb* the number below *c* − 64 and *Ha* the number up to *c* + 64. The candidates are then the sequence numbers from lo = max(*B* − 16, *Lb*) up to but excluding hi = min(*A* + 16, *Ha*), without the centre's own entry at *B* when *c* is measured. Each of the four counts grows by at most one per index, so lo and hi move by at most one position per index, and one entry enters and one leaves the sums in each cycle. The counts come from the measured flags of the pipeline (stage 24 for *Ha*, the centre for *A* and *B*, 65 stages behind it for *Lb*), not from the entries, so no RAM read lies in the loop. Three copies of the sequence in block RAM (512 × 25 each, the excess over *T*, *μ*, the kind and the clear bit) return the entry at the old hi, the entry at the old lo and the centre's own entry, which is subtracted after the sums. The RAM outputs are registered in the fabric before they reach the sums, because the clock to output of a block RAM takes about half a lane cycle. The counts start from zero when index 0 is measured, 65 cycles before it reaches the running stage, so hi has advanced over the first candidates above index 0 by then, one per cycle. Between symbols the pipeline is empty for more than 1,000 cycles, so no entry of one symbol reaches the sums of the next. The number of candidates is hi − lo, less one when the centre is measured, because the centre lies inside [lo, hi) and its own entry is taken off the sums and the clear count. The sums stay within 17 bits because [lo, hi) never holds more than 33 entries. The clear count picks the members, clear ones or every candidate, for both kinds at once. The first mean and the threshold *M*1 + TRIM of each kind follow in four more cycles, one multiplier each, and are ready when the centre reaches the list, seven stages after the running stage.

The second pass takes its candidates from the list. The sixteen below the centre sit in one circular register and the next seventeen at and above the centre in another, and the rest wait in a 64-entry queue. When the centre passes a measured index, the head of the upper register moves on and its entry overwrites the oldest slot of the lower register, while the queue refills the upper register at its tail. No entry moves between slots, because the order of the candidates does not matter to the sums. The centre trails the list by 72 indices, so every index within 64 above it has arrived, and the upper register always holds the entries that can be candidates. The centre's own entry, or else the seventeenth entry of a full register, is masked out. The 33 slots are registered once with their membership, and each is kept when it counts in the first pass, its *μ* is at most the threshold of its own kind and, when the kinds are split, it is of the centre's kind. Each kept flag is one carry chain of seven CCU2C cells (`carry_le`), whose LUTs take the slot's kind bit and both thresholds, so the threshold is picked inside the comparison, and whose top cell takes the membership and split condition as an enable. A second chain of each slot compares its *μ* with the tones' first mean plus SPLIT_RISE and is registered with the snapshot a cycle earlier, and the OR of its results over the pilot members keeps the kinds together at the kept flags. The kept values are summed in pairs by `carry_add`, whose LUTs take the two kept flags as masks, and then in two registered stages of two-input adders. A slot's *μ* is not cleared outside the distance, because its kept flag masks it. The second pass is never empty where the reference exists (specification, Neighbourhood reference), so *M*1 is no longer carried to the second mean. The list is cleared when index 0 of the next symbol enters it.

Every control of the list is registered a cycle ahead of its use. The pop and load strobes, the write enable of each slot and the clear at a new symbol each come from their own flip-flop, so no gate lies between a control flop and the 33 slots. Each slot also keeps a flag that tells whether its entry lies within 64 of the next centre. The flags are updated from the bounds of the next centre, which a counter three stages ahead of the centre provides, and a second flag per upper slot tells whether its entry would still be within 64 as the newest lower entry. A slot loaded in the last cycle takes both flags from a pair of flops beside the queue head. The candidate register therefore only combines each slot's flag with the mask of the centre's own entry.

The noise of the equalizer is max(*T*, *R*F, *m*h) + NOISE_BIAS, where the floor *R*F is *R* + TRIM_BIAS (288) where the neighbourhood has risen and *R* − FLOOR (1,024) elsewhere. Each entry of the measured sequence also carries the excess of its measurement over its own previous *T* in Q6.5 (zero where *TV* is clear), formed at stage 24 from the own and the interpolated logarithm side by side so that the choice between them only selects. The first pass sums the excess over every candidate and over the clear ones, takes the centre's own entry off, and picks the sum of the members with the clear count as for the means. The neighbourhood has risen when that sum is at least 16 times the number of members, a shift and one comparison at stage 94, and the bit travels beside the first means to the reference. *R* − FLOOR is formed at stage 105 and is taken as zero when it is negative or *R* does not exist. This changes no word, because *T* is never negative. The floor is also lifted where *TV* after the update is set, *R* exists and *R* + TRIM_BIAS lies OWN_RISE (1,536) or more above *T* after the update, as under a burst on another pilot phase than the index's own. TRIM_BIAS and OWN_RISE are multiples of 32, so (*R* + TRIM_BIAS − OWN_RISE)/32 is formed at stage 110 from the 11-bit ceiling value, compared with *T* at stage 111, and the floor is picked at stage 112 from the lowered floor and the ceiling value. A release writes *R* + TRIM_BIAS into *T*, added a stage ahead of the tracker's choice so that the choice keeps its depth. A release whose measurement came from the interpolated store keeps its fast *T* where that lies A_TRACK or more above *R* + TRIM_BIAS, because the reloaded store carries the error that the measurement holds. *R* + TRIM_BIAS + A_TRACK is added beside *R* + TRIM_BIAS, its comparison with the fast *T* sits beside those with *R* + A_ON and *R* + A_OFF, and the choice of the interpolated store travels from stage 24 in the delay line of the track count's upper bit. *R* is a multiple of 32, so the floor travels to stage 112 as 11 bits. The maximum with *T* is registered at stage 113 and the one with *m*h at stage 114, so each stage keeps a single comparison. The neighbourhood has fallen when the same sum is at most −32 times the number of members, a second comparison at stage 94 whose bit travels beside the first. The ceiling *R* + TRIM_BIAS is formed at stage 105 beside the floor and travels to stage 111 as 11 bits with a bit that is set where *R* exists and the neighbourhood has fallen. The sum of the members' excess is also multiplied by RCP of their count from stage 94 (one more multiplier), which gives their mean excess *D* at stage 96, and *D* travels to stage 110 as 12 bits. At stage 111 *T* + 32·*D* is registered beside *T*. At stage 112, in the register that only delayed *T* before, *T* is replaced by the larger of *T* + 32·*D* and the ceiling where that bit is set, the flag after the update is clear and *T* lies above that larger value, so the compare with the floor keeps its own stage. *T* lies above *T* + 32·*D* exactly when *D* is negative, so *T* is compared with the ceiling alone, beside the comparison that picks the larger value rather than behind it. The floor and the ceiling change only the LLR scale, the weight and the equalized I and Q, and never the state.

The weight takes a noise of its own, in which *m*h counts no higher than *R* + A_ON where *R* exists, while the LLR scale keeps the noise above. With quiet the larger of *T* and the floor, max(quiet, min(*m*h, *R* + A_ON)) is formed as min(max(quiet, *m*h), max(quiet, *R* + A_ON)), because the first maximum is the LLR scale's own at stage 114. *R* + A_ON is added at stage 113 from the 11-bit ceiling value and A_ON − TRIM_BIAS, its maximum with quiet is registered at 114 and the minimum, where *R* exists, at 115. NOISE_BIAS follows at 116 and *q* of the weight at 117 beside *q* of the scale, in the stage where the scale's noise is only delayed, so each stage keeps one comparison or adder and the latency is unchanged. The weight's lookup at 118 takes the weight's *q*.

The report count *C* of index *i* is written with the rest of its state. The old count leaves the state RAM at stage 2 and reaches the store through 23 flip-flop stages and five more bits of the late-field RAM, which already runs from stage 25 to the store. The flag that is counted is the output word's ingress flag, *F* after the update or a hot or leading index within three, and at the store the window of hot and leading entries of indices *i* + 3 to *i* − 3 is complete (`hot_t2` and `hot_window[5:0]`). The count restarts in the first symbol of a period. The comparison with REPORT_MIN is formed beside the increment, as *C*old ≥ REPORT_MIN or a flag with *C*old = REPORT_MIN − 1, so it does not follow the adder. An invalid symbol and the clear sweep write the whole entry as zero, *C* included.

The range coder of each lane (`lane_report`) takes the count, the flag, *T* and the impaired bit one stage after the state write, in index order, and works only in the report symbol (*n* mod 16 = 15). It keeps the open range (first index, flagged, largest *T* and largest *C*) and closes it at the first index that is not impaired, or one cycle after index 2,047, which stands for index 2,048. The length is the closing index less the first. A close loads the entry's first word into the RAM write register and its second word into a holding register, which is written in the next cycle. Two closes are at least two cycles apart, so no write waits, and a simulation assertion checks it. Two cycles after the end of the sweep the header words 0 and 1 follow, and in the cycle after header word 1 is written the lane reports done. The first 63 entries are stored and FOUND counts every range.

The lane start of a report symbol toggles the report start, and the done of all four lanes toggles the report done, both through `pulse_sync`. The sequence number *n* >> 4 is held in the lane domain from one report start to the next. In the core, report start sets BUSY, and report done clears BUSY, sets READY and takes the sequence number, in one core cycle. The covered count *S* of each lane and the flags of the period's first symbol and of the report symbol are taken from the descriptor at every lane start.

Each report RAM is 512 × 32 bits in one block RAM, written on the lane clock and read on the core clock, with bank *b* at words 128*b* to 128*b* + 127. The read address is the host's held read address, and the read data is registered beside the RAM, so a word is available two core cycles after its address is taken.

The running sums and the list form the same candidate set in two ways. The lane testbench compares every state write and every output word with the model, whose reference takes the candidates directly from the positions of the measured indices, so a difference between the two sets shows as a mismatch.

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
| `report_address` | core | report RAM read address {bank, word}, the same for the four ports |
| `report_data` | core | report RAM words of the four ports, two core cycles after the address |
| `report_ready`, `report_busy`, `report_sequence` | core | REPORT_STATUS fields |

## Memories and multipliers

| Memory | Size | EBR | Count |
|---|---|---|---|
| reorder buffer | 2 × 2,048 × 36 | 8 | per lane |
| state RAM, {C, H, G, GV, T, TV, F} | 2,048 × 62 | 7 | per lane |
| output FIFO | 2,048 × 32 | 4 | per lane |
| delay lines (bin, store, store candidate, tracker fields) | 4 × 512 × 36 | 4 | per lane |
| delay line of the control fields and *C* after the measurement | 512 × 12 | 1 | per lane |
| measured sequence, three copies | 3 × 512 × 25 | 3 | per lane |
| delay line of the track count's upper bit and the store choice to the tracker | 512 × 2 | 1 | per lane |
| measured list queue | 64 × 24 | LUT RAM | per lane |
| LOG for the measurement, two ports | 1,024 × 10 | 1 | per lane |
| LOG for the pair measurement | 1,024 × 10 | 1 | per lane |
| delay line of the pair measurement and the members' level to the tracker | 512 × 36 | 1 | per lane |
| LOG, WLOG and EXP for the equalizer, two ports | | 3 | per pair of lanes |
| ingress report, two banks | 512 × 32 | 1 | per lane |

The unit uses 134 EBR by this table, 126 before the pair residual, which has not been synthesized yet. RCP is a 33-entry table in LUTs. Each lane has 18 multipliers, one MULT18X18D per real product, and every operand is 18 bits or less: two for |ε|² against the own store (shared with |Y|² on unused tones), two for the interpolated store, two for the pair residual, one for the first mean of each kind, one for the second mean and one for the members' mean excess under the ceiling, two for |G|², four for *Y*·conj(*G*) and two for the gain.

## Clock crossings

| From | To | Signals | Method |
|---|---|---|---|
| core | lane | lane start | `pulse_sync`, descriptor and registers sampled on arrival |
| core | lane | bins | dual-clock reorder RAM, bank *n* mod 2 |
| lane | core | words | Gray-pointer FIFO in EBR, read side resynchronized after its reset |
| lane | core | flagged counts | snapshot after the last index, `pulse_sync`, value held for a symbol |
| lane | core | hazard | sticky flag through `sync_bit` |
| lane | core | report start, report done | `pulse_sync` each |
| lane | core | report sequence number | held from one report start to the next, taken with report done |
| lane | core | report words | dual-clock report RAM, read by the host after report done |
| sck | core | report RAM read address | host's held read address, taken in the request cycle |

The FIFO read side keeps its write-pointer synchronizer out of reset and waits three cycles after its reset before taking the pointer, so that it starts from the real write pointer rather than from the cleared synchronizer.

## Latency

The first word of a symbol is readable in the core domain 282 core cycles after `lane_start` when the first active index is 74 (the default map), as the lane testbench measures. Removing the 99 core cycles in which the sequencer reaches index 74 leaves a lane pipeline latency *P* of 183 core cycles, against the specification's budget of 320. It includes the start crossing, the 129-stage pipeline, the FIFO crossing and the output register of the FIFO RAM that holds the head word.

## Resources by group

`flow/lane_breakdown.py` counts the flip-flops and LUTs of the four lanes by group from the netlist of `synth_ecp5 -nowidelut`. A flip-flop belongs to the group of the register it holds, and a LUT, carry or distributed-RAM cell to the group of the nearest flip-flop, block RAM or multiplier that its output reaches. LUT positions count a CCU2C or a DPR16X4 as two. The table gives the four lanes at three commits: `3ff7e8d` (the RTL of `1119b3d`), `ccfe60b` and `8551497`, the current code.

| Group | FF at `3ff7e8d` | LUT pos. at `3ff7e8d` | FF at `ccfe60b` | LUT pos. at `ccfe60b` | FF at `8551497` | LUT pos. at `8551497` |
|---|---|---|---|---|---|---|
| candidates between the passes | 12,486 | 2,932 | 3,713 | 1,857 | 2,654 | 1,416 |
| measured list | 3,472 | 2,007 | 4,206 | 4,881 | 4,492 | 4,983 |
| first trimmed-mean pass | 2,688 | 6,864 | 2,689 | 6,866 | 1,102 | 2,257 |
| second trimmed-mean pass | 3,761 | 6,409 | 2,315 | 6,972 | 2,346 | 7,378 |
| interpolation window | 3,592 | 2,011 | 3,041 | 2,017 | 3,028 | 2,012 |
| observation, residuals, store candidate | 3,193 | 4,763 | 3,193 | 4,763 | 3,193 | 4,763 |
| measurement | 1,064 | 2,167 | 713 | 1,723 | 732 | 1,792 |
| delays of bin, store and control fields | 11,180 | 788 | 9,746 | 789 | 9,948 | 824 |
| tracker | 1,662 | 1,451 | 1,660 | 1,444 | 1,660 | 1,446 |
| hot spread | 1,016 | 894 | 1,016 | 908 | 1,016 | 828 |
| equalizer | 5,709 | 6,699 | 5,616 | 6,691 | 5,569 | 6,499 |
| state RAM and clear sweep | 581 | 256 | 584 | 250 | 600 | 322 |
| registers and table ports | 129 | 556 | 129 | 184 | 130 | 184 |
| other | 7 | 4 | 200 | 559 | 395 | 937 |
| lane top | 222 | 267 | 222 | 264 | 222 | 261 |
| reorder | 1 | 9 | 1 | 9 | 1 | 9 |
| fifo | 672 | 688 | 672 | 695 | 672 | 693 |
| total | 51,435 | 38,765 | 39,716 | 40,872 | 37,760 | 36,604 |

At `3ff7e8d` the seven-cycle copy of the 33 candidates between the two passes of the trimmed mean held a quarter of the flip-flops (2,815 per lane), and the two passes took a third of the LUT positions, most of it in their adder trees over the 33 candidates. The changes since then, by group:

| Commit | Change | Groups it changes | Flip-flops | LUT positions | Block RAM |
|---|---|---|---|---|---|
| `ccfe60b` | copy between the passes and the control fields after the measurement in block RAM, channel store for the state write from the last window tap | candidates −8,773, delays −1,434, window −551 | 51,435 to 39,716 | 38,765 to 40,872 | 102 to 154 |
| `ccfe60b` | speed 7 changes returned (list controls a cycle ahead, split LOG search, output clip after the shift, registered first shift) | measured list +734 flip-flops and +2,874 LUT positions | included above | included above | |
| `b5e958e`, `186e61e` | first pass as running sums, second pass on the live candidates, copy removed | first pass −1,760 flip-flops and −4,670 LUT positions, candidates −1,042 and −278 | 39,716 to 37,216 | 40,872 to 36,281 | 154 to 118 |
| `9760863` | sequence reads registered in the fabric before the sums | first pass +173 flip-flops | | | |
| `9c7682b`, `8551497` | track count *H* in the state, lead counts over ±3 | delays +199 (the count along the pipeline), other +144 (lead count window) | 37,216 to 37,760 with the row above | 36,281 to 36,604 with the row above | 118 to 122 |

The first pass now costs a counter, three sequence copies and four accumulators per lane in place of four adder trees over 33 candidates. The largest groups left are the pipeline delays of the bin and the control fields up to the measurement (9,948 flip-flops in all), the second pass (7,378 LUT positions) and the equalizer.

## Ingress report growth

The ingress report may grow the ingress detector and noise tracker and the host unit, together, by less than a tenth of each resource. The detector and tracker are the lane groups of the measurement, the measured list, the snapshot between the passes, both trimmed-mean passes, the hot spread, the tracker, and the state RAM with its clear sweep. `make breakdown` synthesizes `lane_top` and `host` alone and prints these groups and their total with `flow/lane_breakdown.py`. The baseline is commit `3e1142d`, whose RTL is that of release 1.0 (`741fdd7`).

| Unit | Flip-flops | LUT positions | Block RAM |
|---|---|---|---|
| ingress detector and noise tracker, four lanes | 14,597 | 20,396 | 44 |
| host unit | 1,415 | 2,317 | 8 |
| both, baseline at `3e1142d` | 16,012 | 22,713 | 52 |
| growth allowed, less than | 1,601 | 2,271 | 5.2 |

The four report RAMs fit, because the baseline holds more than 41 block RAMs.

With the report built, `make breakdown` at commit `7e3de7b` gives the figures below. The report's own logic is the ingress report group of the lanes (the count's flip-flop delay from stage 2 to stage 25, the impaired comparison, the range coder, the report RAMs, the covered counts and the report toggles), which the breakdown counts with the detector and tracker. The five count bits that ride in the late-field RAM add ten flip-flops per lane to the delay group, outside the bar, and no block RAM.

| Unit | Flip-flops | LUT positions | Block RAM |
|---|---|---|---|
| ingress report group, four lanes | 1,222 | 858 | 4 |
| ingress detector and noise tracker, four lanes, report included | 15,816 | 21,168 | 48 |
| host unit | 1,449 | 2,509 | 8 |
| both at `7e3de7b` | 17,265 | 23,677 | 56 |
| growth over `3e1142d` | 1,253 (7.8 %) | 964 (4.2 %) | 4 (7.7 %) |

Of the 1,222 flip-flops of the report group, 460 carry the old count from the state read to the late-field RAM (23 stages of five bits per lane). Each report RAM maps to one DP16KD in its 512 × 36 pseudo-dual-port mode, and the synthesis log shows the four memories mapped through `$__PDPW16KD_`. Bits 28 to 30 of a report word are always 0 and are left out of the RAM. The host grows by its REPORT_MIN and REPORT_STATUS registers, the REPORT window's decode and word select, and the map read address taken from the held read address.

## Resources and timing

The unit alone is synthesized with `synth_ecp5 -nowidelut` and placed and routed out of context on the LFE5U-85F in CABGA756 with the static placer (`make ooc UNIT=lane_top`). Both clocks are constrained at their own rates, 76.8 MHz for the lane clock and 102.4 MHz for the core clock. The unit must reach a third more, 102.4 MHz and 136.5 MHz, so that the full device can take the margin back, and the achieved figures are compared with that bar by hand. The table gives the routed figures of commit `741fdd7`, seed 1.

| Clock | Bar | Speed 8 | Speed 7 |
|---|---|---|---|
| lane | 102.4 MHz | 131.79 MHz | 117.32 MHz |
| core | 136.5 MHz | 238.61 MHz | 201.21 MHz |

No run reports a hold violation.

| Resource | Used |
|---|---|
| TRELLIS_COMB | 40,669 |
| TRELLIS_FF | 37,760 |
| TRELLIS_RAMW | 96 |
| DP16KD | 122 |
| MULT18X18D | 56 |

Most of the delay of a lane path is routing, so logic that drives a wide fanout is kept to a few levels. The reference list controls and distance flags are registered a cycle ahead, as described under Operation, and the second pass of the trimmed mean registers each kept flag alone and masks the value after the register. The outputs of the three sequence RAMs are registered in the fabric before the running sums, because a block RAM's clock to output (4.3 ns on speed 8, 5.1 ns on speed 7) left too little of the cycle for the adder. The LOG finds the group of six bits that holds the leading one in its first cycle and the bit within the group in its second. The output word applies the 14-bit clip after the rounding or left shift, which is equivalent for every left shift up to 12, and the first normalization shift is registered beside sigma.

The slowest lane path on speed 7 runs from the measured flag of stage 24 through the queue occupancy comparison to the write enable of an upper slot (8.52 ns, 6.18 ns of it routing).

With the ingress report (lane files of commit `7e3de7b`, speed 7, seed 1) the unit routes as below, with no hold violation.

| Clock | Bar | `741fdd7` | `7e3de7b` |
|---|---|---|---|
| lane | 102.4 MHz | 117.32 MHz | 107.10 MHz |
| core | 136.5 MHz | 201.21 MHz | 156.49 MHz |

| Resource | `741fdd7` | `7e3de7b` |
|---|---|---|
| TRELLIS_COMB | 40,669 | 41,616 |
| TRELLIS_FF | 37,760 | 38,994 |
| TRELLIS_RAMW | 96 | 96 |
| DP16KD | 122 | 126 |
| MULT18X18D | 56 | 56 |

The core clock is now limited by the report RAM's read, 5.05 ns from the RAM's clock to its output and 1.34 ns of routing to the register beside it (6.39 ns). That register is why the host sees a report word two core cycles after its address. The lane clock is limited by the route from the store register `g_im_e1` of lane 3 to its multiplier for *Y*·conj(*G*) (9.34 ns, 5.38 ns of it routing), a path that the report does not touch and that the placer put across the lane's region in this run.

Every product of the lane takes the product register of its MULT18X18D since `e931e56` (`dsp_product`), in place of a fabric flip-flop after an inferred multiplier, with the same latency. A fabric flip-flop, the 3.5 ns array and two long routes had limited the lane clock of the full device to 80.1 MHz on speed 7. At `111d2a8`, the RTL of release 1.1, the unit reaches 117.80 MHz on the lane clock and 143.70 MHz on the core clock on speed 7 (seed 1), and the full device 103.7 to 112.9 MHz on the lane clock (`runs/release-1.1.md`). The lane output FIFO held its head word in a register beside its RAM from `bf8ee2e` and holds it in the RAM's own output register since `b67d703` (Output FIFO read, below).

The reference floor was routed with `make ooc UNIT=lane_top SPEED=7` on seeds 1 to 3, at commit `8a88c62` and, for comparison, at `422e201`, whose lane files are those of release 1.1. Every run meets both bars with no hold violation.

| Seed | Lane at `422e201` | Lane at `8a88c62` | Core at `422e201` | Core at `8a88c62` |
|---|---|---|---|---|
| 1 | 117.80 MHz | 109.21 MHz | 143.70 MHz | 154.66 MHz |
| 2 | 116.78 MHz | 116.71 MHz | 153.47 MHz | 147.91 MHz |
| 3 | 119.49 MHz | 113.93 MHz | 137.08 MHz | 162.23 MHz |

| Cell after synthesis | `422e201` | `8a88c62` |
|---|---|---|
| LUT4 | 24,019 | 24,045 |
| CCU2C | 6,619 | 6,666 |
| TRELLIS_FF | 37,374 | 37,726 |
| TRELLIS_DPR16X4 | 96 | 96 |
| DP16KD | 126 | 126 |
| MULT18X18D | 56 | 56 |

The floor adds 88 flip-flops per lane, 11 bits at stage 105 and seven more stages of them. No path through it limits a run, because its registers see at most 6.1 ns of the 13.0 ns lane period. On seed 1 the lane clock is limited by the path from the hot window through the word's ingress flag and the increment of *C* to `report_count` of lane 2 (9.16 ns, 7.22 ns of it routing). On seeds 2 and 3 it is limited by the measured list (queue read to `loaded_near`, and the measured flag of stage 24 to an upper slot's write enable). The lower figures of seeds 1 and 3 therefore come from placement, in which the extra flip-flops may play a part.

### Reference trim by kind and lifted floor

The trim of each kind against its own first mean, the excess over *T* in the measured sequence and the lifted floor (commits `3fa8d87` and `17ad195`) leave the latency (282 core cycles to the first word) and the state-write delay (109 lane cycles) unchanged. `make breakdown` of the four lanes against `efc1dd1`:

| Group | FF at `efc1dd1` | LUT pos. at `efc1dd1` | FF at `2046d0a` | LUT pos. at `2046d0a` |
|---|---|---|---|---|
| first trimmed-mean pass | 1,060 | 2,272 | 1,835 | 4,298 |
| second trimmed-mean pass | 2,239 | 7,291 | 2,812 | 8,951 |
| snapshot between the passes | 2,713 | 1,449 | 1,916 | 1,345 |
| measured list | 4,487 | 4,965 | 4,622 | 5,043 |
| other | 998 | 1,053 | 1,521 | 2,312 |
| every other group | 26,229 | 20,539 | 26,148 | 20,432 |
| total | 37,726 | 37,569 | 38,854 | 42,381 |

The lanes grow by 1,128 flip-flops (3.0 %) and 4,812 LUT positions (12.8 %), with 126 block RAMs as before and four more MULT18X18D (60), one per lane for the second first mean. Most of the LUT positions are the per-kind running sums and their selection at stage 93, and the second comparison of each of the 33 candidates. The three sequence copies widen to 25 bits and stay one block RAM each. The groups follow `flow/lane_breakdown.py`, which assigns a cell to the group of the nearest register it reaches, so the move between the snapshot and the other groups is partly a change of attribution.

`make ooc UNIT=lane_top SPEED=7 SEED=n`, every run without hold violations:

| Seed | Lane at `3fa8d87` | Core at `3fa8d87` | Lane at `17ad195` | Core at `17ad195` | Lane at `2046d0a` | Core at `2046d0a` |
|---|---|---|---|---|---|---|
| 1 | 112.73 MHz | **132.89 MHz** | 104.94 MHz | 149.66 MHz | 111.63 MHz | 151.29 MHz |
| 2 | 112.38 MHz | 159.46 MHz | 114.06 MHz | 155.04 MHz | not run | not run |
| 3 | **99.35 MHz** | 146.13 MHz | **102.38 MHz** | 158.38 MHz | 109.09 MHz | 159.62 MHz |

At `3fa8d87` seed 1's core clock was limited by an output FIFO RAM placed 34 columns from the register of its head word (5.05 ns clock to output and 2.48 ns of routing), and seed 3's lane clock by the list controls (10.06 ns, 7.57 ns of it routing), neither of them logic that the change touched. At `17ad195` seed 3 was limited by the measured flag of stage 24, which also feeds the three sequence RAMs and sat 58 rows from the list queue (3.70 ns of routing before the occupancy comparison). `2046d0a` gives the queue a kept copy of that flag. At `2046d0a` the unit placed 47,003 TRELLIS_COMB and 38,854 TRELLIS_FF.

### Output FIFO read

Each output FIFO keeps its next word in the read latch of its four block RAMs and its head word in their output registers (REGMODE_B = OUTREG), enabled by `fetch` and `move`. These are the two registers of the earlier FIFO, so the ports behave as before in every core cycle. The fabric register of the head word had followed the RAM's 5.05 ns clock to output, and out of context on speed 7 seed 2 at `7f0aa4c` the placer put it 3.68 ns of route from its RAM (core 114.56 MHz). The four FIFOs lose 128 flip-flops. `make ooc UNIT=lane_top SPEED=7 SEED=n` at `b67d703`, every run without hold violations:

| Seed | Lane at `7f0aa4c` | Core at `7f0aa4c` | Lane at `b67d703` | Core at `b67d703` |
|---|---|---|---|---|
| 1 | 107.49 MHz | 157.75 MHz | 106.70 MHz | 163.35 MHz |
| 2 | 112.50 MHz | **114.56 MHz** | 105.91 MHz | 153.56 MHz |
| 3 | 106.89 MHz | 162.21 MHz | 110.53 MHz | 164.77 MHz |

| Resource | `efc1dd1` | `7f0aa4c` | `b67d703` |
|---|---|---|---|
| TRELLIS_FF | 37,726 | 38,902 | 38,774 |
| TRELLIS_COMB | 41,823 | 47,355 | 47,394 |
| DP16KD | 126 | 126 | 126 |
| MULT18X18D | 56 | 60 | 60 |

The core clock of every seed is now limited by the read of lane 0's report RAM into the register beside it (6.51 ns on seed 2, 1.47 ns of it routing), which has the structure that the FIFO had. Its RAM is a 36-bit port, whose output register the cell model does not cover, and two 18-bit blocks would take four block RAMs more than the ingress report's growth bar allows, so it is left as it is (`runs/ooc-lane-b67d703.md`).

### Own rise, reload T and pair member alone

The three rules of the lane model at `4e9ae5e` (Operation, above) were routed with `make ooc UNIT=lane_top SPEED=7 SEED=n` on seeds 1 to 3, with no hold violation (`runs/lane-rules3.md`).

| Seed | Lane at `107f09d` | Lane at `5920417` | Lane at `dd06bfc` | Core at `dd06bfc` |
|---|---|---|---|---|
| 1 | 105.33 MHz | **99.86 MHz** | **98.58 MHz** | 151.56 MHz |
| 2 | 104.81 MHz | 105.90 MHz | 108.78 MHz | 155.38 MHz |
| 3 | 106.89 MHz | **101.47 MHz** | 104.59 MHz | 155.18 MHz |

At `5920417` the worst lane path of every seed ran from a low bit of `r_on_t1`, merged over the four lanes, through the comparisons of the shared rise to `hot_t2`. `dd06bfc` compares the pair value and the members' level with *R* a stage earlier and keeps `r_on_t1` in every lane. Seeds 1 and 3 were then limited by the ceiling on *T* (`lowered_e2` to `t_e3`), whose two comparisons `c16a175` puts side by side. The runs of `c16a175` had not finished when this table was written.

| Resource | `107f09d` | `dd06bfc` |
|---|---|---|
| TRELLIS_COMB | 50,448 | 51,381 |
| TRELLIS_FF | 43,255 | 45,060 |
| DP16KD | 134 | 134 |
| MULT18X18D | 72 | 72 |

### Weight cap

The weight's own noise (Operation, above) was routed with `make ooc UNIT=lane_top SPEED=7 SEED=n` at `8929ae9` on seeds 1 to 3, with no hold violation (`runs/lane-weight-cap.md`). Neither worst path passes through the new registers. Seeds 2 and 3 are limited by the first pass of the trimmed mean, seed 2 with one route of 2.87 ns across 48 columns.

| Seed | Lane at `a17c11f` | Core at `a17c11f` | Lane at `8929ae9` | Core at `8929ae9` |
|---|---|---|---|---|
| 1 | 108.84 MHz | 157.41 MHz | 112.30 MHz | 161.03 MHz |
| 2 | 109.97 MHz | 161.45 MHz | 102.49 MHz | 147.91 MHz |
| 3 | 110.45 MHz | 149.14 MHz | 115.54 MHz | 155.59 MHz |

The packed lanes grow by 597 TRELLIS_COMB to 52,007 and by 391 TRELLIS_FF to 45,467, with 134 DP16KD and 72 MULT18X18D as before.

## Checks

A simulation-only assertion in every lane checks that no state RAM address is read while its write is still in the pipeline. The hardware flag `hazard_error` is raised by the conditions that cause it, a lane start before the previous symbol has left the pipeline or before the state RAMs are cleared after a reset.

`tb/unit/lane/run.sh` generates vectors from the lane model and runs the Verilator testbench under `build/lane/sim`. It compares every output word, every state write (the report count included), every flagged count and every report RAM write (address and word, entries in index order and then the header) with the model, and it must also catch a planted wrong word, state entry and report word, and an early lane start. It must also fail on the vectors of a model without the reference floor (FLOOR moved to 65,536) of one whose floor is never lifted (COMMON_RISE moved to 2^20) of one without the ceiling on *T* (COMMON_FALL moved to 2^20) and of one that clamps *T* to the ceiling instead of lowering it by the members' mean fall (`--clamped`), each with wrong words and no wrong state entry, on those of a model that releases to *R* (TRIM_BIAS 0) and of one that trims both kinds against one mean, each with wrong state entries. Five copies of the lane unit, each made by `sed` without one rule, must fail on the model's vectors: one whose floor is never lifted by the index's own *T* and one whose weight takes the LLR scale's *q* on the main run, and one that caps the spread where *R* is missing on the lone-spread case, each with wrong words and no wrong state entry, and one that releases every reload to *R* + TRIM_BIAS and one that takes a rise as shared where a pair member rises alone on the islands case, each with wrong state entries. In the lone-spread case (`lane_lone_spread.json`) four active indices keep, from symbol 10, a hot unused tone two or three indices away as their only measured neighbour within 64, so they have a spread and no *R*. The lane then forms *R* from that tone alone, and the case runs with A_ON 4 so that *R* + A_ON lies below the spread there. Port 1 of the main run takes a 20 dB burst of the whole symbol in symbol 14, so that its neighbourhoods rise. In symbol 15 of the main run the unused tones of port 0 are zero, so the active indices above them have a reference below FLOOR. The run with registers off their defaults takes REPORT_MIN 2 over 28 symbols, so it writes two reports. Two cases reset the device in mid-symbol. In the first the symbol after the reset is invalid, and in the second it is valid, so that any state left from before the reset shows up as wrong words and state writes. A third starts the lanes while they clear their state and expects `hazard_error`. The range coder is also run alone in Icarus (`report_tb.sv`) on directed counts from the model: every index impaired (one range of length 2,048), none, 1,024 ranges two cycles apart, 62, 63 and 64 ranges, a range closed at index 2,046 followed by a one-index range closed by the end of the sweep, and random counts. It checks every write and then reads the whole bank back through the core port, two core cycles after each address. The output FIFO is run alone in Icarus (`fifo_tb.sv`) beside `lane_fifo_reference.sv`, the FIFO of `7f0aa4c` with its head word in the fabric, on clocks a little off 76.8 MHz and 102.4 MHz. Over 84,018 core cycles of random, streaming and stalled reads, a full FIFO and a reset of each side alone and of both in mid-traffic, it compares `rd_empty` and `high_water` in every core cycle and `rd_data` wherever the reference's is known. It must also fail on a copy whose output registers load on every clock. `tb/unit/lane/ooc.sh` synthesizes the unit and places and routes it out of context on speed grades 8 and 7 under `build/lane/ooc`.
