Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who
saw only the requirements and the plan. Each worked concrete cases through it step
by step and reported only faults it could show. The table keeps every fault, its
severity, the fix or the reason for none, and the test or run that covers it. Rows
DR-1 to DR-13 come from that review. Rows DR-14 to DR-17 were found while the
specification was written, rows DR-18 to DR-21 come from a second reading of the
plan, and rows DR-22 to DR-28 were found by the model statistics, the testbenches and
the interface budgets. Rows DR-29 onwards come from a review of the rebuilt
neighbourhood reference (running first pass, second pass on the live candidate list),
made with only the requirements and the Lane section of the specification, with the
lane notes' account of the pipeline. Rows DR-32 and DR-33 come from a review of the
hot-cluster tracks made with only the requirements and the Lane section of the
specification. Rows DR-34 to DR-36 were found by working resets and routed figures
through the host port, and rows DR-37 to DR-45 by running the top level through its
pins, with the strobe, the forwarded clocks, the resets and the host port. Rows IR-1 to IR-7 come from a review of the ingress report plan, made
with only the requirements and the plan. Rows LR-1 to LR-12 come from a review of a
change to the tracker, interpolation and equalizer rules made for the operating-range
statistics (specification at ``7a181b5``), made with the requirements, the Lane
section and the statistics. That change was withdrawn and replaced by the noise floor
below the reference (``422e201``), and the rows say what became of each finding. Rows
LF-1 to LF-7 come from a review of that floor, made with the requirements, the Lane
section, the model and the statistics. Rows LF-8 and LF-9 come from a later reading of
the lifted floor at ``7f0aa4c``, rows LF-10 and LF-11 from the statistics of the
channel change after the merge of the lane rules, and rows SR-1 and SR-2 from the
statistics of the islands maps at ``7f0aa4c`` and of the shared rise that answers them.
Rows SR-3, LF-12 and LR-15 come from a review of the split from eight tones, the
ceiling on *T* and the shared rise, and row LF-13 from a review of the ceiling lowered
by the fall. Rows LF-14, LF-15, LR-16, LR-17 and SR-4 to SR-6 come from a review of the
own rise of the floor, *T* of a reload and the pair member that rises alone (model of
``6a3148e``). These reviews were made with the requirements, the Lane section, the
model and the statistics by reviewers who had no part in those changes.
A row whose test is not yet built says so, and
the README's known issues list it.

.. list-table::
   :header-rows: 1
   :widths: 6 9 32 30 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run that covers it
   * - DR-1
     - serious
     - The estimator dropped a pilot only if it had been flagged in the previous
       symbol, so the first visit after ingress onset entered the smoothed store. With
       a 30 dB carrier and a weight of 1/4 the stored error is 18 dB above the noise,
       the pilot stays flagged and release takes more than 24 symbols.
     - The residual is measured against the store before its update, the flag is
       decided there, a flagged pilot never updates the store, and on release the
       store is reloaded from unflagged neighbours when they match better.
     - Model tests of the lane cases: a 30 dB carrier switched off is released within
       16 symbols, and a carrier drifting across 50 subcarriers leaves no flag or MER
       loss 16 symbols after it passes.
   * - DR-2
     - serious
     - Subcarrier words in fixed slots after the header cannot be ready for a map that
       excludes the first 256 bins or uses only the upper half, and a 32-bit word has
       no spare bit to mark idle.
     - The header starts every 2,304-slot frame at a fixed time, and the *A* active
       words fill the last *A* slots.
     - Top-level cases with a head exclusion, an upper-half band and the densest map,
       with the framer's underrun flag checked and the output FIFO high-water mark in
       the run record.
   * - DR-3
     - serious
     - The FFT read and lane start were started by the data, with one cycle of slack
       against the deframer jitter and a single reorder buffer, so ports 0/1 set 1 µs
       later than ports 2/3 corrupt four bins per symbol.
     - FFT reads and the lane start are fixed counts from the strobe with derived
       margins, every reorder buffer is double, handshakes are only checked.
     - Top-level case with ports 0/1 at window offset 127 and ports 2/3 at 0, bit-exact,
       and the buffer read-after-write assertion.
   * - DR-4
     - serious
     - Lanes reading bins 0 to 2,047 send the upper half of a band that straddles DC
       first and see a false band edge at DC.
     - Index *i* is bin (*i* + 1,024) mod 2,048 and the lanes read in index order.
     - Model test and top-level case with band edges at bins 1,098 and 950: bin 1,098
       leaves first and bin 950 last.
   * - DR-5
     - serious
     - Host crossings broke across resets: a core reset replayed stale writes, a
       restart on every chip-select rise caused a spurious read, and a read during a
       core reset returned stale data.
     - SCK-side pointers and toggles are cleared only by the device reset, the core
       takes the synchronized write pointer on leaving reset, and a core-ready level
       sampled in the command phase drops writes (sticky flag) and answers reads with
       a fixed not-ready word.
     - Host unit testbench: device reset and core reset during a map-write burst and
       during a read's dummy cycles, a transaction in the first cycle after release,
       and clear-on-read counter reads with chip-select rises between them.
   * - DR-6
     - serious
     - A port that lost its clock still updated its tracker and estimator state from
       stale samples, and recovery would need a forgetting factor above 0.989.
     - A valid bit travels with every symbol. An invalid symbol clears the port's
       state, and the first valid symbol starts from an empty state.
     - Top-level case: port 2's clock stopped for 50 symbols and restarted at a new
       phase. The other ports stay bit-exact and port 2 is valid and bit-exact within
       ten symbols.
   * - DR-7
     - serious
     - Shadow copies applied at a symbol boundary revert entries written before an
       earlier swap.
     - Two banks per port, host writes to the inactive bank, commit swaps at the
       decision point, and the core copies the new active bank into the inactive one
       before the next host write.
     - Top-level case with partial map updates in consecutive symbols, bit-exact.
   * - DR-8
     - serious
     - Loss of clock detected from the FIFO pointer alone froze the pointer through the
       port reset, so the port never left reset.
     - A divider in each capture domain that no reset touches gives clock-present, and
       the port reset is released after clock-present has been seen for 1,024 cycles.
     - Top-level case: clock stopped for 20 symbols and restarted, resynchronized
       within ten symbols. Port front-end unit testbench: loss and reacquisition.
   * - DR-9
     - minor
     - The crossing list had no paths back into the core and no valid bit.
     - The list in the specification (Clocks, Clock crossings) is complete.
     - Flow check on the routed design: every clock pair in nextpnr's report is in the
       crossing list.
   * - DR-10
     - minor
     - CLKOS3 cannot drive the right-side edge clocks.
     - CLKOP drives the edge clocks of banks 2 and 3, CLKOS is kept for a 90° copy and
       the lane clock is on CLKOS2.
     - First full place and route: the edge clock reaches both banks through the
       dedicated path.
   * - DR-11
     - minor
     - A toggle synchronizer plus a fixed count gave no fixed latency.
     - Core, framer and output SCLK are one domain, the strobe is sampled there and the
       link schedule counted there. The lane's one-cycle uncertainty is absorbed by
       the output FIFO.
     - Top-level testbench: the strobe-to-header count is constant over every symbol
       and equal on all ports, across port resynchronizations.
   * - DR-12
     - minor
     - A stray strobe restarted all lanes in mid-symbol.
     - The strobe passes through a flywheel that ignores a strobe outside its window
       and bridges a missing one.
     - Scheduler unit testbench and top-level case with one missing and one stray
       strobe, with the link schedule unchanged.
   * - DR-13
     - open
     - DELAYF tap size and range against the 2.44 ns bit, the X1 input rate limit, the
       QSPI clock-to-output time and the bank 2 to bank 3 skew were not checked for
       lack of data.
     - Each goes into its interface timing budget, marked as assumed.
     - Interface timing budgets (pin and bank plan).
   * - DR-14
     - serious
     - A window offset range of 256 samples (5 µs) leaves no schedule for the second
       port of an FFT: it must read after 47.5 µs to follow its own writes and before
       47.5 µs to stay ahead of the next symbol's writes.
     - The window offset is 7 bits (128 samples, 2.5 µs). With the reads fixed at
       2,720 and 4,768 cycles the slacks are 11 and 223 cycles.
     - Specification, Symbol timing. Top-level case DR-3 at both ends of the range.
   * - DR-15
     - serious
     - The equalizer's scaling of *Y*·conj(*G*) (37 bits per part) by a 17-bit table
       value needs a multiplier input wider than 18 bits, and the squared residual of
       a 20-bit difference does too.
     - *Y*·conj(*G*) is normalized to 18 bits with its exponent carried, and the
       residual is saturated to 18 bits before squaring.
     - Specification, Lane. Lane RTL bit-exact against the model in the top-level
       testbench. Synthesis report: every MULT18X18D has inputs of 18 bits or less.
   * - DR-16
     - minor
     - Tracking power as a mean of logarithms underestimates an exponential noise
       power by 2.5 dB, which would raise every LLR scale by that much.
     - NOISE_BIAS (853, that is 0.833 log\ :sub:`2` units) is added to the tracked
       power before it is used as noise.
     - LLR statistics (``python3 -m kinvara.llr_stats``): the tracked noise of
       settled unused tones plus NOISE_BIAS lies within a tenth of a step of the bin
       noise, and that of settled pilots within a tenth of a step of the word's noise
       (``runs/model-statistics.md``).
   * - DR-17
     - minor
     - The window offset range of DR-14 and an FFT latency of up to 2,096 cycles move
       the earliest lane start to 86.1 µs. With a header at 82 µs and a map of 2,048
       active subcarriers, whose first word leaves 5.0 µs after the header, the first
       word would be due before the lane has produced it.
     - The lane starts at 86.25 µs and the header is at 85.0 µs, which leaves
       384 − *P* cycles for the lane pipeline *P*. Its budget is 320 cycles.
     - Specification, Schedule. Top-level case with the densest map, underrun checked.
   * - DR-18
     - serious
     - An output FIFO of about 800 words overflows with 1,200 active subcarriers at
       indices 0 to 1,199, because all 1,200 words are ready before the first slot.
     - The depth is derived over every count and position. No symbol's words overlap
       the next, so 2,048 words per port is enough (four EBR per port).
     - Specification, Output FIFO depth. Top-level case with 1,200 active subcarriers at
       indices 0 to 1,199, underrun and overflow checked.
   * - DR-19
     - serious
     - A flagged subcarrier's store is frozen. If the channel moves during the ingress,
       the residual after the ingress ends is still large against the frozen store, so
       the subcarrier is never released.
     - A flagged pilot is also measured against the channel interpolated from the
       previous symbol's unflagged neighbours, the smaller residual counts, and a
       release reloads the store from the neighbours when they matched better.
     - Model test: a 10° channel change during a 30 dB ingress is released within 16
       symbols.
   * - DR-20
     - serious
     - A noise rise common to all subcarriers, compared with neighbour states of the
       previous symbol, flags every pilot and within four symbols leaves no unflagged
       reference at all.
     - The reference is a trimmed mean of this symbol's measurements around the index.
       Flagged neighbours are left out while two or more others remain, otherwise they
       are kept.
     - Model test: a 15 dB noise step flags nothing.
   * - DR-21
     - serious
     - The valid bit and map bank reached the framer through the lane, after the
       header of the same symbol had gone, so a corrupt symbol was sent as valid and
       the header's count could belong to the old map.
     - Valid bits and banks are settled in the core at the decision point (46.9 µs),
       before the header at 85 µs, and the same descriptor goes to the framer and the
       lanes.
     - Top-level outage case with the clock lost in mid-symbol, and partial map updates
       with a commit in every symbol.
   * - DR-22
     - serious
     - The first tracker defaults flag about a quarter of clean subcarrier-symbols,
       and a reference over ±16 indices holds only the eight pilots of one phase, too
       few to detect 15 dB in one measurement at a low false-alarm rate.
     - The reference takes the 16 nearest measured indices on each side within 64, a
       hot measurement flags the indices within three for the symbol, the store keeps
       two fractional bits, and the thresholds were set from the statistics.
     - Model statistics run (false flags 25.8 % before, 0.39 % after). Lane unit
       testbench and top-level cases bit-exact to the revised model.
   * - DR-23
     - serious
     - A map copy started at the swap overwrites the bank that the previous symbol's
       lane is still reading, and overtakes it above index 1,728.
     - The copy starts 512 cycles after the swap and stays at least 410 cycles behind
       the lane.
     - Host unit testbench: commits while the lanes read, 10,240 lane reads checked.
   * - DR-24
     - minor
     - A relock after count 4,096 of a symbol finds its header already sent as valid,
       so the two invalid symbols around the relock cannot cover it and its frame is
       cut short.
     - The rule is stated: the frame under way is cut by the next header, which the
       decoder sees as an early H0. The header's lane start keeps its time *S*.
     - Scheduler unit testbench: relocks at counts near 1,000 and 4,150 and at 4,096,
       4,222 and 4,223, each lane start 128 cycles after its header.
   * - DR-25
     - serious
     - A Gray-pointer FIFO whose read side takes the write pointer on leaving reset
       reads its own still-cleared synchronizer and replays old entries.
     - The read side waits three cycles for the synchronizer before it takes the
       pointer, in the host and lane FIFOs. The shared cell without the wait was
       unused and has been deleted.
     - Host unit testbench (HOST_ERROR and MAP_REFUSED after a core reset), lane unit
       testbench with a device reset in mid-symbol.
   * - DR-26
     - serious
     - The QSPI target reset its transaction and its output enable from a gate of the
       device reset and CS_N. With CS_N high from power-up the output enables stayed
       unknown, and a late evaluation of the gate cost the first nibble of a command.
     - CS_N alone resets a transaction, and the output enable is a flop reset by the
       device reset and gated by the transaction.
     - Host unit four-state run, top-level four-state run, top-level CI case boot
       read-back.
   * - DR-27
     - serious
     - After a device reset the first strobe follows the ports' lock, so no invalid
       symbol runs before the first valid one and the lanes keep their state from
       before the reset.
     - The lanes sweep their state RAMs to zero after their reset ends, 2,048 lane
       cycles before any lane start can come. A lane start during the sweep raises the
       hazard flag.
     - Top-level cases with the reset pin and a PLL unlock in mid-traffic, bit-exact
       after the reset. Lane unit testbench: state written before a reset does not
       reach the first symbol after it.
   * - DR-28
     - serious
     - Host read data at 50 MHz, taken by the host on the rising edge of SCK, has 10 ns
       from the falling edge that launches it but needs 15.4 ns: 12.4 ns to valid
       output (routed 5.89 ns on speed 7 seed 4 of ``111d2a8``, 5.29 ns on speed 7
       seed 4 of ``741fdd7``, with the SCK clock tree and the I/O buffers assumed)
       plus 1.0 ns of board and 2.0 ns of host setup.
     - IO and its enable are driven from registers in the I/O cells, and the enable
       rises a cycle ahead of the first nibble, so read data is valid 7.0 ns after the
       fall (``f4818cb``), all of it assumed clock tree, register and buffer. Rising-edge
       sampling at 50 MHz then needed an SCK low time of 10 ns, a duty cycle of 50 %.
       From ``c15987f`` the registers take the rising edge and launch each nibble a
       cycle ahead of the rise on which the host samples it, so read data is valid
       7.0 ns after the launching rise and keeps 10.0 ns of setup margin at any duty
       cycle from 40 to 60 %. IO is taken by input registers in the I/O cells.
     - Host port budget (interface manual, Host port, Timing), the I/O-cell registers
       checked in every routed run by ``flow/interface_timing.py`` with two planted
       cases, routed figures of speed 7 seed 1 of ``c15987f``. No bench measurement.
   * - DR-29
     - minor
     - The four counts restart when index 0 reaches stage 24, but *Lb* counts the
       measured flags at stage 154, 26 stages after the last word leaves. If index 0
       of a symbol is issued in the cycle after the previous symbol's last word
       (2,176 cycles after its index 0) and index 2,047 was measured, that flag
       reaches stage 154 one cycle after the restart. *Lb* then runs one ahead for
       the whole symbol, so every centre whose lower side is bound by distance loses
       its lowest candidate, and with index 0 unmeasured entry 0 leaves the sums
       before it is written. The schedule leaves 1,280 cycles after the last word,
       so only a lane start outside the schedule reaches this case.
     - *Lb* stays at zero until index 0 reaches the running stage, because its flags
       belong to the previous symbol until then (commit ``186e61e``). Every count
       restarts at index 0 whether or not index 0 is measured.
     - Lane unit testbench, directed reference case: index 0 issued 131 and 133
       cycles after the previous index 2,047, which is measured on three ports, with
       index 0 unmeasured on two, bit-exact. The model with *Lb* one ahead changes 97
       state entries of the case. At ``cc10701``, one pipeline stage shorter, the
       lane raised its hazard flag for a start at 129 cycles (run by hand, not kept),
       so the case starts at the earliest gap the lane accepts.
   * - DR-30
     - minor
     - The lane notes give the number of candidates as hi − lo. With every index
       measured and the centre at 100, *B* = 100, *A* = 101, *Lb* = 35 and
       *Ha* = 165, so lo = 84 and hi = 117. That is 33 entries but 32 candidates,
       because a measured centre lies inside [lo, hi), and RCP has no entry 33.
     - *c*\ :sub:`1` is hi − lo less one when the centre is measured, and the clear
       count loses the centre's clear bit in the same way, as the RTL forms them. The
       sentence in the lane notes is corrected.
     - Lane unit testbench, directed reference case (``cc10701``) with 201 and 248
       measured indices in a row, bit-exact. The model that counts a measured
       centre changes 5,908 state entries of the case.
   * - DR-31
     - minor
     - The Lane section says that the state is written 112 lane cycles after the
       read, while the lane notes wrote it at stage 108 of a 128-stage pipeline. A
       read-after-write window taken from the specification is four cycles too long.
     - The Lane section gives the RTL's delay, 109 cycles since the sequence reads
       were registered a second time.
     - Specification, Lane. A probe in the lane testbench at ``cc10701`` (not kept)
       saw the state of index 0 written 108 lane cycles after its map read. The 109
       cycles of the present RTL come from its stage constants and were not probed.
   * - DR-32
     - serious
     - Noise alone on runs of unused tones. Every index of a run is measured in every
       symbol, and the trimmed reference lies about 0.31 log\ :sub:`2` units below
       the mean of *m*, so a noise measurement reaches *R* + A_TRACK with probability
       0.22 and *R* + A_ON with probability 0.0014. A track then finds a lead among
       the seven indices in its reach in 83 % of symbols and grows from each one,
       whereas in the active band it reaches about two pilots a symbol and dies in two
       symbols on average. In a run of 24 unused tones, 10 of 78 tracks started by
       one hot noise measurement and renewed by none are still alive 16 symbols later.
       With 45 runs of 10 unused tones in a band of 1,450 active subcarriers, the
       model flags 1.40 to 1.84 % of the clean subcarrier-symbols (seeds 1 to 5),
       against 0.68 to 0.87 % without tracks and the 1 % target.
     - Fixed at ``00ed73b``. A measurement below A_ON leads only where the previous
       *H* is 2 or more, so a track started by one hot measurement takes no lead below
       A_ON, and only a second hot measurement within three renews it. The map gives
       0.65 to 0.69 % per seed (seeds 1 to 5) and 0.64 to 0.70 % (seeds 6 to 10).
       Flag latency pays for it, with 23 late onsets of 11,363 instead of 6 (Ingress
       statistics of the lane model, Tracks renewed by a second hot measurement).
     - Model tests of the tracks: a track from one hot measurement among unused tones
       dies within 16 symbols, the runs of ``lane_unused_runs`` keep false flags below
       1 %, and a track of one hot measurement takes no lead below A_ON. The
       statistics scenario ``stats_unused_runs`` runs the map with every ``make stats``.
   * - DR-33
     - minor
     - Two carriers five indices apart. Carrier *A* renewed its track in symbol
       *n* − 1, so the previous *H* is 3 at indices 997 to 1,003, and a weak carrier
       *B* left 1 at 1,004 to 1,010. In symbol *n* no index near *A* leads and the
       pilot at 1,005 leads below A_ON with its count of 1. Indices 1,002 and 1,003
       then write 1, where with no lead nearby they would write 2, so a measurement of
       *A* at 1,003 that reaches *R* + A_TRACK in symbol *n* + 2 no longer leads. A
       weaker lead shortens the three symbols that the section grants after a
       renewal.
     - *H* is the larger of max(*H* − 1, 0) and the largest count of the leading
       indices within three, in the specification, the model and the RTL. The own
       previous *H* is already read for every index, so the loop gains no recurrence.
       On a copy of the model the statistics run was unchanged (2 late onsets,
       0.573 % false flags), and the release run repeats the statistics.
     - Directed model test of the two tracks, which passes with the fix. Lane unit
       testbench bit-exact with the fixed model.
   * - DR-34
     - serious
     - A device reset that ends while the host holds CS_N low in a transaction. The
       target took the first SCK rise after the reset as cycle 1, so the rest of the
       transaction became a new command. In a write burst cut after its first word,
       the next words ``0x02000010`` and ``0x00000123`` wrote 0x123 to A_ON once the
       core was ready. A read cut after two address nibbles became a read of ID that
       raised a core request and drove IO while the host expected nothing.
     - The target ignores a transaction that had an SCK rise before the reset ended
       until CS_N rises, and takes the next one from its first rise (``0ebeba9``).
       CS_N alone still clears the transaction.
     - Host unit testbench: a write and two reads cut by the reset, no FIFO write, no
       request and IO released after the reset, next transactions correct. The
       target without the rule fails them (``make -C tb/unit/host reset``). The
       target of ``4322be4`` failed with A_ON at 0x123 and eight requests (run by
       hand, not kept). Top-level tb_reset_pin, tb_reset_pll and tb_host_errors.
   * - DR-35
     - serious
     - The interface check printed the CS_N pin path into SCK and the CS_N route to
       the set of the IO registers but bounded neither. A placement with a 6 ns route
       to the set releases IO 1.0 + 6.0 + 0.5 + 2.5 = 10 ns after the CS_N rise, when
       a host at the 10 ns CS_N high time may already drive cycle 1 of the next
       command. A pin path over 11 ns misses the first SCK rise at the 10 ns CS_N
       setup asked of the host. Both runs passed every check.
     - The check holds the pin path to 5.0 ns and the route to the set to 1.5 ns,
       beside the 7.4 ns of the rise into the fall, and the budget is written from
       these limits (interface manual, Host port, Timing).
     - Planted case ``interface_host_budget_bad`` in ``make flow-cases``, with all
       three routes over their limits. Routed runs of ``4322be4``.
   * - DR-36
     - minor
     - CS_N is not registered in an I/O cell, so its pin path and its route to the
       IO registers follow the placement. nextpnr places an input register only when
       the pad drives nothing else, and CS_N must set the IO registers and clear the
       transaction while SCK is stopped, so no placement can pin the figures.
     - None in the cell. The two route limits of DR-35 bound both figures in every
       routed run, and README known issues list it. Since ``fedf7c1`` CS_N clears
       only the IO registers, the cycle count, the output enable and the clocked
       flip-flop, 11 loads of the placed net against 52. The rest of the
       transaction state is clocked by SCK alone and is cleared in cycles 1 to 8 or
       loaded before a transaction reads it (interface manual, Host port, Timing).
     - ``flow/interface_timing.py`` on every routed run, planted case
       ``interface_host_budget_bad``. Speed grade 7, seed 3 of ``4322be4`` fails the
       pin path limit with 5.172 ns into a serializer flip-flop, which is no longer
       a CS_N load. The net of ``fedf7c1`` has not been routed, so the miss stays
       open. Host unit testbench: a read and a write cut by CS_N, each followed by a
       CS_N pulse with no SCK and a further transaction, and IO released in every
       cycle that the host drives. Copies of the target that clear the nibble count,
       the read flags or the output enable by neither CS_N nor cycles 1 to 8 fail it
       (``make -C tb/unit/host select``).
   * - DR-37
     - serious
     - A port's forwarded clock held for whole framing periods (8 to 24 slots) in
       mid-window passes the framing check and is too short for clock-present to
       fall, so the symbol was sent valid with 1,899 of 1,900 words wrong.
     - A locked port that delivers no sample for 8 core cycles spoils the symbol
       whose count or window the gap falls in (specification, Validity).
     - Top-level tb_clock_gap (gaps of 8, 16 and 24 slots on three ports,
       INVALID_COUNT read). Port front end unit bench: five gaps and two clocks at
       ±300 ppm.
   * - DR-38
     - serious
     - A relock after the header of a symbol issued that header's lane start at
       once, up to 127 cycles before the bound of the Schedule section, so 1 to 39
       words of the cut frame came from the wrong bins.
     - The owed lane start keeps its own time through a countdown from the relock.
     - Top-level tb_relock_header (relocks at counts 4,097, 4,130 and 4,164).
       Scheduler unit bench: every lane start 128 cycles after its header.
   * - DR-39
     - serious
     - The on-time window was taken from the count at which the edge is seen, so it
       covered 0 to +3 cycles of the locked position, and a strobe first sampled one
       cycle early was stray and its symbol missing.
     - Counts 4,604 to 4,607 and 0, two cycles either side of the locked position.
     - Top-level tb_strobe_early (moves of −3 to +3 cycles, five early in a row).
       Scheduler unit bench.
   * - DR-40
     - minor
     - A strobe that rose during the core reset and was high at its end was taken
       as a rising edge and locked the flywheel off the strobe grid.
     - The core reset sets the strobe synchronizer and its last value.
     - Top-level tb_strobe_reset (PLL unlock). Scheduler unit bench.
   * - DR-41
     - serious
     - A core reset made bank 0 active and copied it over bank 1, so after a commit
       into bank 1 the host's uncommitted edits in bank 0 went into service and the
       committed map was lost.
     - A flip-flop without reset keeps each port's committed bank through the core
       reset, and that bank is active and copied at its end.
     - Top-level tb_map_reset (reset_n after a committed and an uncommitted edit).
   * - DR-42
     - minor
     - The symbol buffer and reorder assertions assumed symbols of 4,608 cycles and
       every symbol read, so they fired on legal relocks.
     - The buffer check follows the scheduler's reads and skips cut or gapped
       symbols; a reorder entry may go unread when nothing of its bank was read
       before it is overwritten.
     - Top-level tb_relock_asserts (relocks at counts 1,000 and 193). Reorder unit
       bench (a symbol left unread passes, a bank read in part fails).
   * - DR-43
     - serious
     - Clean data subcarriers one to three indices from a carrier at rest on a bin
       centre took the carrier's power as the noise of their weight through the hot
       spread, and the MER of a port lost 0.65 to 2.24 dB against its ingress-free
       twin.
     - The weight takes the spread no higher than *R* + A_ON, and the LLR scale
       keeps it (specification, Equalizer and LLR scale).
     - Statistics scenarios stats_centre_rest, _short and _near (MER loss 0.006,
       0.005 and 0.004 dB, seeds 1 to 5). Model tests test_lane_weight and
       test_lane_weight_spec. Lane unit bench with two planted copies.
   * - DR-44
     - minor
     - A stray strobe seen at count 2 is judged in the cycle of the missing check and
       counted toward the next symbol, so a relock to count 2 needed five symbols with
       a stray strobe. A relock seen at count 1 came before the check, and the symbol
       it interrupted was not counted missing.
     - The check closes a symbol at count 1, in the cycle that judges the last count
       of its window, so every stray before the window belongs to that symbol and no
       relock can come before the check (specification, Strobe and flywheel).
     - Scheduler unit bench with the strobes moved to counts 1 and 2 (shift 3 and 4),
       which fail before the mend on the missing and stray counts and the relock
       time.
   * - DR-45
     - serious
     - A strobe moved to a new position and first sampled at either of two adjacent
       counts restarted the run of four symbols whenever its count changed, because the
       relock candidate was compared by exact count. With the sides alternating the
       flywheel never relocked and every symbol counted a missing and a stray strobe.
     - Strays match the first stray's count within one cycle either way, and the check
       closes a symbol at count 1, so two adjacent counts never fall on different
       symbols (specification, Strobe and flywheel).
     - Top-level tb_relock_alternate and tb_relock_irregular (strobes 3,143 cycles late
       from symbol 4, pin edges 0.1 ns either side of a core edge). Scheduler unit bench
       with the sides alternating and irregular at counts 2 and 3, 4,602 and 4,603, and
       alternating at 1 and 2. Planted scheduler copies sched_relock_exact and
       sched_relock_check. Each fails on the scheduler before the mend.
   * - IR-1
     - serious
     - A host read that straddles the rewrite of its bank. Report *p* starts to
       rewrite the bank of report *p* − 2 about 1.41 ms after that report was posted.
       A host that reads the header of *p* − 2, its 126 entry words at 160 ns or more
       each, and the header again finds the same header twice, because the header is
       written last, while entries early in the sweep already belong to *p*. The torn
       report is accepted.
     - REPORT_STATUS holds the sequence number of the last complete report and a
       busy bit. The report start toggle sets BUSY before the first word is written,
       and report done clears it and raises the number after the last header. The
       host keeps a report only if REPORT_STATUS reads the same, with BUSY clear,
       before and after (interface manual, Ingress report, Read procedure).
     - ``tb_report_periods``: a read of report 0 whose last status read comes 23
       cycles before report 1 sets BUSY is accepted, one inside that BUSY is rejected
       with its words intact, and a read across the rewrite of its bank by report 2
       is rejected and returns a mix of both reports.
   * - IR-2
     - serious
     - The count of an index across a port's invalid symbols. If invalid symbols
       left the state alone, a count would carry over into a period whose first
       symbol is invalid and could reach 31. If they cleared it, a header that
       counted every valid symbol of the period would overstate what the counts
       cover.
     - An invalid symbol clears the whole state, the count included, and each lane
       keeps the number of symbols covered since the later of the period start and
       the last invalid symbol. The header gives it as COVERED, 0 when the report
       symbol is invalid.
     - ``tb_report_outage``: outages that start and end in mid-period and one over a
       report symbol and the next period's first symbol, every report bit-exact
       with the model, COVERED included.
   * - IR-3
     - serious
     - Two lanes sharing one report write port through a FIFO. With alternating
       impaired indices a range ends every two indices in both lanes, so the backlog
       before the 63-entry cap is 63 words per lane, which costs four block RAMs or
       600 to 750 LUTs and breaks the growth bar of a tenth.
     - One report RAM per port (512 × 36, pseudo-dual-port). Entries close at least
       two lane cycles apart, so a two-word holding register feeds the RAM one word
       per cycle without a FIFO.
     - ``tb_report_dense``: every other index impaired from 4 to 296 on port 0 (147
       ranges, overflow at 63, FOUND 147) and 113 ranges of seven on port 3. The lane
       unit's coder testbench closes 1,024 ranges two cycles apart. Growth figures in
       the lane notes.
   * - IR-4
     - serious
     - Ranges that reach the end of the sweep. If only an index that is not
       impaired ended a range, a range reaching index 2,047 would never close, and
       with every index impaired the report would show no range and no overflow, like
       a clean band. The same holds for REPORT_MIN of 0.
     - The end of the sweep closes an open range, LENGTH has 12 bits (1 to 2,048),
       and REPORT_MIN is stored between 1 and 16.
     - ``tb_report_dense``: every index impaired on port 1 (one range of 2,048) and
       ranges at 0 to 4 and 2,043 to 2,047 on port 2. ``tb_report_min`` writes 0 and
       0x31 and reads back 1 and 16.
   * - IR-5
     - serious
     - A report count in a RAM of its own. A 2,048 × 5 RAM is one block RAM per lane,
       four in all, which with the report RAMs breaks the growth bar.
     - The count sits in bits 61:57 of the state word, whose RAM is 63 bits wide, and
       travels to the state write through flip-flops and the late-field RAM, so it
       costs no block RAM.
     - Lane notes, Ingress report growth: 4 block RAMs added in all (7.7 %).
   * - IR-6
     - minor
     - A true-dual-port block RAM of 512 × 36 is not a legal mode, which is at most 18
       bits wide.
     - The report RAM is inferred with one 32-bit write port on the lane clock and
       one read port on the core clock, which synthesis maps to one DP16KD in its
       pseudo-dual-port 36-bit mode.
     - Synthesis log: ``mapping memory ... u_report.memory via $__PDPW16KD_`` for each
       lane, and 176 DP16KD against 172 (``runs/report-7e3de7b.md``).
   * - IR-7
     - minor
     - A host write to REPORT_MIN reaches the lane at any cycle, so one report could
       mix two thresholds.
     - REPORT_MIN is copied into the lane parameters with the symbol descriptor, and
       a report uses the value taken with its report symbol's descriptor.
     - ``tb_report_min``: a write of 2 in mid-period and a write of 12 during the
       sweep of report symbol 15, each report bit-exact with the model given the
       REPORT_MIN of every symbol by the rule.
   * - LR-1
     - serious
     - A noise step of about 7 dB or more is taken for a burst at almost every index
       (95.5 % at +10 dB), so *T* climbs only 128 per pilot visit and the words stay
       2.5 to 3.8 steps too confident for 50 symbols.
     - The burst rule was withdrawn. The floor *R* − FLOOR follows a step of the whole
       neighbourhood at once, and *T* follows it at its own rate as before.
     - LLR statistics on ``stats_noise_step`` (3 dB) and ``stats_noise_step10``
       (10 dB), settle times in ``runs/model-statistics.md``.
   * - LR-2
     - serious
     - Without holding the store in a burst, the pilots measured in the burst take its
       noise into their stores, and the settings that held it broke the channel step
       (MER 16.0 dB against 24.9 dB, 593 of 1,459 onsets late).
     - No hold. The stores of the burst's pilot phase carry the burst for a few visits
       and the scale of those subcarriers stays low after it, which the README lists.
     - LLR statistics on ``stats_burst10`` and ``stats_burst20``: clean mean error at
       31 dB, listed as a miss.
   * - LR-3
     - serious
     - A burst in the pilot symbol of a flagged carrier releases it, because the
       reference rises with the burst, and *T* is set to the burst's level. The
       withdrawn text said that a burst moves no flag.
     - The sentence is gone with the burst rule. The release under a burst is the
       tracker's rule of the earlier releases and is listed in the README.
     - ``stats_burst_pilot``: a 10 or 20 dB burst in the pilot symbol of a flagged
       carrier on each pilot phase, carriers of 20 to 35 dB. At ``c7342dd`` on seeds 1
       to 5 the 20 dB bursts released 20 of the 30 carriers of 20 to 30 dB that they
       hit and none of 35 dB, the 10 dB bursts 6 of 40. Until the next visit the
       released words of the 25 and 30 dB carriers, and of the 20 dB carriers released
       by a 10 dB burst, are 6 to 12 steps above their truth, and the 20 dB carriers
       lose their flag in 26 of their 39 words, which no ingress target counts. Not
       fixed.
   * - LR-4
     - serious
     - Bursts every four symbols hit one pilot phase each time and hold a quarter of
       the subcarriers' *T* up for good.
     - Not fixed. The slow update takes every measurement, so a recurring burst on one
       pilot phase keeps those subcarriers' scale low, and the README lists it.
     - ``stats_burst_every4``: 10 and 20 dB bursts every four symbols from symbol 30 to
       130. At ``c7342dd`` the words of the burst's phase in the 16 symbols after a
       burst are 7.6 steps below the truth (LLR class after burst, own phase). *T* of
       that phase stays up after the bursts end, so its clean words of symbols 143 to
       159 are still 10.4 steps low (seeds 1 and 2), against 0.2 on the other phases.
       Not fixed.
   * - LR-5
     - serious
     - NOISE_BIAS 656 left out the channel store's error, which every data word
       carries (1.15 times the bin noise measured at 25 and 35 dB), so every word
       would be 0.77 step too confident.
     - NOISE_BIAS stays 853, and the specification defines the LLR scale as the SNR of
       the equalized word, the bin noise plus a settled store's 1/7.
     - ``python3 -m kinvara.llr_stats`` judges the scale against the word's SNR and
       gives the bin's SNR with ``--truth thermal``. Tracker error of settled pilots in
       ``runs/model-statistics.md``.
   * - LR-6
     - minor
     - T_SEED fits only a reference made of first-visit residuals. On the map with
       runs of unused tones the first words were 2 steps too confident, and a burst
       in the first measured symbol seeded *T* at the burst.
     - T_SEED was withdrawn, so *T* starts at *R* as before, and the scale starts low
       after an empty state, which the README lists.
     - LLR statistics, clean mean error of the 160-symbol runs, listed as a miss.
   * - LR-7
     - minor
     - Interpolating from neighbours without a track count halves the late releases
       on wide ingress but adds late releases on ``stats_mixed``, late onsets and
       false flags on the channel step, and an LLR fault on ``stats_snr25``.
     - Withdrawn. The present rule stays, and the release misses are listed with the
       five rules tried.
     - ``runs/release-rules-0e88ad2.md``.
   * - LR-8
     - minor
     - The interface manual, model, RTL and tests still described the lane before the
       change.
     - The floor rule is in the specification, model, RTL and lane testbench together,
       and NOISE_BIAS keeps its default in all of them.
     - Lane unit testbench and every top-level case bit-exact with the model.
   * - LR-9
     - minor
     - The burst floor depended on the index's own *T*, so a 10 dB carrier under a
       10 dB burst got no floor and a scale 18 steps too high.
     - The floor applies to every index with a reference, whatever its *T*.
     - Lane rule tests of the model (``tests/model/test_lane_floor.py``) and the LLR
       statistics of the burst symbols.
   * - LR-10
     - note
     - A slow rise of the noise (10 dB over 100 symbols) leaves the scale 2 to 4 steps
       too confident, because *T* lags.
     - The floor follows the rise within 3 dB. The lag of *T* itself is unchanged.
     - ``stats_noise_ramp`` (``noise_ramp`` key): at ``c7342dd`` clean words in the
       ramp and the 60 symbols after it are 2.0 steps over-confident on average, 63 %
       of them more than one step, which fails the LLR statistics' bar of one step. Not
       fixed.
   * - LR-11
     - note
     - The new sums fit in 16 bits, because *m* is at most 36,863.
     - *R* − FLOOR is negative only for a reference below 1,024, where the floor is
       below any *T* and is dropped.
     - Lane testbench vectors in which port 0's unused tones are silent in symbol 15,
       so the reference of indices 90 to 99 lies below FLOOR (``tb/unit/lane``).
   * - LR-12
     - note
     - Older than the change: a static tone in phase with the pilot, present before
       the stores load, is absorbed into the store and never flagged. A digitizer DC
       offset from symbol 0 leaves index 1,024's scale 48 to 56 steps too high.
     - Not fixed. Index 1,024 should be mapped unused or excluded when the digitizer
       has an offset, which the README lists.
     - LLR statistics on ``stats_dc_offset``: the scale-high fault at index 1,024,
       listed as a miss.
   * - LR-13
     - serious
     - The split by kind asked for one unused tone. With lone tones among the pilots
       the tones' first mean is one or two measurements, each such tone was judged
       against the few other tones in reach, and a map with a lone tone every 24
       indices gave 1.089 % false flags (0.438 % without the split).
     - The split asks for at least eight tones among the members (``2757ed0``),
       which holds the tones' mean to the spread of eight pilots.
     - ``stats_scattered_tones`` and ``stats_scattered_wideband``: 1.089 and 1.070 %
       false flags at ``4322be4``, 0.438 and 0.428 % at ``2757ed0`` (seeds 1 to 5).
       Model test ``test_split_needs_eight_tones``, and the lane testbench separates
       splits from seven and nine tones.
   * - LR-14
     - serious
     - Wideband ingress beside the guard tones raised the first mean of the pilots
       above the tones', so the split took the ingress for a channel change and kept
       it in *R*. 495 of 10,787 onsets were late against 125 without the split.
     - The kinds are split only when every pilot member lies more than SPLIT_RISE
       above the tones' first mean (``2757ed0``), because after a channel change every
       pilot store is off while the pilots outside a band stay at the tones' level.
       One comparison per candidate added 3,036 LUT positions to the four lanes
       (``430e585``, synthesis only). Since ``e2c8337`` each is a carry chain with its
       qualifier in the top cell, about 14 positions a candidate. The 125 late onsets that the trim by kind costs
       against release 1.2 (47), and late ends that the change adds on seeds 6 to 10,
       are not fixed and are listed in the README.
     - ``stats_edge_wideband``: 127 of 10,787 onsets late at ``2757ed0`` (seeds 1 to
       5), ``stats_edge_step`` still none late. Model test
       ``test_split_needs_every_pilot_above_the_tones``, and the lane testbench's
       planted lane with the old condition (``tb/unit/lane/run.sh``).
   * - LF-1
     - serious
     - After a burst the pilots of its phase carry it in their stores, so four symbols
       later their residuals and the reference are high, and the floor lowers the
       scale of the other three phases' clean words: −5.2 steps at four symbols after
       a 20 dB burst, −2.7 at eight, −0.5 at sixteen (``stats_burst20_quiet``, ports 0
       and 1, seed 1).
     - Not fixed in this release. A floor formed from the neighbours' rise over their
       own *T*, or applied only when the reference rises against the previous symbol,
       would avoid it. Listed in the README.
     - LLR statistics classes after burst, own phase and after burst, other phases
       (1 to 16 symbols after a burst) on the burst scenarios, ``stats_burst_every4``
       and ``stats_burst_pilot``: the other phases' words lie 0.4 to 1.6 steps below
       their truth on average (1.3 on ``stats_burst20_quiet``), at ``c7342dd``, and
       0.5 to 2.1 (1.6) at ``17ad195``, whose floor is lifted where the neighbourhood
       has risen (LF-3) and so also by the burst phase's stores. Not fixed.
   * - LF-2
     - serious
     - The LLR statistics take the error of a settled store for every word. After a
       burst the words of the burst's phase score −9.6 steps against it and −0.6
       against their store's real error, so the 31 dB miss and the costs given for
       the floor are mostly the truth's. The signed mean also counts the floor's cut of
       over-confidence after a step as a cost.
     - ``llr_stats`` takes each word's truth from the error of the store it was
       equalized with and the true noise, keeps the settled-store truth as
       ``--truth settled``, and gives the mean of the positive and of the negative
       errors of every class apart. The own-phase words after a burst go from −7.8
       steps against the settled truth to −3.5 against their store's (``c7342dd``,
       all scenarios, seeds 1 to 5).
     - ``tests/model/test_llr_stats.py``: a planted store error moves the truth of its
       word by the expected 8 steps, and a class planted one step high fails its bar.
   * - LF-3
     - minor
     - *R* is a trimmed mean and lies 0.30 log\ :sub:`2` units below an untrimmed log
       mean at TRIM 64, so the floor sits about 4 dB below the neighbourhood noise, not
       3 dB, and the gap follows the TRIM register while FLOOR is a constant. Burst
       words keep about 5 steps of over-confidence, and so do the words in the 16
       symbols after a 10 dB rise.
     - Where the members of the reference measure on average COMMON_RISE (512) above
       their own *T*, the floor is *R* + TRIM_BIAS (288), the trim bias at TRIM 64, and
       FLOOR below *R* elsewhere (``17ad195``). Burst-symbol words are within 0.9 step
       on every scenario. TRIM_BIAS is a constant and fits TRIM 64 only.
     - LLR statistics, burst-symbol and noise-ramp classes of every scenario; model
       tests of the lifted floor (``tests/model/test_lane_rise.py``) and the planted
       lane without it in the lane testbench.
   * - LF-4
     - minor
     - Indices quieter than their neighbourhood are floored: 17 indices 10 dB below
       their surroundings lose 5.1 steps, and the last 16 indices before an excluded
       band 10 dB quieter lose 3.6.
     - Not fixed, listed as a limit of the floor in the README.
     - ``stats_notch`` (``noise_profile`` key): notches of 5 to 33 indices 10 dB and
       one 6 dB below the neighbourhood, and 16 indices 10 dB quieter next to an
       excluded band, below it on one port and above it on another. At ``c7342dd``
       their words (LLR class quiet index) are 4.6 steps below the truth, and the
       false flags of the scenario rise to 0.80 % against about 0.41 % elsewhere. At
       ``17ad195`` the words are 5.3 steps below and the false flags 0.795 %. Not
       fixed.
   * - LF-5
     - minor
     - The README did not list the LLR misses that the review rows and the statistics
       record name, and its statistics item was out of date.
     - The README lists the start-up and burst misses of the scale, the DC offset and
       the floor's limits, with their figures.
     - README, Known issues.
   * - LF-6
     - minor
     - That the floor seldom sets the noise of a quiet subcarrier holds in white noise
       (1.1 % of words, −0.017 step) but not after 20 dB bursts (11 to 22 % of words)
       or in notches.
     - The conditions are listed with LF-1 and LF-4 in the README.
     - As LF-1 and LF-4.
   * - LF-7
     - minor
     - Older than the floor: a release sets *T* to *R*, which inside the edge of a wide
       noise plateau comes from a half-clean reference, so the released words are 7 to
       14 steps too confident.
     - A release sets *T* to *R* + TRIM_BIAS (``17ad195``). max(*R*, *T*\ :sub:`slow`)
       left released words 9.3 to 10 steps too low on average and was not taken. The
       interior of a wide plateau is not fixed.
     - ``stats_plateau``: narrowband ingress 8 to 128 subcarriers wide at 12 to 25 dB
       per subcarrier that ends. At ``c7342dd`` (seeds 1 to 5) the words in the 16
       symbols after a release are 2.5 steps low on average but 28 % of them more than
       one step high, and on the 128-wide plateau the released words still under the
       ingress are 16 steps high at the 95th percentile and its unflagged interior 9.9
       steps high on average. At ``17ad195`` the released words are 3.2 steps low on
       average and 21 % of them more than one step high; the percentiles were not taken
       again. The scenario also misses flag latency (2,596 of 20,986 onsets late, nearly
       all on the 128-wide plateau) and release (32 of 1,455), as before.
   * - LF-8
     - serious
     - In a long train of bursts every four symbols the members' *T* rises with the
       bursts, so their mean excess over their own *T* no longer reaches COMMON_RISE
       and the floor is no longer lifted in the burst symbols. From symbol 138 the
       burst-symbol words are 3.81 steps over-confident (+1.00 before). On seed 1 the
       floor is lifted for 9 to 19 % of the indices in those symbols, against 100 % in
       the first bursts.
     - The floor is also lifted where *R* + TRIM_BIAS lies OWN_RISE over the index's
       own *T* after the update (``4e9ae5e``, OWN_RISE 1,536 since ``000971e``), which
       the other phases' words show in the burst symbols of a long train.
     - ``stats_burst_train``: 10 and 20 dB bursts every four symbols from symbol 30 to
       318 in 340 symbols. LLR class burst symbol +2.78 steps at ``dbee55e`` and −0.63
       at ``000971e`` (seeds 1 to 5, ``runs/model-statistics.md``). Model tests
       ``test_own_rise_boundary`` and ``test_lane_without_the_own_rise_fails``, and the
       planted lane without the own rise in the lane testbench.
   * - LF-9
     - serious
     - Four symbols after a burst the pilots of its phase carry it in their stores,
       their residuals stand above their own *T*, and the floor of the other three
       phases' words is lifted to *R* + TRIM_BIAS, with *R* raised by the same
       residuals. Those words lie 7.41 steps below their truth at four symbols after
       a 20 dB burst, against 5.87 with the lift disabled (LF-1).
     - Not fixed. Without the lift the burst-symbol words of the same scenario are
       5.10 steps over-confident. The own rise of LF-8 lifts these words as well, and
       the class is −2.37 steps at ``000971e`` against −1.54 without the own rise
       (seeds 1 to 5). A rise judged against the previous symbol needs a per-index
       record. Listed in the README.
     - ``stats_burst20``, LLR class after burst, other phases (1 to 16 symbols after a
       burst): −1.59 steps with the lift and −1.33 with ``--common-rise 1048576`` at
       ``dbee55e`` (seeds 1 to 5, ``runs/model-statistics.md``). No bar fails on it, so
       no test catches it. Not fixed.
   * - LF-10
     - serious
     - After a change of the whole channel the clean words from symbol 96 lay 4.77
       steps (10° turns, ``stats_channel_step``) and 7.50 steps (45° turn,
       ``stats_channel_step45``) below their truth at ``7f0aa4c``. The run record of
       the merge laid this to the lifted floor following the split pilots, but after
       symbol 96 the floor was lifted for none of those words and *T* set the noise of
       99.8 % of them (seed 1, port 0). *T* rises with the stores' error and comes
       down by an eighth of the log difference per visit, four times slower than the
       stores, and it lay 4.9 steps above the words' noise. The lane of release 1.2
       left the same class of ``stats_channel_step`` 3.8 steps low (``c7342dd``).
     - Where the members of the reference measure on average COMMON_FALL (1,024) below
       their own *T*, an unflagged index takes min(*T*, *R* + TRIM_BIAS) in place of
       *T* (``856830d``). The lifted floor still lowers the words in the 20 symbols
       after a change, where the pilots' residuals hold the stores' error before
       their update.
     - LLR statistics, class clean from 96 of both scenarios
       (``runs/model-statistics.md``); model tests of the ceiling
       (``tests/model/test_lane_rise.py``, ``tests/model/test_lane_spec.py``) and
       the planted lane without it in the lane testbench.
   * - LF-11
     - minor
     - The ceiling comes from the pilots measured in this symbol, which are of another
       phase than the word. After a burst the words of its phase hold the burst in
       their stores while the members do not, so a fall of the members caps those
       words below their noise. With COMMON_FALL at 512 the own-phase words after a
       burst on ``stats_burst_pilot`` were 1.37 steps over-confident (+0.23 before).
     - COMMON_FALL is 1,024, above the 850 that one 20 dB burst adds to the *T* of the
       pilots it hits, so the *T* left by an earlier burst in another phase is
       seldom a fall by itself. The class is then +0.50. The words capped in the
       remaining symbols stay over-confident, which the README lists.
     - LLR statistics, class after burst, own phase, of ``stats_burst_pilot``
       (``runs/model-statistics.md``). No bar fails on it at 1,024.
   * - SR-1
     - serious
     - A map of active islands with fewer than eight pilots each between runs of unused
       tones, turned by 10°. The islands' pilots rise over a reference held by the
       tones, are flagged, and their stores freeze with the old channel, so the islands
       stay flagged until an outage: 65.138 % and 62.368 % false flags.
     - A rise that the pilots four indices away share, each residual turned to the
       pilot, is neither hot nor an onset where the reference holds a tone and one to
       seven pilots (specification, Pair residual and Tracker update). Ingress on an
       island stays in the pair residual and is flagged as before.
     - ``stats_islands12`` 0.523 %, ``stats_islands24`` 0.272 %,
       ``stats_islands_ingress`` 1 of 2,777 onsets and 4 of 285 ends late, every other
       scenario unchanged (``226bc54``, seeds 1 to 5, ``runs/model-statistics.md``).
       Lane testbench case ``lane_islands.json`` with a planted lane without the rule.
   * - SR-2
     - serious
     - On the same maps the few pilots still flagged after a turn are released by an
       interpolated store from neighbours that are still learning it, with *T* at
       *R* + TRIM_BIAS. Their words are 2.49 and 1.80 steps over-confident.
     - A release with *int* smaller takes *T*\ :sub:`fast` where it lies A_TRACK or
       more above *R* + TRIM_BIAS (``4e9ae5e``), so the reloaded store's error stays in
       *T*.
     - ``llr_stats`` on ``stats_islands12`` and ``stats_islands24``, after-release
       class: +2.49 and +1.80 steps at ``226bc54``, −0.52 and +0.42 at ``4e9ae5e``
       (seeds 1 to 5). Model tests ``test_release_takes_t`` and
       ``test_lane_with_a_wrong_reload_fails``, and the planted lane without the rule in
       the lane testbench.
   * - SR-3
     - serious
     - Two CW carriers on an island pilot and on its pair four indices away keep a fixed
       phase difference at every visit of the pilot phase, so the pair residual
       cancels them and the rise is taken as shared. The pilot stays unflagged, its
       store takes in a quarter of the carrier per visit, and after a late onset the
       flag drops again during the ingress. On port 2 of ``stats_pair_cw`` (phases 0
       and 180°) index 94 is unflagged in 24 of its 60 symbols under ingress.
     - A rise is not shared when a pair member rises alone, its previous flag clear
       and both its measurement and its pair measurement less *E*\ :sub:`p` at *R* +
       A_ON or more, with the *R* of the pilot judged (``4e9ae5e``). Every onset of both
       scenarios is then timely, and the false flags of ``stats_islands12`` rise from
       0.523 % to 0.656 %. The words under the carriers stay over-confident, because a
       flagged pilot's *T* follows the smaller of its own and its interpolated
       residual while its words use its own frozen store, which after a turn holds the
       turn as well. Before this rule two tests on the mean excess of the reference's
       pilot members over their own *T* were tried. At least COMMON_RISE left 5 of 40 onsets late on
       ``stats_pair_cw`` and raised the false flags of ``stats_islands12`` to 3.313 %.
       At least the pilot's own excess less A_TRACK made every onset of both
       scenarios timely but raised them to 6.608 %. A mixed reference holds one to
       seven pilots, and the carrier's pair member is one of them, so their mean tells
       a turn from two carriers no better than the pilot's own noise allows.
     - ``stats_pair_cw`` (5 of 40 onsets late, 4 of 40 ends late, worst 31 symbols) and
       ``stats_pair_cw_random`` (3 of 40 onsets late, against none without the shared
       rise), seeds 1 to 5, model of ``fbf45a6``. At ``000971e`` no onset is late and 4
       ends of ``stats_pair_cw`` are, and the LLR classes under ingress are +1.68 and
       +1.39 steps, so ``llr_stats`` fails on both. Model tests
       ``test_member_rising_alone_unshares_the_pilot`` and
       ``test_lane_without_the_rule_fails``, and the planted lane in the lane testbench.
   * - LF-12
     - serious
     - After a channel turn the members of the reference fall below their own *T*,
       and the ceiling sets an unflagged index whose *T* holds its own ingress below
       A_ON to *R* + TRIM_BIAS, so its words are scaled as clean. On
       ``stats_fall_weak`` (45° turn at symbol 60, CW and narrowband ingress of 7 to
       12 dB from symbol 20 to 150) the words under ingress are 1.451 steps
       over-confident (1,209 words), against −0.068 without the ceiling.
     - *T* is lowered by the members' mean fall and not below *R* + TRIM_BIAS, in
       place of the clamp (``fbf45a6``). The words under ingress are then 0.835 step
       over-confident, and the clean words from 96 of ``stats_channel_step`` and
       ``stats_channel_step45`` lose 0.36 and 0.55 step (−2.569 and −1.775).
       Leaving out indices whose *T* lies more than A_TRACK above *R* removed the
       ceiling from most clean words after a 45° turn (−6.471).
     - ``llr_stats`` on ``stats_fall_weak``, class under ingress, seeds 1 to 5, model
       of ``fbf45a6`` (``runs/model-statistics.md``); model test
       ``test_own_excess_over_the_fall_is_kept`` and the planted lane with *T* clamped
       in the lane testbench.
   * - LF-13
     - minor
     - The fall *D* is measured against the members' *T* before the update and added
       to the index's *T* after it, so a measured pilot whose own level fell is
       lowered by about 9/8 of the fall. On ``stats_fall_weak`` (seed 1) 8,927 and
       8,846 pilot words of ports 0 and 1 differ from a ceiling taken from the
       previous *T*, and the committed rule is more confident on about 95 % of them,
       by at most 5 steps. No class of the LLR statistics moves.
     - Not changed. The specification states the extra eighth (Equalizer and LLR
       scale).
     - Model comparison of the two variants on ``stats_fall_weak``, seed 1, at
       ``b894507``; the LLR statistics classes of ``stats_fall_weak``.
   * - LR-15
     - moderate
     - With the split from eight tones a map of lone unused tones is never split, so
       ingress that starts together with a channel turn is released later than with
       the split of ``4322be4``: 103 of 577 ends late on ``stats_split_turn`` against
       57, while late onsets fall from 931 to 767 of 6,917 and false flags from
       1.078 % to 0.419 %.
     - Not fixed, listed in the README with the late ends of wideband ingress. Which
       indices hold their flags was not traced.
     - ``stats_split_turn``, seeds 1 to 5, model of ``73d210a`` and of ``4322be4``.
       Both fail the flag latency and release targets.
   * - LF-14
     - serious
     - The own rise at OWN_RISE 2,048 missed trains of 5 and 6 dB bursts on one phase:
       *R* + TRIM_BIAS − *T* of the other phases' words is 1,700 and 1,843 at the
       median, so 28 % and 40 % of them were lifted, and the burst-symbol words were
       1.02 steps over-confident (+2.64 without the own rise).
     - OWN_RISE 1,536 (``000971e``), which 0.94 % of the settled clean words reach and
       which lowers them by 0.03 step. Bursts below it keep the plain floor.
     - ``stats_review3_burst_weak`` (bursts every four symbols of 5 to 8 dB), LLR class
       burst symbol +0.18 at ``000971e`` (seeds 1 to 5).
   * - LF-15
     - minor
     - An index quieter than its neighbourhood by more than OWN_RISE takes the
       neighbourhood's noise as its floor in every symbol.
     - Not fixed. A lift only where the gap is new against the previous symbol needs a
       bit of state per index. Listed in the README.
     - ``stats_notch``, LLR class quiet index −5.12 steps without the own rise and
       −7.43 at ``000971e`` (seeds 1 to 5). No bar applies.
   * - LR-16
     - minor
     - *T* of a reload costs released words elsewhere: a reload on noise alone passes
       the A_TRACK test in up to about 15 % of cases and sets *T* 2,088 to 3,800 above
       *R* from one measurement. After-release class against the lane without the
       rule: ``stats_onset`` −1.87 (−1.27), ``stats_plateau`` −3.60 (−3.08),
       ``stats_weak`` −0.33 (+0.21). The specification first gave the wrong cause.
     - The cause is restated in the specification (Tracker update). Taking only the
       excess over A_TRACK was not run.
     - ``llr_stats``, class after release, every scenario (``runs/model-statistics.md``).
       No bar applies.
   * - LR-17
     - serious
     - Older than these rules: a channel that drifts by 0.25° a symbol while carriers
       end misses every target, and the member test adds 66 late ends, 0.35 point of
       false flags and 0.58 dB of MER loss.
     - Not fixed. Listed in the README.
     - ``stats_review3_drift_end`` (default and islands maps, 31 and 36 dB), model of
       ``6a3148e``, seeds 1 to 5: 1,074 of 2,119 ends late, 7.621 % false flags,
       6.014 dB MER loss (1,008, 7.271 % and 5.436 dB without the member test). Fails.
   * - SR-4
     - moderate
     - The member test takes away the shared rise of two clean pilots when a carrier
       starts on the pilot between them in the symbol of a turn, because the carrier's
       own pair measurement makes it rise alone. Seed 1, port 2, symbol 60: 15 flags
       against 7 on the island of indices 94 to 117.
     - Not fixed. A member counted as alone only where its pair measurement lies
       1,024 or 2,048 above the pilot's was tried: the false flags of the case moved by
       0.01 and 0.12 point, and at 2,048 one onset of ``stats_pair_cw`` and two of
       ``stats_pair_cw_random`` were late again. Listed in the README.
     - ``stats_review3_turn_onset`` (islands 24 wide, 10° turns at 60 and 110, carriers
       of 14 to 20 dB on interior pilots from the turn symbols): false flags 2.349 %,
       1.698 % without the member test (seeds 1 to 5, ``4e9ae5e``). Fails either way.
   * - SR-5
     - serious
     - Older than these rules: a 45° turn defeats the shared rise on the islands maps,
       the islands' pilots are flagged and their stores freeze at the old channel.
     - Not fixed. The allowance of the pair test does not scale with the turn. Listed
       in the README.
     - ``stats_review3_islands45`` (the islands maps with 45° turns at 60 and 110):
       32.911 % false flags and 6.43 dB MER, 30.358 % and 7.01 dB without the member
       test (seeds 1 to 5, ``6a3148e``). Fails.
   * - SR-6
     - serious
     - Older than these rules: narrowband carriers on the islands maps without a turn
       miss the false-flag and MER targets.
     - Not fixed. Listed in the README.
     - ``stats_review3_islands_cw``: 1.494 % false flags and 1.456 dB MER loss, equal
       without the member test (seeds 1 to 5, ``6a3148e``). Fails.
