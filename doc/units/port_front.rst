Port front end
==============

The port front end (``port_front``) takes the four data pairs and the forwarded clock
of one digitizer, centres every pair in its eye, finds the slot boundary and the skew
between pairs, and delivers one 28-bit sample per slot to the core domain. It counts
samples from the symbol strobe and writes the FFT window of every symbol into a
2,048-entry symbol buffer, which the FFT reads on the schedule. The top level
instantiates it once per port.

It has three parts:

* the capture block (``port_capture``), the only logic on the forwarded clock;
* the deframer (``port_deframer``), which runs acquisition, deskew and the framing
  checks in the core domain;
* the symbol window (``symbol_window``), which counts samples and holds the buffer.

Ports
-----

=================  =====  ==========  =================================================
Port               Width  Clock       Meaning
=================  =====  ==========  =================================================
``clk_capture``    1      own         forwarded clock from the port's PCLK input buffer
``pair_in``        4      capture     data pairs from their LVDS input buffers
``core_clk``       1                  core clock, 102.4 MHz
``core_rst``       1      core        device reset, asynchronous assert
``symbol_strobe``  1      core        one cycle at flywheel count 0 of every symbol
``window_offset``  7      core        *W*, taken at every strobe
``buffer_raddr``   11     core        FFT read address
``buffer_rdata``   28     core        {I, Q} of that address, two cycles later
``status``         54     core        ``port_status_t``, see `Status`_
=================  =====  ==========  =================================================

Capture domain
--------------

Each data pair passes through a DELAYF (``USER_DEFINED``, tap 0 after LOADN) and an
IDDRX1F clocked by ``clk_capture``. Q0 is the bit taken on the rising edge and Q1 the
bit on the falling edge after it, so Q0 is the earlier bit. A chunk register per pair
shifts in {Q0, Q1} every cycle, and every fourth cycle the four chunks are written as
one raw word into a 16-entry FIFO toward the core, with pair *d* in bits 8\ *d* + 7 to
8\ *d* and the earliest bit in the top bit of each byte. The chunk boundary has no
relation to the slot boundary. The capture domain holds nothing else:

=======================  =====  ==================================================
Element                  Bits   Reset
=======================  =====  ==================================================
IDDRX1F outputs          8      port reset, released in the capture clock
chunk register           32     none
chunk phase and write    3      port reset
FIFO write pointer       10     port reset (binary and Gray copy)
FIFO storage             512    none (eight TRELLIS_DPR16X4)
clock-present divider    4      none
reset synchronizer       3      asserted by the port reset
=======================  =====  ==================================================

The FIFO (``capture_fifo``) is a copy of the common Gray-pointer FIFO without the full
flag. The core reads every word in the cycle it becomes visible, and both sides are
reset together, so the FIFO holds only the few words in flight across the crossing. The Gray copy of the write
pointer is registered from the binary pointer one cycle after the write, so a word is
stable for a whole capture cycle before its pointer crosses.

The port reset comes from a core register. It clears the capture domain asynchronously
and is released through three flops on ``clk_capture``, the last of which the placer
can put beside the I/O cells it resets. The divider by 16 is never reset,
because a reset that stopped it would hide the clock that must release the reset.

Acquisition
-----------

Every step runs in the core domain. A *slot event* is a raw word read from the FIFO.

1. Clock present. The divider's top bit is synchronized into the core. The port is
   clock-present while that bit has toggled within the last 64 core cycles. The port
   reset is released after 1,024 consecutive clock-present cycles.
2. Eye scan. All four DELAYFs are loaded to tap 0 (LOADN low for 4 cycles) and then
   stepped up together through the 128 taps. MOVE rises right after the last watched
   slot of a tap and stays high for 4 cycles, and the step is taken as it falls. The 7
   slot events from the rise of MOVE are discarded, which leaves at least 5 after the
   step for the words still in flight, and the next 16 are watched. The verdict on a
   tap is formed in three cycles while the next tap settles. For every pair and every bit offset *b* (the byte starts *b* bits before
   the chunk) the candidate framing bit is bit *b* of the chunk. A candidate follows
   the framing pattern when each of its last 13 bits equals the pattern bit that
   follows its three predecessors. The pattern ``11101000`` is a de Bruijn sequence of
   order 3, so this holds exactly when all 16 bits follow one rotation of the pattern.
   A tap passes with offset *b* when exactly one offset follows the pattern.
3. Centring. Per pair, the longest run of passing taps with one offset is kept (the
   first one on a tie), and a run shorter than 16 taps restarts the scan. DIRECTION is
   set and every pair is stepped down from tap 127 to *s* + ⌊(*L* − 1)/2⌋, where *s*
   is the first tap of the run and *L* its length. The pair then uses the run's offset.
4. Deskew. After 7 discarded and 9 further slot events at the chosen offsets, the
   pattern position of every pair's latest framing bit is found. The reference is the
   pair from which every other pair leads by 0 to 2 slots, and each leading pair is
   delayed by its lead. If no pair qualifies, or a pair's last eight framing bits are
   not a rotation of the pattern, the port restarts at step 2.

The port is then locked. The acquisition time after clock-present is seen is about
1,024 + 8 + 128 × 46 + 8 × (127 − *c*) + 35 core cycles, where *c* is the lowest
centre tap, that is 68 to 78 µs. The testbench measured 71.1 to 75.6 µs from the
first clock edge over 14 runs with different clock phases and skews.

Locked operation
----------------

While locked, every slot event yields one sample, I = {pair 0 [7:1], pair 1 [7:1]} and
Q = {pair 2 [7:1], pair 3 [7:1]}. The framing bit of every pair is compared with the
pattern position counted from the deskew. A slot in which any pair differs is a
framing error. Loss of framing is declared at the fourth errored slot when the first
of the four lies at most 63 slots earlier, so that all four fall within 64 slots. Loss
of framing, or loss of clock-present in any state, sets the port reset, and the port
starts again at step 1.

Symbol window
-------------

Sample 0 of a symbol is the first sample that leaves the deframer in a cycle after the
strobe. *W* is taken at the strobe, and the sample count is valid for the symbol only
when the port was locked at the strobe. Sample 192 + *W* opens the window, and the next
2,048 samples are written to addresses 0 to 2,047. The write counter runs on past the
next strobe, because a window with *W* > 63 ends in the next symbol's prefix (sample
*k* ≥ 2,304 of symbol *n* is sample *k* − 2,304 of symbol *n* + 1).

The window also watches for the sample gap of the specification's Validity section. A
counter of cycles without a sample, cleared by every sample and while the port is
unlocked, sets a gap flag at its eighth cycle, which holds until the next sample. A
flag per sample count, cleared at the strobe unless a gap is under way, records a gap
since the strobe. The clean flag is set at the first window sample only when neither
flag is set, and a gap clears it like a framing error.

The window registers each of its inputs (sample, valid, framing error, lock, strobe
and *W*) once on entry, so that no path runs from the deframer at the port's edge of
the die through the window logic in one cycle. The strobe and *W* take the same stage
as the samples, so the sample count is the same as without it. The write is decided in
one stage and registered again before the buffer, so that the buffer may sit by the
FFT that reads it.

The buffer is one inferred 2,048 × 28 block RAM array (four DP16KD) with a registered
read. A raw word read from the FIFO in cycle *t* completes the sample that is written
to the buffer in cycle *t* + 6, so the deframer and buffer latency is exactly
*d* = 6 core cycles, against the limit of 24. The crossing itself adds its one-cycle
jitter before the FIFO output. Counted from the strobe, window address *a* is written
in cycle 2·(192 + *W* + *a*) + 4 to 2·(192 + *W* + *a*) + 6, and the unit testbench
measured +4 for address 0 at *W* = 127. The FFT read of port A at *W* = 127 therefore
trails the write of address 2,047 by at least 29 cycles.

A simulation-only assertion checks every FFT read. Port A (0 or 2) reads symbol *n*
from count 2,720, running past the next strobe, and port B (1 or 3) from count 160
of the next count, as the scheduler issues them. A strobe at any spacing other than
4,608 cycles is a relock. It starts the next count early, and port B then reads the
interrupted symbol only when port A's read of it had begun. Every address read must
hold the write of the same symbol's window. The assertion is active for symbols
during which the port was locked from the strobe, and not for a symbol cut short by
a relock or spoiled by a sample gap, because both are marked invalid and a gap can
delay the writes past the reads.

Status
------

=====================  ======================================================
Field                  Meaning
=====================  ======================================================
``clock_present``      divider toggled within the last 64 core cycles
``locked``             deskew done, samples flowing
``window_clean``       set at the first window sample when that sample has no
                       framing error and no sample gap came since the strobe,
                       cleared by a framing error, a sample gap or by losing
                       lock; sampled by the scheduler at count 4,800
``in_reset``           port reset asserted
``framing_error``      one cycle per errored slot while locked
``loss``               one cycle when the port resets from any state but reset
``tap[p]``             current DELAYF tap of pair *p*, as counted by the core
``bit_offset[p]``      chosen bit offset of pair *p*
``slot_delay[p]``      deskew delay of pair *p* in slots
=====================  ======================================================

Resynchronization
-----------------

After the clock returns, or after the device reset, the port locks again in about
75 µs (75.08 µs after a clock stop of three symbols, 75.23 µs after a device reset
and 71.16 µs after a loss of framing, in the testbench). The first valid symbol is the first whose strobe follows the lock,
so it is the second or third symbol whose strobe follows the return, and its decision
point comes 2.7 to 3.7 symbols after the return, well within the limit of ten.

Timing and resources
--------------------

The unit is synthesized alone (``synth_ecp5 -nowidelut``) and placed out of context
with the capture clock at 273 MHz and the core clock at 136.5 MHz, seed 1. Out of
context nextpnr has no pads for the IOL cells, so fabric stand-ins replace DELAYF and
IDDRX1F in this run only. Both stand-in outputs are rising-edge flops, so the timed
paths are the IOL-to-fabric ones and the IOL's own half-cycle path is left to the
device.

=========================  ==========  ==========
Figure                     Speed 8     Speed 7
=========================  ==========  ==========
core clock Fmax            204.5 MHz   170.7 MHz
capture clock Fmax         479.9 MHz   394.0 MHz
=========================  ==========  ==========

These figures come from ``tb/unit/port_front/timing.sh`` at commit ``9779532``. The
unit takes 1,394 LUT4 (1,044 logic, 302 carry, 48 distributed RAM), 1,096 flip-flops
and 4 DP16KD. The registered window and deskew stages added 133 flip-flops to the
963 of commit ``3c5f876``.

Verification
------------

The unit testbench drives a slot stream of random samples with the framing pattern on
the four pairs, with a chosen clock phase, per-pair skew and ±40 to ±80 ps of
transition jitter. The local IDDRX1F model takes a random bit when the data moves
within 80 ps before or 70 ps after the sampling edge, and the local DELAYF model delays
by 25 ps per tap. The testbench checks every deframer sample against the stream, the
spacing of sample 0 between symbols (2,304 slots, or one more or less with a rate
offset), the window content of every clean symbol read on the FFT schedule, the
buffer write six cycles after its FIFO read, the cycle of the write of address 0, and
the clean flag of every symbol after the first lock. It can hold the forwarded clock
low for whole framing periods, offset the clock's rate, and space one strobe as the
scheduler does at a relock, with the FFT reads following the scheduler's rule. It
prints the longest run of cycles without a sample while locked, which is 1 cycle in
the cases without a gap, an outage or a rate offset, and at most 2 cycles at
±300 ppm.

================  ==================================================================
Case              Content
================  ==================================================================
window64          *W* = 64, port A, skews up to 24 ns
window0           *W* = 0, port B, skews up to 39 ns
window127         *W* = 127, port A
devicereset       device reset in mid-traffic, status in the first cycle after it
errors3           three framing errors, which spoil one symbol without a loss
errors4           four framing errors spanning 64 slots, a loss and a relock
errorsapart       four framing errors spanning 67 slots, no loss
clockstop         clock stopped for three symbols, restarted at another phase
gap64             clock held low for 8 slots inside the window, which spoils the
                  symbol only
gap127            24 slots near the end of a window at *W* = 127 on port A, whose
                  FFT read then overtakes the delayed writes
gapstrobe         16 slots across a strobe, which spoil both symbols
gapprefix         16 slots between the strobe and the window at *W* = 127
gapnext           24 slots after the next strobe, inside the window at *W* = 127
drift300,         forwarded clock 300 ppm fast and slow, every symbol clean
drift-300
relock3 to        strobe after symbol 3 at 3, 194, 1,001, 2,001, 2,721, 3,501 and
relock4001        4,001 cycles, ports A and B, *W* of 0 to 127
sweep11 to 18     spread of phases, skews up to 35 ns and window offsets
overskew          a skew of three slots, which must never lock
planted           one flipped bit in the expected window, which must be caught
early_read        FFT reads 64 addresses ahead, which the assertion must catch
================  ==================================================================

A second, four-state testbench runs in Icarus with an ideal link for four symbols. It
checks that no status bit is unknown from the first cycle after the device reset and
that a symbol is clean, and it catches a planted unknown status.

All cases pass, and the three planted faults are caught. The main testbench runs in
Verilator only, because intra-assignment delays hold the process in Verilator and
Icarus does not keep the arguments of a forked task, so its delayed edges are
launched from forked blocks.

Assumptions
-----------

The DELAYF figures (25 ps per tap, 128 taps) are assumed, as is the step on the falling
edge of MOVE with DIRECTION low for a longer delay. With much smaller taps the scan
still finds a run, but a run that ends at tap 0 or tap 127 has its centre away from the
centre of the eye.
