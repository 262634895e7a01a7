Kinvara verification
====================

Top-level testbench
-------------------

The top-level testbench drives ``kinvara_top`` through its board pins, with the ECP5
cell models of ``tb/primitives`` in place of the device primitives, and compares every
link word with the fixed-point model. It runs in Verilator with ``--timing``. A Python
script turns a scenario into vectors and a run plan, runs the simulation and applies
the checks. Everything it writes goes under ``build/tb``.

==========================  ===========================================================
File                        Content
==========================  ===========================================================
``tb/top/tb_top.sv``        testbench module ``tb_top``
``tb/top/probes.svh``       internal signals that the testbench watches
``tb/top/run.py``           vectors, plan, simulation and checks of one or more cases
``tb/top/reports.py``       model reports, bank contents and checks of the report reads
``tb/top/tb.mk``            build and run targets
``tb/top/tb_xcheck.sv``     four-state check after reset, for Icarus
``tests/cases/tb_*.json``   scenarios of this testbench
==========================  ===========================================================

Stimulus
~~~~~~~~

The 25.6 MHz reference is generated with every edge at an absolute time, so the PLL
model's clocks keep an exact ratio to it. Time precision is 1 fs, because the 204.8 MHz
half period is 2,441.40625 ps.

Each digitizer port has its own forwarded clock. It is started once the core clock
runs, at the scenario's phase from a point half a capture period after a core edge,
so a phase of 0 places the capture edges midway between core edges. A port can add a
frequency offset, a sinusoidal phase wander and clock outages. In an outage the clock
stops low at the strobe of the first symbol and restarts at the strobe of the last,
at a new phase measured from the next core edge.

A clock gap holds the forwarded clock of a port for a number of whole slots, from the
first slot boundary after a given sample count of a symbol. The digitizer's samples of
that time are lost, so the stream and the framing pattern go on as if the clock had
run, and a gap of whole pattern periods leaves the pattern in phase. Any other gap
moves the pattern phase, and the port loses framing.

The four data pairs of a port send the slot bytes of the model's vectors, most
significant bit first, one bit per clock half period. Every transition follows its
clock edge by the data delay plus a uniform random part of up to the jitter, so the
eye has edges for the scan to find. Each pair can have its own further delay, a pair
can lead the others by whole slots, and the slot boundary can be shifted against the
clock by a number of bits. The framing
bit is generated from the wire slot count, so the pattern runs on without a break
whatever data is sent. A framing fault inverts the framing bit of one pair in every
slot from the strobe of one symbol to that of another, while the clock and the data
run on. The inverted pattern follows no rotation of the pattern, so the port declares
loss of framing at the fourth errored slot and its scans fail until the fault ends.

The strobe is a 100 ns pulse every 45 µs. The first one is placed in the middle of
a core cycle, 4.9 ns from the sampling edge, once
all four ports are locked and the boot accesses are done. Missing
strobes are left out and stray ones are added at the scenario's core cycle within
the symbol. A strobe can be moved from its place by whole core cycles, one strobe or
every strobe from a symbol on, and the moves add up. A move can also give its strobes
sides, a pattern of ``-`` and ``+`` that repeats over its symbols. A strobe on the
``-`` side is placed 0.1 ns before the core edge that would sample it in the middle of
its cycle, and one on the ``+`` side 0.1 ns after that edge, so the first sampling
edge falls on one of two adjacent counts. Moving every strobe from a
symbol on makes the flywheel relock. In a case that expects relocks the testbench
counts the symbols by the flywheel's own count 0, records each relock with the count
of the symbol it interrupted, and expects frames to be cut short or left out.

The digitizer streams repeat past their end. A port that reacquires late in a run,
after a device reset, therefore still sends data by which its departures are
identified and its stream placed again.

The host model is a quad SPI master in mode 0 at 50 MHz. It runs the accesses of
the plan: a read of the identity register in the first core cycle after the core
leaves reset, reads of that register until it answers, the lane and window registers
and the map entries that differ from the reset map, with the commit, a read-back of
every register written, and finally a read of the host error register. Every map
access follows the update sequence of the interface manual, so it first reads
MAP_STATUS until the BUSY bits of its ports are clear. A map update of symbol *n*
starts 4,808 core cycles after the strobe of symbol *n* − 1, just after that symbol's
decision point, and must end before the decision point of symbol *n*.

A scenario can add host steps, which run in order with the plan. A step belongs to a
symbol as a map update does (symbol −2 is right after reset, −1 is the boot) and
goes ahead of the plan's own accesses of that symbol. Besides reads and writes, a
step can clock SCK at 333 MHz (a late read, or a burst that fills the write FIFO),
cut the last word of a write after some nibbles, send the unknown command code
``0x03``, or pause for a number of core cycles before the next step. The 333 MHz
clock is far beyond the 50 MHz limit on purpose, because at the limit the core
answers every read and drains every write in time.

The plan, the host steps and the report reads share the bus. A transfer that finds
another under way waits for its end, so a timed access that is held back shows as a
late fetch in its own check.

A scenario can also read a port's status around its port reset. Once the port reset
is asserted after the first strobe, the host model starts a read of PORT_STATUS (or
of another address that the scenario names) and the words after it, one nanosecond
after a core edge, and records the core edge at which the host port takes the first
word. That read falls in the port reset and gives the cycles from the start of its
transfer to that edge. A second read,
started on the same phase, is timed by it so that the value is taken in the first
core cycle after the port reset, 1,024 cycles after its first cycle. The testbench
records the last cycle of the reset and the cycle of the read.

A map write can be timed in the same way into the four cycles that the core holds
after a decision pulse. A write of 0 to HOST_ERROR, 1,000 cycles after the first
decision pulse, gives the cycles from the start of a write to the cycle in which the
core takes it from the write FIFO. The timed write is then started so that the core
takes it one cycle after the decision pulse of the scenario's symbol, and the
testbench records that cycle.

Ingress reports
~~~~~~~~~~~~~~~

The host model reads the reports that a case names by the read procedure of the
interface manual. A read polls REPORT_STATUS from 3,000 core cycles after the lane
start of the report symbol, every 500 cycles and at most 21 times, until READY is set,
BUSY is clear and SEQUENCE is the report's. It then reads one burst per port from
word 0 of bank SEQUENCE[0], whose length the host sets to 2 + 2·min(FOUND, 63) words
as word 1 arrives, and reads REPORT_STATUS again. The report is accepted when both
status words are equal. A report that is never found complete is an error, and its
bank is read all the same, so that the words are compared too.

A read has one of these modes.

============  ========================================================================
Mode          Timing and required outcome
============  ========================================================================
normal        read as soon as the report is complete, accepted
before        last REPORT_STATUS fetched 24 cycles before the lane start of the next
              report symbol (at most 100 allowed), accepted
busy          last REPORT_STATUS fetched 1,000 cycles after that lane start, inside
              the next report's BUSY, rejected with BUSY set and SEQUENCE unchanged
straddle      the bursts start 500 cycles before the lane start of the report symbol
              two periods later, and 1,250 cycles apart, so that port 0 reads before
              the rewrite of the bank and port 3 after its headers, rejected
left          after a device reset, 1,000 cycles after the strobe of symbol 2, with
              no status check
============  ========================================================================

The expected words come from the model, run again on each segment of the run with
the recorded valid bits and sample 0. Every report RAM word is 0 at configuration,
a report overwrites its header and stored entries in bank (*n* >> 4) mod 2 of each
port, and no reset clears a bank, so the testbench keeps an image of every bank and
carries it across a device reset. The words of a normal, before or busy read must
equal the image after the report, and each port must read exactly the entries that
the model's header announces. Every word of a straddling read must equal the word of
the old or the new report, with at least one of each. A left read must find
REPORT_STATUS 0 and the words of the last reports before the reset.

The model takes REPORT_MIN with each symbol's descriptor. Its value is the last one
written at boot (the scenario's ``report_min`` register, or 6), changed by a host
step write that reaches the core at least four cycles before the decision pulse of
the symbol. The testbench records every decision pulse and the rise of CS_N after
each write, and a write reaches the core between 2 cycles before and 12 cycles after
that rise. A write whose window holds a decision pulse fails the run, because the
rule cannot tell which descriptor takes it. A step marked ``in_sweep`` must be written
within 2,731 core cycles (2,048 lane cycles) after the lane start of a report symbol.

A read around a port reset can expect ``report`` for a word of the REPORT window,
which is the word of the bank image at the cycle of its fetch. A fetch within 300
cycles of a report done (taken as 2,890 cycles after the lane start) cannot be judged
and fails.

Every run times report done, whether or not it reads reports. The testbench records
the core cycle of the scheduler's lane start for every report symbol, the cycle in
which each lane's last header is written, and every change of the REPORT_STATUS fields
in the core domain. A change to READY set and BUSY clear is a report done. It must
come 2,890 to 2,893 core cycles after the lane start of report symbol
16·SEQUENCE + 15, the bounds of the specification (Ingress report, Writing and
timing), and each of the four lanes must have written its last header exactly once in
between. Every report symbol of a segment must have a lane start and a report done,
and so must a later report symbol whose done was due before the segment ended. A done
with no lane start of its report symbol fails too. The run prints, per report, the
lane start, each port's last header and the REPORT_STATUS change counted from the
lane start, and the smallest and largest count.

Placement of sample 0
~~~~~~~~~~~~~~~~~~~~~

Sample 0 of symbol *n* on a port is the first sample that leaves the deframer in a
cycle later than the flywheel's count 0. The testbench keeps the stream index of
every sample it sends on each port, and identifies every sample that leaves the
deframer (``sample_valid``) by its data, first from the next expected index and
otherwise by a unique match among the last 256 slots.

The stream of a port is placed by an offset between the wire slot count and the
stream index. When the first departure after count 0 is seen, the offset is set so
that this departure carries the intended stream sample, ``sample0`` + 2,304·\ *n* of
the model's timing file. A port that locks between two strobes is placed at once from
its latest departure, on the rule that departures are two core cycles apart, and is
corrected at the next strobe if the rule was wrong. A change of offset at a strobe
only affects samples that leave within about 20 core cycles of count 0, well ahead
of the window at sample 192 + *W*. A change between strobes can fall inside a window,
and the window check then fails that symbol if the design marks it valid. The offset
is set only after lock, so a port with a frequency offset or wander drifts freely
from then on, and the sample 0 that it shows is recorded for the model.

The capture edges of a port must stay clear of the core edges for its departures to
be two cycles apart. The closest approach seen in the run is printed for every port.

Clock gaps
~~~~~~~~~~

The testbench records every sample gap at the deframer's departures, as the
specification's Validity section defines it: from the eighth consecutive core cycle
in which a locked port delivers no sample to its next sample, or to the loss of lock.
The valid bit of symbol *n* covers its span, from its count 0 to the cycle before its
decision point at count 4,800, so the spans of two neighbouring symbols share counts 0
to 191 of the later one. A clock gap of whole pattern periods that stops the clock for
fewer than the 64 cycles of clock-present keeps the lock, and its sample gap alone
decides.

=============================  ======================================================
Symbol                         Valid bit
=============================  ======================================================
span overlaps the sample gap   clear
span ends within two cycles    either, for the register that takes the port's flag
of the sample gap              and the cycle that ends the gap
any other                      set
=============================  ======================================================

Any other gap loses the lock, through the framing check after the pattern phase moves
or through clock-present, and the port acquires again 68 to 78 µs after the clock
returns (specification, Acquisition). Besides the symbols that its sample gap decides,
the following hold.

=============================================  ======================================
Symbol                                         Valid bit
=============================================  ======================================
span meets the held clock and ends 64 or       clear
more cycles after the clock returns
span meets the held clock and ends earlier     either, the lock may not be lost yet
first whose count 0 follows the return         clear
second whose count 0 follows the return        either
third and later                                set
=============================================  ======================================

Device reset in mid-traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scenario can cut the run with a device reset once the frames of a given number of
symbols are in. The host starts a map-write burst or a read, and the reset pin is
held low for 2 µs, or the reference is stopped for 5 µs so that the PLL unlocks, in
the 21st data word of the burst or in the read's dummy cycles. The host ends the
transaction at that point. The digitizers run on. After the reset the boot accesses
are repeated, starting in the first core cycle out of reset, the first strobe is
placed again, and the symbols are counted from 0. The frames of the second segment
go to ``after_reset`` in the run folder and are checked as a whole run of the same
scenario, and those of the first segment as a run of the symbols before the reset.
The headers of the second segment carry the bank that the first MAP_STATUS read of
the boot shows for each port, and the model's banks follow it from there. Which bank
the core reset makes active is therefore not judged by the frames.

A case can place the first strobe of the second segment a given time after the PLL
is locked with reset_n high, which starts the gearing sequence (clock and reset plan),
so that it rises while the core reset is asserted and is still high when the reset
ends. After a reference stop of the case's own length that time counts from the new
lock, and after the reset pin from the rise of reset_n. The grid runs on from
that strobe, the first symbol belongs to the next strobe, and the grid does not wait
for the ports, which lock again some 70 µs later. A host step can belong to one
segment only.

Link receiver
~~~~~~~~~~~~~

Each data pair is sampled half a bit period after every edge of the link clock. The
slot grid is taken from the first H0 seen on group 0. From then on every group is
cut into 32-bit words at that grid, a frame starts at H0, and 2,304 words are kept.
For every frame the receiver records the core cycle of the first bit of H0, counted
from the start of simulation, and the core cycle of the strobe pin edge of its
symbol, or of the time that edge would have had when the strobe is missing.

In a case with relocks an H0 inside a frame ends that frame, and the receiver records
how many slots it carried. A relock at an odd count moves the slot grid by one core
cycle. The receiver then takes the grid again from that H0, and drops the last word
of the cut frame, which the new H0 overlaps.

Host read timing
~~~~~~~~~~~~~~~~

The host model takes every read data nibble on the rising edge of SCK, as in mode 0,
through a model of the pin path in ``tb/top/host_sampler.svh``. Each change of the
target's data or enable registers (``io_out`` and ``io_tristate`` of ``kinvara_top``)
is a launch, made by the SCK edge of its time step. A launch reaches the host no
earlier than IO_DELAY_MIN and no later than IO_DELAY_MAX + BOARD_DELAY after that edge,
and IO is taken as unknown in between. The host takes the nibble of the last launch
before the rising edge. That launch must be valid at the host HOST_SETUP before the
edge, every line must be driven, and the next launch must not begin to change at the
host until HOST_HOLD after the edge.

==============  ========  ==============================================================
Parameter       Default   Source
==============  ========  ==============================================================
IO_DELAY_MIN    4.0 ns    IO held after SCK rise
IO_DELAY_MAX    7.0 ns    IO valid after SCK rise
BOARD_DELAY     1.0 ns    board delay, SCK out and IO back, its maximum
HOST_SETUP      2.0 ns    host setup, read data
HOST_HOLD       1.0 ns    host hold, read data
==============  ========  ==============================================================

The defaults are the figures of the interface manual (Host port, Timing). The board
delay is taken at its maximum on the setup side and at 0 on the hold side, as in the
margins of the budget. A plusarg of the parameter's name in lower case overrides it
for one run (``+io_delay_max=18``). Margins are rounded to 1 fs, so a launch that
becomes valid exactly HOST_SETUP before the edge passes.

The top-level host model runs SCK at 50 MHz with equal high and low times. The dummy
cycles and the reads clocked at 333 MHz are not timed. The run prints the number of
nibbles timed and the smallest setup and hold margins, writes the first violation to
the events as an error, and fails when no nibble was timed.

Every launch comes with an SCK edge, so the earliest launch after a sampling edge is
at that edge and reaches the host IO_DELAY_MIN after it. With IO_DELAY_MIN above
HOST_HOLD the hold check cannot fail, and it is seen to fail only with a smaller
IO_DELAY_MIN (see `Host port timing`_).

Checks
~~~~~~

A run passes only when every check below passes. A missing output file, a
simulation that exits with an error or ends before the last frame, and a time-out of
the simulation are failures. The simulation runs with Verilator's error limit raised
(``+verilator+error+limit+1000000``), so that an assertion does not stop it, and
every ``%Error`` or ``%Fatal`` line in ``sim.log``, from the testbench or the RTL,
fails the run. The run reports each assertion with its count and first line.

================================  =====================================================
Check                             Rule
================================  =====================================================
frames                            every group delivers the first *N* symbols in order,
                                  4,608 core cycles apart
strobe to header                  one count over every frame of every group (DR-11,
                                  DR-12), the same count in the late lane-start
                                  variant and on both sides of a device reset
words                             every slot of every frame equal to the model, run
                                  with the recorded valid bits and sample 0, over the
                                  slots that a cut frame carried
index order                       no word of a valid frame equal to the model's word
                                  of another active index of the same frame
valid bits                        set outside outages and framing faults, clear
                                  within them, and set again from the tenth symbol
                                  after the clock or the framing returns (DR-6, DR-8),
                                  around a clock gap as `Clock gaps`_ gives, clear in
                                  the symbol that a relock interrupts and the next,
                                  and in every symbol whose first window sample comes
                                  before its port locked after a device reset
relocks                           as many as the case expects. A symbol whose header
                                  went before the relock (count above 4,096) has its
                                  frame cut by the next H0 and no other frame is
                                  cut. The header of the symbol before a relock at a
                                  lower count is not sent, nor is the interrupted
                                  symbol's when its FFT read had not begun (count up
                                  to 2,720). Every header leaves one count after the
                                  count 0 of the next symbol, the lock and every
                                  relock give one strobe-to-header count, and sample
                                  0 moves by half the relock count. Where the case
                                  names the relocking strobes, each relock follows the
                                  pin edge of its strobe by as many core cycles as the
                                  lock follows that of the first strobe
strobe sides                      every strobe of a move with sides within 2 ps of its
                                  distance before or after a core edge
clock gaps                        every gap applied, a sample gap seen within 64
                                  cycles of every stop that keeps the lock, the words
                                  of every symbol that a gap makes invalid zero, and
                                  INVALID_COUNT read after the last gap equal to the
                                  invalid headers since the previous read
strobe moves                      the strobes moved between two reads of
                                  STROBE_MISSING, STROBE_STRAY and STROBE_RELOCK
                                  either on time (0, 0, 0) or stray (one missing and
                                  one stray each, no relock), on time when moved by
                                  at most two cycles and stray when moved further
                                  (interface manual, Symbol strobe)
strobe in the core reset          the strobe rose in the core reset and was high at
                                  its end, and every frame after it leaves 8,713
                                  core cycles after the pin edge of the next strobe
sample 0                          equal to the intended sample in every valid symbol,
                                  or within the drift of the clock when it has a
                                  frequency offset or wander
FFT bins                          every bin written into the reorder buffers equal to
                                  the model's transform of the recorded window, in
                                  every valid symbol, relocks included, every frame
                                  of bins one latency after a read of the schedule,
                                  and the frame of a valid symbol whole and in the
                                  bank of its symbol's parity
windows                           every window sample written into the symbol buffer
                                  equal to the stream sample that the recorded sample 0
                                  and *W* select, in every valid symbol
underrun, lane hazard, FFT        never set (DR-2), but the FFT schedule error in a
schedule error                    case whose relock cuts an FFT read, where it must be
                                  set
words outside frames              idle only
host reads                        every register written at boot reads back its
                                  value, host error register 0 at the end of boot and
                                  of the run, identity or the not-ready word right
                                  after reset (the not-ready word where the scenario
                                  says so), counters as the scenario expects
host steps                        every step run, every word a step reads equal to
                                  the scenario's
host read timing                  every read data nibble at 50 MHz set up and held at
                                  the host around its SCK rise, every line driven
                                  (`Host read timing`_)
port reset reads                  the words read during the port reset and in the
                                  first cycle after it equal to the scenario's (or to
                                  the last read of the register before the reset),
                                  the second read's value taken exactly one cycle
                                  after the last cycle of the reset, and a later
                                  INVALID_COUNT equal to the invalid headers since
                                  the second read
held map write                    taken from the write FIFO within the four cycles
                                  from the decision pulse
ingress reports                   every report read finished, with the outcome that
                                  its mode requires and its words equal to the model's
                                  reports, or to a mix of two when straddling, and every
                                  step marked ``in_sweep`` written in a report sweep
report done                       REPORT_STATUS changed 2,890 to 2,893 core cycles
                                  after the lane start of every report symbol, each
                                  lane's last header written once before it
================================  =====================================================

The output FIFO high-water marks are printed for every run. The model's own checker
(``kinvara.vectors check``) applies the valid-bit rules and compares the words.

A frame of bins is a run of writes into one bank of a port's reorder buffer, ended by
a write to the other bank or by 256 cycles without a write, so a frame cut by a relock
stays apart from the next. It belongs to the symbol whose FFT read leads its first
write by the FFT latency. Port A is read at count 2,720 of its symbol and port B at
count 160 of the next count, which a relock starts early, as it does for the
interrupted symbol's header. A symbol interrupted before count 2,720 has no read. The
latency is fixed, and it is taken as the lead that most frames share (2,087 cycles).
A frame that follows no read by that latency, or two frames of one symbol, fail the
run.

The index order check identifies each word by the model's words of its frame. A word
that differs from the model's word of its own index but equals that of another index
is out of place, and the check reports it with both indices. A word that equals no
word of its frame is left to the words check, so a wrong value alone never fails the
order check, and a swap, a lost word or a repeated word fails it on its own. A swap of
two equal words changes no output and is not seen.

With ``--plant``, the script also writes the model's frames in place of the recorded
ones, requires the checker to pass them, flips bit 8 of the last word of the last valid
frame of group 0, and requires the checker to report exactly that word. It then
requires the order check to pass the model's frames and the flipped bit, and to fail
exactly one frame when two unequal words in the middle of that frame are swapped. For a case
that reads reports, ``--plant`` (or ``--plant-report`` alone) also checks the reads
again against model reports whose FOUND has bit 0 flipped, and requires every report
read, and a report word read around a port reset, to fail at word 1. It also runs the
report done check again with its bounds moved up by four cycles and with the
REPORT_STATUS changes taken out, and requires every report done and every report
symbol to fail.

Link figures
~~~~~~~~~~~~

A case with ``tb_link_checks`` also measures the link from the recorded frames and
judges every figure against its limit. Any failure fails the run.

================================  =====================================================
Figure                            Limit
================================  =====================================================
words per symbol                  *A* of every header equal to the active count of the
                                  scenario's map for that port and symbol, and every
                                  slot from 2 to 2,303 − *A* idle
output FIFO high water            recorded for every port, above 0 and at most the
                                  2,048 words of the specification's Output FIFO depth
strobe to header                  first bit of H0 on the 8,713th core clock edge
                                  after the strobe pin edge, in every frame of every
                                  group (the specification's Schedule)
================================  =====================================================

The link load is a measurement and is judged against no limit. The script prints
the payload, (*A* + 2) · 32 bits per 45 µs symbol with headers, and their sums over the
four groups against the 6.5536 Gb/s of the link (16 pairs at 409.6 Mb/s). A frame is
2,304 slots every 4,608 core cycles, so every well-formed frame fills the link exactly,
and the load follows from the *A* that the words per symbol check has already
compared with the map. It cannot detect any fault of its own.

The script prints the words per symbol, link load and high
water of every port, the link total and the measured frame period, and writes the
words and strobe-to-header count of every frame to ``link_figures.txt`` in the run
folder. A missing file, a short frame record or an unparsed line fails the run.

Cases
~~~~~

All cases use the model's scenario format. Keys that start with ``tb_`` and the
clock keys below are read by the testbench only.

==============================  =====================================================
Key                             Meaning
==============================  =====================================================
``clock_wander_ns``             peak phase wander of the forwarded clock
``clock_wander_symbols``        period of the wander, in symbols
``data_delay_ns``               data transition after the clock edge (0.3)
``pair_delay_ns``               further delay of each pair, a list of four (0)
``jitter_ns``                   largest random addition to every transition (0.08)
``outages[].phase_ns``          clock phase after the outage
``tb_reads``                    extra reads, each ``[symbol, address]``
``tb_expect``                   expected read data by address
``tb_variants``                 also run with these builds (``late``)
``tb_dump_bins``                record and compare the FFT bins (true)
``tb_device_reset``             ``symbol`` and ``kind`` (``pin-write``, ``pin-read``,
                                ``pll-write`` or ``pll-read``) of a device reset in
                                mid-traffic, with ``stop_us`` for the reference
                                stop (5) and ``strobe_after_lock_ns`` for a first
                                strobe that rises in the core reset, from the PLL
                                lock or the rise of reset_n
``tb_lock_timeout_us``          time allowed for the ports to lock (150)
``tb_grid_delay_cycles``        core cycles added before the first strobe, which
                                moves the lane start against the lane clock (0)
``framing_faults``              per port, ``from``, ``to`` and ``pair`` of a framing
                                fault (also read by the model's valid-bit rules)
``tb_host_steps``               host steps, each with ``symbol``, ``op`` (``read``,
                                ``write``, ``late``, ``fast``, ``cut``, ``command``,
                                ``wait`` or ``pause``), ``address``, ``data``,
                                ``expect``, ``cut_nibbles``, ``cycles``,
                                ``in_sweep`` and ``segment`` (every segment)
``tb_port_reset_read``          ``port``, the ``address`` read (PORT_STATUS of the
                                port), and the words expected ``during`` the port
                                reset and ``after`` it (a word, ``any``, ``before``
                                or ``report``)
``tb_first_read``               word of the identity read right after reset
                                (``not-ready`` or ``identity``)
``tb_held_write``               ``symbol``, ``address`` and ``data`` of the map write
                                timed into the cycles held after that symbol's
                                decision pulse
``tb_link_checks``              measure and check the link figures (false)
``tb_reports``                  report reads, each ``sequence``, ``mode`` (normal)
                                and ``segment`` (0, or 1 after a device reset), or
                                ``all`` for a normal read of every report
``registers.report_min``        REPORT_MIN written at boot, also taken by the model
``tb_clock_gaps``               per port, ``symbol``, ``slot`` (sample count from
                                that symbol's strobe) and ``slots`` of a clock gap
``tb_strobe_moves``             strobe moves, each ``cycles`` with a ``symbol``, or
                                with ``from`` and an optional ``to``, and optional
                                ``sides`` and ``edge_ps``, the distance of a strobe
                                with a side from the core edge (100)
``tb_relocks``                  relocks that the run must show (0)
``tb_relock_strobes``           strobes that relock the flywheel, in order
``tb_relock_cuts_fft``          a relock cuts an FFT read, so the FFT schedule flag
                                must be set, as DESIGN_ERROR states (false)
==============================  =====================================================

====================  ===========  ==================================================================
Case                  Symbols      Content
====================  ===========  ==================================================================
tb_ci                 16           one missing and one stray strobe, pair delays up to 1.1 ns on
                                   port 0, phase wander on port 1, a
                                   15 ppm clock with a leading pair and a bit offset on port 2, a
                                   one-symbol clock outage on port 3, identity read right after
                                   reset, which must return the not-ready word
tb_dr2                8            head exclusion of 256 indices, a 1,000-subcarrier band on the
                                   upper half only, all 2,048 active (DR-2)
tb_dr3                8            ports 0 and 1 at *W* = 127 with a 64-sample delay, ports 2 and 3
                                   at *W* = 0 (DR-3)
tb_dr4                8            band edges at bins 1,098 and 950 (DR-4)
tb_dr6                66           port 2 clock stopped for 50 symbols and restarted at a new phase,
                                   with wander and drift on other ports (DR-6)
tb_dr7                12           partial map updates in four consecutive symbols (DR-7)
tb_dr8                36           port 1 clock stopped for 20 symbols (DR-8)
tb_dr11               32           three ports resynchronized at different times, two ports at
                                   ±20 ppm, and the late lane-start variant (DR-11)
tb_dr12               12           one missing and one stray strobe, counters read back (DR-12)
tb_dr18               8            1,200 active subcarriers at indices 0 to 1,199 on port 0, the top
                                   1,200 on port 1, two separate bands on port 2 (DR-18)
tb_reset_pin          3 + 6        reset pin asserted in the 21st word of a map-write burst after
                                   symbol 2, then a whole run again (DR-5)
tb_reset_pll          3 + 6        reference stopped for 5 µs, so the PLL unlocks, in the dummy
                                   cycles of a read (DR-5)
tb_framing_loss       24           framing bit of pair 1 of port 2 inverted from symbol 5 to symbol
                                   9 with its clock running, status reads of port 2 during its port
                                   reset and in the first cycle after it, INVALID_COUNT and
                                   FRAMING_ERRORS read in symbol 20, a narrowband carrier, wander
                                   on port 1 and −10 ppm on port 3
tb_host_errors        8            every host error of the list below that no other case provokes,
                                   map updates of port 0 in symbol 3 and of port 1 in symbol 4, a
                                   map write held at the decision point of symbol 4, one missing
                                   strobe
tb_full               100          1,900 active subcarriers on every port from maps loaded at boot
                                   (indices 0 to 1,899, 148 to 2,047, two bands of 950 and 60 to
                                   1,959), one to three drifting carriers per port, clock offsets
                                   of +20, −15, +10 and −20 ppm with phase wander, *W* of 56 and 60
                                   on the two fast clocks, link figures, a read of each of its six
                                   reports
tb_report_dense       20           REPORT_MIN 16 and unused tones with carriers of 30 dB INR: on port
                                   0 every other index impaired from 4 to 296 (147 ranges of one
                                   index, overflow), on port 1 every index impaired, on port 2
                                   ranges at 0 to 4 and 2,043 to 2,047, on port 3 113 ranges of
                                   seven indices (overflow)
tb_report_periods     52           three report periods with one to three drifting carriers per
                                   port, reads of report 0 just before and inside the BUSY of
                                   report 1, and a read of report 0 across its rewrite by report 2
tb_report_outage      36           clock outages on port 1 from symbol 5 to 8, on port 2 from 14 to
                                   18 (over report symbol 15 and period start 16) and on port 3
                                   from 23 to 26, every report read
tb_report_min         36           REPORT_MIN written 0, 0x31 and 4 at boot, 2 in symbol 8 and 12
                                   in the sweep of report symbol 15, every report read
tb_report_port_reset  24           framing of port 2 broken from symbol 20 to 22, words 0 to 7 of
                                   port 2's report 0 read during the port reset and in the first
                                   cycle after it
tb_report_core_reset  19 + 28      report 0 read, the reset pin asserted in a map-write burst,
                                   REPORT_STATUS read in the first core cycle after the core reset
                                   (the not-ready word), both banks read at symbol 2 (status 0,
                                   words of the report before the reset), report 0 read again
tb_report_phase       16           the first strobe placed two core cycles late, which puts the lane
                                   start where report done reaches REPORT_STATUS 2,890 cycles after
                                   it, every report read
dc_offset             20           a digitizer DC offset on port 0 with index 1,024 unused, and a
                                   carrier drifting across DC on port 1
tb_wide_burst         44           wideband noise bursts 20 dB above the floor in symbols 12 and
                                   32 on every port, with narrowband ingress eight subcarriers wide
                                   at 25 dB INR per subcarrier on port 0, 30 dB drifting +0.3 per
                                   symbol on port 1 and 20 dB at +12 ppm on port 2
tb_channel_burst      44           a common channel change of 10° and 0.5 dB in symbol 24, with a
                                   carrier of 30 dB INR at index 640.3 from symbol 4 and a band of 18
                                   dB INR, three subcarriers wide, drifting +0.2 per symbol from 1,450
                                   between symbols 6 and 40, then wideband noise 20 dB above the
                                   floor in symbols 28 and 29 on every port, every report read
tb_clock_gap          9            forwarded clock held in mid-window for 8 and 16 slots in symbol 4
                                   on ports 1 and 2 and for 24 slots in symbol 5 on port 3, for 4
                                   slots in symbol 2 on port 0, which loses framing, and for 8
                                   slots from sample 2,336 of symbol 6 on port 1, in the spans of
                                   symbols 6 and 7, INVALID_COUNT read in symbol 8
tb_relock_header      23           every strobe from symbol 4 on 4,097 cycles late, then 4,130 and
                                   4,164 cycles more, relocks after the previous symbol's header,
                                   DESIGN_ERROR read at the end with both FFT_SCHEDULE bits set
tb_strobe_early       20           single strobes moved by −1, +1, −2, +2, −3 and +3 cycles, then
                                   five in a row one cycle early, counters read after each
tb_strobe_reset       3 + 5        reference stopped for 3 µs, a strobe 404 ns after the PLL lock,
                                   rising in the core reset and high at its end
tb_strobe_reset_pin   3 + 5        reset pin low for 2 µs in the dummy cycles of a read, a strobe 404
                                   ns after reset_n rises, rising in the core reset and high at its
                                   end
tb_map_reset          3 + 4        entry 100 of port 1 committed, entry 200 written and not committed,
                                   reset pin, ACTIVE_COUNT 1 and both entries read after the reset
tb_relock_asserts     19           every strobe from symbol 4 on 1,000 cycles late, then 193 more,
                                   relocks that drop lane starts, with the RTL assertions active
tb_relock_alternate   16           every strobe from symbol 4 on 3,143 cycles late on the sides
                                   −+−+..., so detected at count 3,141 or 3,142, the relock by
                                   the fifth moved strobe (symbol 8), counters read in symbols 3 to 13
tb_relock_irregular   16           as tb_relock_alternate, on the sides +−−++++−−+−+
====================  ===========  ==================================================================

The late variant is built with ``TB_LANE_LATE``. It forces the lane start pulse two
lane cycles (26,042 ps) after the pulse synchronizer would give it. One cycle comes
from an extra flop and the other from Verilator, which applies a forced expression a
lane cycle after its operands change. In tb_dr11 at ``13a018d`` the lane start and
every last header write moved by 26,042 ps against the normal build, and report done
moved from 2,891 to 2,893 core cycles (top-level cases record). The delay is longer
than a routed path within the crossing bound of the specification (Ingress report,
Writing and timing) can add, so at two of the four lane start positions the variant
gives report done at 2,894 cycles and fails that check. tb_dr11 lies at a position
that gives 2,893.

The reads of tb_framing_loss expect the following. During the port reset,
PORT_STATUS 2 is ``0x19`` (CLOCK_PRESENT, IN_RESET and VALID, the descriptor of symbol
3 being valid), INVALID_COUNT 2 is 0, FRAMING_ERRORS 2 is 4 and ALIGN_TAPS 2 and
ALIGN_SLOTS 2 equal their reads in symbol 4. In the first cycle after the reset,
PORT_STATUS 2 is ``0x09`` (IN_RESET still set, because the host reads its copy of
the previous cycle, and VALID clear, because symbol 4 was decided after the loss),
INVALID_COUNT 2 is 1 and FRAMING_ERRORS 2 is 0, having been read during the reset. In
symbol 20 FRAMING_ERRORS 2 is 0 and INVALID_COUNT 2 counts the invalid headers from
symbol 5 on.

Host errors
~~~~~~~~~~~

Every error condition of the interface manual is listed below with the case that
provokes it at the top level. In tb_host_errors every flag is read after the step
that sets it, is seen at least once to stay set through a write of 0 or of 1 to
another bit, and is cleared by a write of 1 to its own bit.

=============================  ====================================  ==================
Condition                      Outcome checked                       Case
=============================  ====================================  ==================
write before the core is       word dropped, WRITE_DROPPED, A_ON at  tb_host_errors
ready (command byte before     its reset value
ready, right after reset)
read before the core is        the not-ready word, no error bit      tb_ci, tb_reset_pin,
ready (right after reset)                                            tb_reset_pll
write FIFO full                WRITE_DROPPED after a 32-word map     tb_host_errors
                               burst at 333 MHz
write seen not ready at its    not reachable at the top level, see   host unit
last cycle                     below                                 testbench
read word late at its load     not-ready word in both words,         tb_host_errors
cycle                          READ_LATE, STROBE_MISSING not
                               cleared, at 333 MHz
read outstanding at a core     not reachable at the top level, see   host unit
reset                          below                                 testbench
map entry write to a port in   refused, MAP_REFUSED bit and count,   tb_host_errors
its copy after a swap          entry and ACTIVE_COUNT unchanged
                               after the copy
commit naming a port in its    COMMIT_REFUSED bit and count, the     tb_host_errors
copy                           other port of the mask pending
map entry read of a port in    the not-ready word, another port      tb_host_errors
its copy                       answers
map write held at the          taken one cycle after the pulse of    tb_host_errors
decision point and applied     port 1's swap, refused, counted,
after the swap                 entry and ACTIVE_COUNT unchanged
write to an unlisted address   BAD_WRITE, the address reads 0        tb_host_errors
write to an R register         BAD_WRITE, ID unchanged               tb_host_errors
write to an RC register        BAD_WRITE, STROBE_MISSING keeps 1     tb_host_errors
                               and is cleared by its next read
read of an unlisted address    0 in three register addresses and     tb_host_errors
                               past the map, no error bit
unknown command code           ignored, A_ON unchanged, no error     tb_host_errors
                               bit
write word cut by CS_N         earlier word applied, cut word        tb_host_errors
                               discarded, no error bit
device reset during a          transaction abandoned, the run        tb_reset_pin,
transaction                    continues after the reset             tb_reset_pll
device reset ending in a       rest of the transaction ignored, no   host unit
transaction with CS_N low      FIFO write or read request, IO        testbench
                               released, next transaction taken
=============================  ====================================  ==================

Two conditions cannot arise at the top level. The core reset comes only with the
device reset, which also clears the SCK side and ends the command, so no write can
find the core ready at its command byte and not ready at its last cycle, and no read
request can be outstanding when a core reset begins. The host unit testbench drives
the core reset alone and covers both.

Running
~~~~~~~

``make tb-ci`` builds the testbench and runs ``tb_ci`` and ``tb_report_dense`` with
the planted bit flips and word swaps, and the seven cases from ``tb_clock_gap`` to
``tb_relock_asserts`` without them, each as its own target so that they run side by
side under ``make -j``. ``make tb-long`` runs the review cases and the other report
cases, ``make tb-full`` runs the full-length case
``tb_full`` (part of ``make release``, not of ``make ci``), and ``make tb-CASE`` runs
one case.
``python3 tb/top/run.py CASE --check-only`` checks an earlier run again. The run
folder ``build/tb/CASE`` holds the vectors, ``plan.txt``, ``sim.log``,
``events.txt`` (strobes, placement, sample 0, windows, decisions, lane starts, reads,
report reads and flags),
``link.txt`` (one line per frame) and the recorded frames and sample 0 in the
model's format.

The design runs at 60 to 90 simulated µs per second on one thread, and slower with
Verilator's ``--threads``. The build takes about 40 s per variant, ``tb_ci``
(0.89 ms) about 14 s with its checks, and the longest case, ``tb_dr6`` (3.1 ms),
about 50 s. All review cases, tb_framing_loss and tb_host_errors included, took
4 min 48 s one after another with both builds at ``6f5bec2`` (top-level cases
record). ``tb_full`` (4.87 ms) took 51 to 70 s of simulation at ``b133174``. The
report cases took 13 to 27 s of simulation each at ``65be6b5`` (top-level cases
record), tb_report_dense 14 s, so ``make tb-ci`` took 33 s in place of about 11 s, and
tb_full took 60 s with its six report reads. The six cases from tb_clock_gap to
tb_relock_asserts simulate 0.57 to 1.19 ms each. At ``94048a6``, whose RTL is that
of ``caf2f8b``, at a load average of 7 to 9, they took 1 min 35 s one after another,
7.5 to 21.6 s of simulation each, and ``make -j 4 tb-ci`` took 69 s with all eight
cases. tb_strobe_reset_pin simulates 0.66 ms, which took 7.5 s. With all nine cases,
and the FFT bins of the relock cases recorded, ``make -j 3 tb-ci`` took 3 min 0 s
from an empty build folder on three cores at a load average of 16 to 19, the build
included, and each case 9.6 to 31.5 s of simulation.

Four-state check
~~~~~~~~~~~~~~~~

``make tb-x`` runs the top level in Icarus (``iverilog -g2012``) with the cell
models for 5 µs after the core leaves reset. Every core cycle, the link pins, the
status pins and the QSPI output enables must be known. The target fails when Icarus
cannot build the design.

Unit testbenches
----------------

Every unit has its own testbench, run by ``make unit-tests`` in CI. Each compares its
unit with the model or with the rules of the specification, and each is seen to fail
on a planted fault.

=============================  ==========================================================
Testbench                      Content
=============================  ==========================================================
``tb/unit/port_front/run.sh``  acquisition over spread phases and skews, window content
                               for *W* = 0, 64 and 127, framing errors and loss, clock
                               stop, device reset, a link that must not lock, four-state
                               run in Icarus
``tb/unit/fft/run.sh``         24 frames on three schedules bit-exact with the FFT
                               model, saturation corners, fixed latency, four-state run
``tb/unit/lane/run.sh``        20 to 24 symbols bit-exact with the lane model (words,
                               every state write and the flagged counts), registers off
                               their defaults, device resets, early lane start, a
                               directed reference case (band edges, dense and sparse
                               measured indices, flagged neighbourhoods, map swaps,
                               starts right after the last word) that eleven
                               wrong references each change, four-state run
``tb/unit/host``               scheduler (flywheel, strobe window, schedule, relock,
                               relock of strobes first sampled at two adjacent counts,
                               a strobe high at the end of the core reset), framer
                               (frames for *A* of 1, 1,200, 1,900 and 2,048), host port (QSPI
                               accesses, resets in traffic, transactions cut by a
                               device reset, counters, commits while the lanes read,
                               read timing at 40, 50 and 60 % duty cycle),
                               four-state run of the host port
``tb/primitives``              the ECP5 cell models and the clocking of the top level,
                               in Icarus and Verilator
=============================  ==========================================================

Host port timing
~~~~~~~~~~~~~~~~

The host port testbench runs three times from one build, with SCK high for 10, 8 and
12 ns of its 20 ns period (``+sck_high``), which is a duty cycle of 50, 40 and 60 %.
Every run takes its read data through the read model of the top level (`Host read
timing`_) and times every data nibble while the outputs are expected to be driven.
The reads cover single words and bursts of up to 16 words, registers, map entries and
the REPORT window, a read cut by CS_N in its dummy cycles and a burst cut three nibbles
into its second word. The dummy cycles are taken straight from the pins, and the
output enable is checked at each of their rising edges.

Three transactions are cut by a device reset that ends while CS_N stays low: a write
burst after its first data word, a read after two address nibbles and a read four
nibbles into its first data word, while the target drives IO. SCK stops for the
reset, and the host clocks the rest of its nibbles 40 core cycles after the reset
ends. Those nibbles would write 0x123 to A_ON, or read ID, if the target took them as
a new transaction. From the end of the reset until CS_N rises the target must make
no FIFO write and no read request and must leave IO released at every falling edge
of SCK, and the next transactions must write and read as usual. ``make -C tb/unit/host
reset`` builds a copy of the target whose ``ignore`` is tied to 0 by
``tb/unit/host/plant_reset.py``, which must fail with the lines of
``host_reset_cut.expect``.

``make -C tb/unit/host launch`` shows that the host testbench fails on read data
that leaves at the wrong time. ``tb/unit/host/plant_launch.py`` copies
``rtl/host/qspi_target.sv`` into ``build/host/launch_late`` or ``launch_early`` and
edits the input of the register that launches read data, so that every nibble
leaves one SCK cycle late (through an added register on the same edge) or one cycle
early (from the next nibble of the serializer). It stops with an error when that
line is not found exactly once. Each copy is built with the rest of the host RTL and
run at 40 % duty cycle, where the unchanged target passes.

==============  ============================  ==========================================
Run             Fault                         Required failure, in ``tests/cases``
==============  ============================  ==========================================
launch late     copy, nibble one cycle late   the first two read words shifted by one
                                              nibble (``host_launch_late.expect``)
launch early    copy, nibble one cycle early  the first two read words shifted by one
                                              nibble (``host_launch_early.expect``)
read setup      ``+io_delay_max=18``          a setup violation (``host_read_setup.expect``)
read hold       ``+io_delay_min=0.5``         a hold violation (``host_read_hold.expect``)
==============  ============================  ==========================================

A launch moved by a whole cycle is still stable around the rising edge, so the two
planted launches are caught by the word compare, not by the timing check. The target
is part of ``make -C tb/unit/host all``, which CI runs. The same two copies also fail
the top-level ``tb_ci`` case, whose first read returns a shifted not-ready word and
whose host port never answers with the identity, but that run needs two builds of
the top level and is not part of CI.

Scheduler relock
~~~~~~~~~~~~~~~~

The scheduler testbench locks the flywheel, runs a missing strobe, a stray one and
single strobes moved by up to three cycles, and from symbol 14 on delays every strobe
by ``+shift`` cycles, so that the flywheel relocks. With ``+sides`` each delayed strobe
is also sampled one cycle later on the ``+`` side of a repeating pattern, and the
moves after the relock are left out. The bench counts the missing and stray strobes
and the relocks. From the middle of symbol 13 on it expects a stray pulse three cycles
after the first sampling edge of each of the first four delayed strobes, a relock
pulse at the same place for the fifth, a missing pulse at count 1 to 4,603 of each
symbol without an on-time strobe and no pulse after the relock.

=============================  =================================================
Run                            Delayed strobes detected at
=============================  =================================================
``+shift=1000``                count 998
``+shift=3``, ``+shift=4``     counts 1 and 2, just after the window
``+shift=4097`` to ``4224``    counts 4,095 to 4,222, around the header and the
                               lane start of the interrupted count
``+shift=4 +sides=-+``         counts 2 and 3 in turn
``+shift=4``                   counts 2 and 3 on the sides +−−++++−−+−+
``+shift=-4 +sides=-+``        counts 4,602 and 4,603 in turn, just before the
                               window
``+shift=-4``                  counts 4,602 and 4,603 on the sides +−−++++−−+−+
``+shift=3 +sides=-+``         counts 1 and 2 in turn
=============================  =================================================

``make -C tb/unit/host relock`` runs two copies of the scheduler made by
``tb/unit/host/plant_relock.py``, which stops with an error when the line it edits is
not found exactly once. One copy matches a stray strobe with the relock candidate
only at the candidate's own count, and the other closes a symbol at count 3.

==============  ==================================  ======================================
Run             Fault                               Required failure, in ``tests/cases``
==============  ==================================  ======================================
relock exact    copy, stray matched at one count    no relock, and every symbol from 14
                only, ``+shift=4 +sides=-+``        on missing
                                                    (``sched_relock_exact.expect``)
relock check    copy, symbol closed at count 3,     the relock by the ninth delayed strobe
                ``+shift=4`` on the sides           (``sched_relock_check.expect``)
                +−−++++−−+−+
==============  ==================================  ======================================

Planted faults, line coverage and the gate-level smoke test are described in the
manual Planted faults, coverage and the gate-level run, and their results are in the
README.
