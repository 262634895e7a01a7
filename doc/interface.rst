Kinvara interface manual
========================

This manual describes what is seen at the pins of the host port, the symbol strobe
and the output link, and every register and map bank behind the host port. Formats
of the digitizer link, the link frame and the map entry are given in the Kinvara
receiver specification and are referred to here by section.

Times are in core cycles (102.4 MHz, 9.765625 ns) unless given in SCK cycles. The
symbol count *c* and the decision point *D* are those of the specification's
Symbol timing section.


Pins
----

===============  =========  ========  ====================================================
Pin              Direction  Standard  Function
===============  =========  ========  ====================================================
qspi_sck         in         LVCMOS33  host clock (SCK), 50 MHz at most, low while idle
qspi_cs_n        in         LVCMOS33  host chip select (CS_N), active low
qspi_io[3:0]     in/out     LVCMOS33  host data (IO), four bits per SCK cycle
strobe           in         LVCMOS33  symbol strobe, rising edge, high and low for at least
                                      12 ns
reset_n          in         LVCMOS33  device reset, active low
link_data[15:0]  out        LVDS25    output link, group *p* on pairs 4\ *p* to 4\ *p* + 3
link_clk         out        LVDS25    output link clock pair
===============  =========  ========  ====================================================

The package pins and banks are given in the pin plan. The digitizer pairs and the
reference clock are described in the specification.


Host port
---------

Protocol
~~~~~~~~

The host port is a quad SPI target in mode 0. The target samples IO on the rising
edge of SCK and changes its outputs after the rising edge, one cycle ahead of the
rising edge on which the host samples them. Every field, the command byte included,
is sent on IO[3:0], most significant nibble first, so a byte takes two SCK cycles.
SCK runs only while CS_N is low. A transaction starts with the falling edge of CS_N
and ends with its rising edge. The host takes read data on the rising edge of SCK
(see `Timing`_).

=========  ========  =================================================================
Command    Code      Cycles after the command byte
=========  ========  =================================================================
write      ``0x02``  6 address cycles, then 8 cycles per 32-bit data word
read       ``0x0B``  6 address cycles, 8 dummy cycles, then 8 cycles per data word
=========  ========  =================================================================

Cycles are numbered from 1 at the first rising edge of SCK after CS_N falls.

============  ==========================================================================
Cycle         Content
============  ==========================================================================
1 to 2        command byte
3 to 8        24-bit word address
9 to 15       read: dummy cycles, IO driven by neither side until the target enables
              its outputs after the rising edge of cycle 15
16            read: last dummy cycle, IO driven to 0 by the target
9 to 16       write: data word 0
17 + 8\ *k*   read: first nibble of word *k*, driven after the rising edge of cycle
              16 + 8\ *k*; write: first nibble of word *k* + 1
============  ==========================================================================

The address increments after every data word, so a burst covers consecutive word
addresses. Any other command code is ignored until CS_N rises, and it sets no error
bit.

The host drives IO only in cycles 1 to 8 and must have released it before the
rising edge of cycle 15, when the target enables its outputs. The target drives IO
from that edge until CS_N rises, and only in a read. Its data and enable registers
sit in the I/O cells, change after the rising edge of SCK and are set to the
released state by CS_N alone. A device reset therefore does not release IO by itself.
A read cut off by a device reset keeps IO driven, with the nibble of its last
rising edge, until CS_N rises or SCK rises again.

A device reset ends the transaction under way. The target ignores every transaction
that had an SCK rise before the device reset ended, until CS_N rises, so the nibbles
that the host sends after the reset are never taken as a command. It takes the next
transaction from its first rising edge of SCK. A transaction whose first SCK rise
follows the end of the reset is taken whole, even if CS_N fell during the reset.
Writes of an ignored transaction are lost without a flag, and its reads return
whatever the released IO lines carry. A transaction whose first SCK rise comes just
as the reset ends is either taken or ignored as a whole, because cycle 1 decodes no
nibble.

Timing
~~~~~~

The host must meet the figures below at the device pins.

==================================  ==========  ===========================================
Parameter                           Value       Basis
==================================  ==========  ===========================================
SCK frequency                       ≤ 50 MHz    requirement, and the read response under
                                                `Reads`_
SCK high and low time               ≥ 8 ns      assumed host duty cycle of 40 to 60 %
IO setup before SCK rise            ≥ 0 ns      derived below
IO hold after SCK rise              ≥ 3.5 ns    derived below
CS_N fall to first SCK rise         ≥ 10 ns     assumed, above the 4.0 ns derived below
last SCK fall to CS_N rise          ≥ 0 ns
CS_N high between transactions      ≥ 10 ns     assumed
reset_n release to first SCK rise   ≥ 500 ns    derived below the table
IO valid after SCK rise             ≤ 7.0 ns    derived below, read data
IO held after SCK rise              ≥ 4.0 ns    derived below, read data
IO released after CS_N rise         ≤ 5.5 ns    derived below, partly assumed
==================================  ==========  ===========================================

Each read nibble is launched on the rising edge of SCK one cycle ahead of the rising
edge on which the host samples it, so the host has the whole SCK period less the
output delay, whatever the duty cycle. A host that takes read data on the falling
edge would see each nibble half a cycle after its launch, and it is not supported.

Every register that touches IO sits in the I/O cell of its pin (the IOLOGIC) and is
clocked on the rising edge of SCK. The output register and the enable register load
at each rise the value that the serializer in the host logic loads at the same edge,
so no fabric route lies between the launching edge and the pin. The enable rises a
cycle before the first nibble, so it is never on the path of read data. The input
register takes IO at each rise, and the host logic decodes that nibble at the next
rise. CS_N drives the set input of the output and enable registers directly from its
pad. The input register has no reset, because its LSR is shared with the CS_N set
of the cell and a CS_N rise must not clear the last nibble of a write.

A write word is taken on the falling edge of SCK that ends the cycle of its last
nibble, the last edge that the host is sure to send before CS_N rises. That write
reads only registers that CS_N does not clear (the input register, the shift
register, the word address and two event toggles), so CS_N may rise at once after
the last fall.

CS_N itself is not registered in an I/O cell. nextpnr places an input register in
the IOLOGIC only when the pad drives nothing else, and CS_N has to set the output
registers and clear the transaction with no SCK running. Its pad therefore reaches
the host logic and the IO registers through fabric routes, whose length follows the
placement. Its timing is the CS_N fall to first SCK rise, which covers the route from
its pad to the host logic, and the release of IO after the CS_N rise, which covers
the route to the set of the IO registers.

CS_N is an asynchronous set or clear only of the registers that must act while SCK
is stopped, so that its net stays short:

* the IO data and enable registers, which must release IO within the time below after
  CS_N rises
* the cycle count, which must read zero at the first SCK rise of a transaction,
  because no SCK edge comes before it
* the output enable of the serializer, which would otherwise drive IO from that rise
  on after a read cut by CS_N
* the flip-flop that marks a transaction as clocked, which must see the CS_N rise
  that ends a transaction cut by a device reset

The rest of the transaction state is clocked by SCK alone. The command byte is loaded
at the rise of cycle 3 and decoded only from the rise of cycle 9 on. The nibble count
is cleared at every rise outside the data words, and the serializer and the read flags
at the rises of cycles 1 to 8. A transaction cut at any cycle, or a CS_N pulse with no
SCK edge, therefore leaves nothing that the next transaction reads before it is
cleared or loaded. The output register takes one stale nibble of the serializer at the
rise of cycle 1, and it is never driven, because the pins stay released until the rise
of cycle 15.

=====================================================  ============  ============
CS_N loads, host synthesis                             ``8b806ea``   ``fedf7c1``
=====================================================  ============  ============
flip-flop cells with CS_N on LSR                       56            15
loads with the two IO registers of a pin in its cell   52            11
=====================================================  ============  ============

The cell counts come from ``make build/breakdown/host.json`` on each commit, counting
the cells with an input on the ``cs_n`` port net. Every load is an LSR input. The
routed CS_N net of ``3e4f969`` has the 11 loads of ``fedf7c1``, counted on 8/2.

nextpnr times the IOLOGIC registers against the rising edge, with a fixed 0.5 ns
clock to output and 0.1 ns setup, which matches how they are clocked. It times a
path from the rising into the falling edge of SCK against half of the 20 ns period,
not against the shortest high time. nextpnr times neither the I/O buffers nor the
primary clock tree that carries SCK, and not the pad to the input register either,
so those figures are assumed, as no public ECP5 figure for them was found.
``flow/interface_timing.py`` holds three routes of every routed run to the limits
below and fails the run when one is exceeded.

=============================================  =======  =================================================
Route                                          Limit    Derivation
=============================================  =======  =================================================
SCK rise into a cell clocked on the fall       7.4 ns   8 ns shortest high time less 0.6 ns for the
                                                        capturing cell's setup and clock skew (assumed)
CS_N pin path into an SCK flip-flop, as        5.0 ns   CS_N setup needed 1.0 + 5.0 − 2.0 = 4.0 ns,
nextpnr reports it with the setup                       6.0 ns inside the 10 ns asked of the host
CS_N pad to the set of the IO registers        1.5 ns   IO released 1.0 + 1.5 + 0.5 + 2.5 = 5.5 ns after
                                                        the CS_N rise, 4.5 ns before the next CS_N fall
=============================================  =======  =================================================

The first limit is all that the shortest high time leaves. The two CS_N limits are
design choices that keep each CS_N figure at least twice the 2 ns bar inside what the
host is asked for, and close enough to the routed figures that a run that moves CS_N
away from the host logic or the IO pins fails and is looked at. The budget below
holds for every run that passes.

.. list-table::
   :header-rows: 1
   :widths: 38 16 46

   * - Item
     - Value
     - Basis
   * - SCK pin to the SCK flip-flops and I/O registers
     - 2.0 to 4.0 ns
     - assumed, because the clock tree is not timed
   * - input buffer, pad to input register or fabric
     - 1.0 ns
     - assumed
   * - output buffer, LVCMOS33
     - 1.5 to 2.5 ns
     - assumed
   * - I/O register clock to output, and set to output
     - 0.5 ns
     - assumed, nextpnr's fixed IOLOGIC figure
   * - I/O input register setup and hold
     - 0.5 and 0.5 ns
     - assumed, above nextpnr's fixed 0.1 and 0 ns
   * - board delay, SCK out and IO back
     - 0 to 1.0 ns
     - assumed
   * - skew of IO against SCK at the device pins, host to device
     - 0.5 ns
     - assumed
   * - host IO change after its SCK fall
     - 0 to 4.0 ns
     - assumed
   * - host setup and hold, read data
     - 2.0 and 1.0 ns
     - assumed
   * - host CS_N fall to first SCK rise, and CS_N high time
     - 10 ns each
     - assumed, as asked in the table above
   * - serializer to I/O register, input register to host logic
     - within 20 ns
     - whole-cycle paths that nextpnr times against the SCK period
   * - SCK rise to a cell on the fall
     - ≤ 7.4 ns
     - route limit
   * - CS_N pin to SCK flip-flop
     - ≤ 5.0 ns
     - route limit, setup included
   * - CS_N pin to I/O register set
     - ≤ 1.5 ns
     - route limit
   * - IO setup at the pins
     - 0 ns
     - derived, 1.0 + 0.5 − 2.0 = −0.5, asked as 0
   * - IO hold at the pins
     - 3.5 ns
     - derived, 0.5 + 4.0 − 1.0
   * - CS_N fall to first SCK rise needed
     - 4.0 ns
     - derived, 1.0 + 5.0 − 2.0
   * - IO valid after SCK rise
     - 7.0 ns
     - derived, 4.0 + 0.5 + 2.5, for every nibble, because the enable is raised a
       cycle before the first one
   * - IO held after SCK rise
     - 4.0 ns
     - derived, 2.0 + 0.5 + 1.5
   * - IO released after CS_N rise
     - 5.5 ns
     - derived, 1.0 + 1.5 + 0.5 + 2.5

The margins at the three corners of the assumed duty cycle are below, in ns. Read data
is launched and sampled on rising edges, so its margins do not depend on the duty
cycle. IO from the host changes after the SCK fall and is sampled at the next rise,
so its setup margin follows the low time and its hold margin the high time.

==========================================  =======  =======  =======  ==============================
Margin                                      40 %     50 %     60 %     Arithmetic
==========================================  =======  =======  =======  ==============================
SCK high and low time                       8, 12    10, 10   12, 8
read data setup at the host                 10.0     10.0     10.0     20 − 7.0 − 1.0 − 2.0
read data hold at the host                  3.0      3.0      3.0      4.0 + 0 − 1.0
IO setup at the device                      7.5      5.5      3.5      low − 4.0 − 0.5 − 0
IO hold at the device                       4.0      6.0      8.0      high + 0 − 0.5 − 3.5
CS_N setup at the device                    6.0      6.0      6.0      10 − 4.0
IO released before the next CS_N fall       4.5      4.5      4.5      10 − 5.5
SCK rise to a cell on the fall, at limit    0.0      2.0      4.0      high − 7.4 − 0.6
==========================================  =======  =======  =======  ==============================

At the host, read data keeps 10.0 ns of setup margin and 3.0 ns of hold margin at
every duty cycle from 40 to 60 %, against the bar of 2 ns of setup and 1 ns of hold.
The hold that the host asks for read data must stay below the 4.0 ns that the
fastest output leaves it. A host that needs more cannot use this port, and that is a
fault of the pairing, not a margin to trade, because the minimum output delay has no
adjustment. The 4.0 ns is made of assumed figures (the fastest clock tree, 2.0 ns,
and output buffer, 1.5 ns), so a measured clock tree faster than 2.0 ns lowers it one
for one. The 7.0 ns of the valid time is assumed as well and is led by the 4.0 ns
clock tree, but it would have to grow by 8 ns before the read setup margin fell below
the bar. The route limits add nothing to the read data path, because every register
that touches IO sits in its I/O cell.

The margin of a cell on the fall is zero at the limit and the 40 % corner, because
the limit is taken from that corner. The routed runs below stay 2.0 ns or more
inside it.

The 3.5 ns IO hold is high for a quad SPI target, because the input register sits
at the pin while SCK reaches it through the global clock tree. A mode 0 host changes
IO only after the falling edge, at least one high time after the rise, which leaves
4.0 ns at the shortest high time of 8 ns.

The routed figures below come from ``flow/interface_timing.py``, in ns, on the routed
runs of ``3e4f969`` (speed grade 8, seed 2, written 8/2, and so on). Its QSPI target is
held in a region below its pads (floorplan, Regions). The columns are the rise into the
fall, the CS_N pin path, the CS_N route to the set, the serializer into an IO output
register, the IO input register into the host logic and the SCK frequency that
nextpnr reports.

===================  ===========  ============  ========  ==========  ==============  =========
Run                  Rise, fall   CS_N pin      CS_N set  Serializer  Input register  SCK, MHz
===================  ===========  ============  ========  ==========  ==============  =========
limit                7.4          5.0           1.5       20          20              50
``3e4f969`` 8/2      3.406        2.188         0.965     5.331       1.688 to 2.351  146.80
``3e4f969`` 8/3      3.803        1.703         1.060     5.896       1.438 to 1.908  131.48
``3e4f969`` 7/1      4.609        1.895         0.841     7.365       1.791 to 2.196  108.48
``3e4f969`` 7/2      4.549        1.857         0.980     6.808       1.535 to 2.123  109.91
``3e4f969`` 7/3      4.534        1.620         0.775     7.342       1.514 to 2.309  110.28
``3e4f969`` 7/4      4.886        1.898         1.020     6.932       1.625 to 2.175  102.33
``3e4f969`` 7/5      4.809        1.597         1.020     6.448       1.548 to 2.591  103.97
``3e4f969`` 7/8      4.772        1.870         0.841     6.585       1.554 to 2.358  104.78
===================  ===========  ============  ========  ==========  ==============  =========

Every routed run passes the three route limits, the CS_N pin path with 2.8 ns or more
to spare. With the host logic free of regions (``75b3794``) the placer put the QSPI
target at the bottom edge, and three of its four routed runs missed the pin path limit
with 5.085 to 6.266 ns.

The serializer figure includes the read data held by the core, which the core clock
launches. nextpnr takes its SCK frequency from twice the worst path from the rise into
the fall, so the internal paths of the SCK side limit nothing.

The 50 MHz limit comes from the read response time given under `Reads`_. The device
reset ends with the gearing start of the clock and reset plan, at most 35 lane cycles
(456 ns) after reset_n rises, or after the PLL locks again. The SCK side ignores every
cycle until then, and the 500 ns limit keeps the first SCK rise clear of that point.

Writes
~~~~~~

A data word is taken on the falling edge of SCK in the cycle whose rising edge
sampled its eighth nibble. It then crosses into the core through an 8-entry
asynchronous FIFO and is applied in order, within 12 core cycles. A word cut short
by the rise of CS_N is discarded. Because the next command makes its first read
request at cycle 9, a read always sees the writes of every earlier command.

A word is dropped, and HOST_ERROR.WRITE_DROPPED is set, when the core was not ready
at the command byte, when it is seen not ready at the word's last cycle, or when the
FIFO is full. The core ready level crosses into the SCK domain through two flops
clocked on the rising edge of SCK. The command byte uses the level sampled at the
rise of cycle 1, and a word the level sampled at the rise of the cycle before its
last, one and a half cycles before the fall that takes it. A word taken within one
and a half SCK cycles after a core reset begins can still enter the FIFO, and it is
then discarded by the core reset without setting the flag.

Reads
~~~~~

Each read word is fetched from the core by a request and acknowledge handshake. The
request for word 0 is raised at cycle 9, the rising edge after the input register
took the last address nibble. The request for word *k* + 1 is raised at
cycle 17 + 8\ *k*, the first cycle in which the host samples word *k*, and it
carries the notice that word *k* has been read. At cycle 16 + 8\ *k* the target
loads word *k* if its acknowledge has arrived.

The acknowledge of a request raised at cycle 17 + 8\ *k* must reach the first
synchronizer flop in the SCK domain before cycle 22 + 8\ *k*, five SCK cycles or
100 ns at 50 MHz, and that of word 0, raised at cycle 9, before cycle 14, also five
cycles. The core sees a request after at most three core cycles (two
synchronizer flops and one cycle of phase) and answers it four cycles later, 68 ns
in all. A write being applied when the request arrives adds up to three cycles, 98
ns in all. That case cannot arise within a read command, and before the first
request of a command every write of an earlier command has been applied.

A word that is not ready in time is replaced by the not-ready word ``0x4E524459``,
HOST_ERROR.READ_LATE is set, and the rest of the command returns the not-ready word.
A word replaced in this way does not count as read, so a clear-on-read register that
the core fetched for it keeps its value. A read command whose command byte finds the
core not ready returns the not-ready word in every data word, makes no request and
sets no error bit.

A read of word *k* counts as a read once the host has clocked the first nibble of
word *k*. Only then does a clear-on-read register lose the value it returned. The
fetch of word *k* + 1 never clears anything, so a burst that ends after word *k*
leaves the register at *k* + 1 untouched. Each command therefore causes one core
read per word it started plus one fetch ahead, and no core read follows the rise of
CS_N. A clear-on-read counter subtracts the value it returned, so events counted
between the fetch and the notice are kept.

Register map
------------

Addresses are word addresses. Every register is 32 bits wide, and unused bits read
0. Access types are R (read only), RW (read and write), RC (read, cleared by the
read), W1C (write 1 to clear) and W (write only). Writes to R or RC registers and
to addresses not listed here are ignored and set HOST_ERROR.BAD_WRITE. Reads of
addresses not listed return 0 and set no error bit. Reset values are those after the
core reset.

=========================  ===================  ======  ==========  ================================
Address                    Name                 Access  Reset       Content
=========================  ===================  ======  ==========  ================================
0x000000                   ID                   R       0x4B4E5641  device identifier
0x000001                   VERSION              R       0x00010001  register map version 1.1
0x000002                   STATUS               R       \-          live status
0x000003                   SYMBOL_INDEX         R       0           descriptor of the last decision
0x000004                   STROBE_MISSING       RC      0           missing strobes
0x000005                   STROBE_STRAY         RC      0           stray strobes
0x000006                   HOST_ERROR           W1C     0           host port errors
0x000007                   STROBE_RELOCK        RC      0           flywheel relocks
0x000008                   DESIGN_ERROR         W1C     0           internal schedule errors
0x000009                   REPORT_STATUS        R       0           last complete ingress report
0x000010                   A_ON                 RW      4,300       tracker threshold, Q6.10
0x000011                   A_OFF                RW      3,800       release threshold, Q6.10
0x000012                   K_SHIFT              RW      0x00000003  forgetting shifts
0x000013                   TRIM                 RW      64          reference trim, Q6.5
0x000014                   NOISE_BIAS           RW      853         noise bias, Q6.10
0x000015                   LLR_OFFSET           RW      2,048       LLR scale offset
0x000016                   REPORT_MIN           RW      6           report threshold, symbols
0x000018                   MAP_COMMIT           W       0           commit mask, reads pending mask
0x000019                   MAP_STATUS           R       \-          bank, busy and pending bits
0x00001A + *p*             ACTIVE_COUNT *p*     R       0           active entry counts
0x00001E                   MAP_REFUSED          RC      0           refused map writes and commits
0x000020 + 8\ *p*          PORT_CONTROL *p*     RW      64          window offset
0x000021 + 8\ *p*          PORT_STATUS *p*      R       \-          live port status
0x000022 + 8\ *p*          INVALID_COUNT *p*    RC      0           invalid symbols
0x000023 + 8\ *p*          FRAMING_ERRORS *p*   RC      0           errored slots
0x000024 + 8\ *p*          FLAGGED *p*          R       0           flagged subcarriers
0x000025 + 8\ *p*          ALIGN_TAPS *p*       R       \-          DELAYF taps
0x000026 + 8\ *p*          ALIGN_SLOTS *p*      R       \-          bit offsets and slot delays
0x000027 + 8\ *p*          FIFO_HIGH_WATER *p*  R       \-          lane output FIFO high water
0x100000 + 0x10000\ *p*    MAP_ENTRY *p*, *i*   RW      kept        entry *i* of the inactive bank
+ *i*
0x200000 + 0x100\ *p*      REPORT *p* *b* *w*   R       kept        word *w* of bank *b* of port
+ 0x80\ *b* + *w*                                                       *p*'s ingress report
=========================  ===================  ======  ==========  ================================

Port *p* runs from 0 to 3, index *i* from 0 to 2,047, bank *b* from 0 to 1 and word
*w* from 0 to 127.

Counters (the RC registers) are 16 bits wide, count up and stop at 65,535.

STATUS
~~~~~~

=======  ===============  =========================================================
Bits     Field            Meaning
=======  ===============  =========================================================
0        PLL_LOCKED       PLL lock, through two core flops
1        FLYWHEEL_LOCKED  the flywheel has locked since the core reset
5:2      PORT_LOCKED      port *p* in bit 2 + *p*, port locked
9:6      CLOCK_PRESENT    port *p* in bit 6 + *p*, forwarded clock present
13:10    PORT_IN_RESET    port *p* in bit 10 + *p*, port reset asserted
17:14    SYMBOL_VALID     valid bits of the current descriptor
=======  ===============  =========================================================

SYMBOL_INDEX
~~~~~~~~~~~~

=======  ========  ==============================================================
Bits     Field     Meaning
=======  ========  ==============================================================
15:0     INDEX     symbol index *n* of the descriptor settled at the last decision
19:16    VALID     valid bit per port
23:20    BANK      map bank per port
=======  ========  ==============================================================

The descriptor changes five core cycles after the decision pulse and is held until
the next one.

HOST_ERROR
~~~~~~~~~~

=====  ===============  =================================================  =================
Bit    Field            Set when                                           Cleared by
=====  ===============  =================================================  =================
0      WRITE_DROPPED    a write word was dropped (core not ready, FIFO     write 1, device
                        full)                                              reset
1      READ_LATE        a read word was not ready at its load cycle        write 1, device
                                                                           reset
2      MAP_REFUSED      a map entry write hit a busy port                  write 1, core reset
3      COMMIT_REFUSED   a commit named a busy port                         write 1, core reset
4      BAD_WRITE        a write hit a read-only or unlisted address        write 1, core reset
=====  ===============  =================================================  =================

Bits 0 and 1 live in the SCK domain, so they survive a core reset and report what
happened during it. They are set and cleared on the falling edge of SCK, the write
that clears them included, and read through two core flops.

DESIGN_ERROR
~~~~~~~~~~~~

=====  =================  ==============================================================
Bit    Field              Set when
=====  =================  ==============================================================
0      UNDERRUN           a subcarrier slot of the output link found its FIFO empty
1      LANE_HAZARD        a lane read a state address while a write to it was pending
3:2    FFT_SCHEDULE       FFT instance 0 in bit 2, 1 in bit 3, frame marker off schedule
=====  =================  ==============================================================

All bits are W1C and cleared by the core reset. A relock after the interrupted
symbol's FFT read had begun cuts that read, which sets both FFT_SCHEDULE bits.

Lane parameters
~~~~~~~~~~~~~~~

A_ON, A_OFF, NOISE_BIAS and LLR_OFFSET use bits 15:0, TRIM uses bits 10:0, and K_SHIFT
holds K\ :sub:`S` in bits 2:0 and K\ :sub:`F` in bits 6:4. NOISE_BIAS and LLR_OFFSET
are unsigned. The registers feed the scheduler, which copies all six into the lane
parameters together with the descriptor. Host writes wait during the four cycles after
a decision pulse, so a write applied before the pulse is taken at that decision and a
later one at the next. The lanes never see a set of parameters that mixes writes from
both sides of one decision.

REPORT_MIN holds in bits 4:0 the smallest report count *C* at which an index is
impaired. A write takes bits 4:0, and of those 0 is stored as 1 and 17 to 31 as 16, so
the register reads 1 to 16. It is copied into the lane parameters like the six above,
and the report uses the copy taken with the report symbol's descriptor.

Map registers
~~~~~~~~~~~~~

MAP_COMMIT takes a port mask in bits 3:0 and reads back the pending mask.

=======  ============  ===================================================================
Bits     Field         Meaning
=======  ============  ===================================================================
3:0      PENDING       port *p* in bit *p*, committed and waiting for the next decision
7:4      BUSY          port *p* in bit 4 + *p*, from its swap until its copy has finished
11:8     BANK          port *p* in bit 8 + *p*, the active bank
=======  ============  ===================================================================

ACTIVE_COUNT *p* holds the number of active entries (type 2 or 3) in the active bank
in bits 11:0 and in the inactive bank in bits 27:16. The inactive count follows
every accepted host write.

Port registers
~~~~~~~~~~~~~~

PORT_CONTROL holds the 7-bit window offset *W* of the specification's Window
section in bits 6:0. It is passed to the port's symbol timing at once.

=======  ===============  ==========================================================
Bits     Field            Meaning (PORT_STATUS)
=======  ===============  ==========================================================
0        CLOCK_PRESENT    forwarded clock present
1        LOCKED           port locked
2        WINDOW_CLEAN     locked without framing error since the first window sample,
                          and no sample gap since the strobe
3        IN_RESET         port reset asserted
4        VALID            valid bit of the port in the current descriptor
=======  ===============  ==========================================================

INVALID_COUNT counts the symbols whose descriptor carries the port's valid bit
clear, one per decision. A stop of the forwarded clock for whole framing periods
that is too short for CLOCK_PRESENT to fall counts here, through the sample gap of
the specification's Validity section, and in no other counter. FRAMING_ERRORS counts
slots with a framing error.
FLAGGED holds in bits 11:0 the number of active subcarriers whose word carried the
ingress flag in the last symbol that the lanes finished, updated after its last word.
FIFO_HIGH_WATER holds in bits 11:0 the largest fill of the port's lane output FIFO.

ALIGN_TAPS holds the DELAYF tap of pair *d* in bits 7\ *d* + 6 to 7\ *d*. ALIGN_SLOTS
holds the bit offset of pair *d* in bits 3\ *d* + 2 to 3\ *d* and its slot delay in
bits 2\ *d* + 13 to 2\ *d* + 12.


Ingress report
--------------

Every 16 symbols each port writes an ingress report, whose words and rules are given
in the specification's Ingress report section. The host reads it through the REPORT
window and REPORT_STATUS.

REPORT_STATUS
~~~~~~~~~~~~~

=======  ========  ================================================================
Bits     Field     Meaning
=======  ========  ================================================================
11:0     SEQUENCE  sequence number *n* >> 4 of the last complete report, whose bank
                   is SEQUENCE[0]
16       BUSY      a report is being written
17       READY     a report has completed since the core reset
=======  ========  ================================================================

BUSY is set within four core cycles of the report start toggle's arrival, before
any word of the new report is written. It is cleared, SEQUENCE takes the new number
and READY is set, all in one core cycle, after the last header of the four ports is
written. The host reads REPORT_STATUS from its own copy, taken every core cycle like
the port status, so a read returns the three fields as they were one core cycle
earlier and never a mix of two cycles.

Read procedure
~~~~~~~~~~~~~~

1. Read REPORT_STATUS. Go on only if READY is set and BUSY is clear, and take
   *b* = SEQUENCE[0].
2. For each port, read words 0 and 1 of bank *b*, then the 2·min(FOUND, 63) entry
   words that follow. One burst per port is enough.
3. Read REPORT_STATUS again. Keep the report only if it equals the first read.

A report whose bank was being rewritten while it was read is always rejected in step
3, because the rewrite sets BUSY before its first word and raises SEQUENCE after its
last. A report that was complete when step 1 read it can be read for about 1.41 ms,
until the report of two periods later starts. A report of the period in between
also sets BUSY for about 28 µs, and a second read of REPORT_STATUS in that time
rejects an intact report, which the host then reads again. The header's INDEX gives
the report symbol, and INDEX >> 4 equals SEQUENCE.

Reads of the REPORT window take the same read cycles as registers. The RAM output
is registered beside the block RAM and again before the read mux, inside the four
core cycles in which the core answers a request. Writes to the window are ignored
and set HOST_ERROR.BAD_WRITE.

At configuration every report word is 0. No reset clears the report RAMs, so READY
tells whether the words belong to a report completed since the core reset.

Map banks
---------

Every port has two banks of 2,048 entries of 8 bits in block RAM. The active bank
is the one named by MAP_STATUS.BANK. The host reads and writes only the inactive
bank, through MAP_ENTRY, and bits 31:8 of a write are ignored. The entry format is
given in the specification's Map entry section.

Update sequence
~~~~~~~~~~~~~~~

1. The host waits until MAP_STATUS.BUSY of the port is clear.
2. It writes the entries to change. The inactive count follows each write.
3. It writes the port's bit to MAP_COMMIT, which sets MAP_STATUS.PENDING.
4. At the next decision point the pending ports swap banks. The descriptor settled
   at that decision point carries the new bank and its active count, so the new map
   applies from that symbol on. PENDING clears and BUSY is set.
5. 512 core cycles after the swap the core copies the active bank into the inactive
   one, 2,048 cycles, and counts the active entries again. BUSY clears at the end,
   about 2,570 core cycles (25 µs) after the decision point.

The copy starts 512 cycles after the swap because the lanes are still reading the
previous symbol from the bank that has just become inactive, until about 2,160
cycles after the decision point. The copy writes index *i* at *D* + 518 + *i*, and
the lane reads it at about *D* − 576 + 4\ *i*/3, so the copy stays at least 410
cycles behind the lane.

While BUSY is set, writes to the port's entries and commits naming the port are
refused, set HOST_ERROR.MAP_REFUSED or HOST_ERROR.COMMIT_REFUSED and count in
MAP_REFUSED, and reads of the port's entries return the not-ready word. A refused
commit counts once in MAP_REFUSED, however many busy ports it names, and its other
ports are committed.

Lane read port
~~~~~~~~~~~~~~

The lanes read all four ports at one index on the lane clock. map_raddr and
map_rbank[*p*] are sampled at a lane clock edge, and map_rdata[*p*] holds the entry
from the next edge on. The read port has no reset and always answers. A lane reads
the bank named in its symbol's descriptor, which is never written while the lane
can read it: the host writes only the inactive bank, and the copy into the bank that
has just become inactive stays behind the lane as shown above.

Configuration and resets
~~~~~~~~~~~~~~~~~~~~~~~~

At configuration both banks of every port hold the default map: indices 74 to 1,973
active with pilot phase *i* mod 4 and profile 10 (1,900 entries), indices 54 to 73
and 1,974 to 1,993 unused, and the rest excluded. The image is generated by
``rtl/host/default_map.py``.

Neither reset clears the banks. Through the core reset each port keeps the bank of
its last accepted commit (bank 0 from configuration), and that bank becomes the
active bank when the reset ends. PENDING is then clear and BUSY set, and 512 cycles
after the reset ends the active bank is copied into the other, as after a swap. A
commit that was pending when the reset began therefore takes effect at its end,
together with the entries written after it, while entries written with no commit
pending are lost. This holds for a core reset at any time, during a copy included,
so once BUSY clears both banks of every port hold its last committed map, or the
default map if no commit was accepted since configuration.


Symbol strobe
-------------

The strobe passes two flops and a rising-edge detector in the core domain and is judged
one cycle later. The first strobe after the core reset locks the flywheel, and *c*
is 0 from the third core clock edge after the first edge that samples the strobe high.
In later symbols a strobe is on time when it is first sampled within two cycles,
either way, of a whole number of symbols after the strobe that locked or last
relocked the flywheel. The rules for stray and missing strobes and for a relock are
those of the specification's Strobe and flywheel section. Each stray strobe, missing
strobe and relock counts in STROBE_STRAY, STROBE_MISSING and STROBE_RELOCK.

A relock restarts the count at the relock strobe and increments *n*. Events still
due in the interrupted count are dropped with one exception. When the previous
symbol's header (count 4,096) has been sent but its lane start (count 4,224) has
not, the lane start is still issued at the time of count 4,224 of the interrupted
count, so that the lane delivers the words the header announced. A frame under way
on the link is cut short by the next header. The interrupted symbol, when its FFT
read had begun, and the next symbol are marked invalid on every port.


Output link
-----------

Each group sends the frame of the specification's Output link section. The first
nibble of H0 of symbol *n*'s frame is at the inputs of the output cells 3 core cycles
after the header event at count 4,096 of symbol *n* + 1, that is 8,707 core cycles
after count 0 of symbol *n*. The cells take it at the next core clock edge, and its
first bit leaves at the edge after that, 8,709 core cycles after count 0. That last
cycle is the latency of the output cells, which is assumed: the four bits that an
ODDRX2F takes at a core clock edge leave from the edge-clock edge that coincides with
the next core clock edge, first bit first. No public figure for the cell was found, so
the project's own simulation model of the ODDRX2F implements this assumption, and the
strobe-to-H0 figure of the specification's Schedule section includes it. A different
latency in the device moves every frame by the same whole number of edge-clock cycles,
which the decoder absorbs because it finds the slot boundary from H0. Pair *d* of a
group sends word bits 31 − 8\ *d* down to 24 − 8\ *d*, most significant first, and the
clock pair sends ``1010`` in every core cycle.

The frame takes its words from the port's lane FIFO in slots 2,304 − *A* to 2,303.
A slot that finds the FIFO empty sends the idle word and pulses the underrun flag
(DESIGN_ERROR.UNDERRUN). The word that slot missed, and every word a cut frame did
not send, is dropped from the FIFO as soon as it arrives, so the next frame starts
on its own words. While the flywheel is unlocked every group sends the idle word,
and during the core reset every data pair sends 0.


Resets
------

==============  ===========================  ===============================================
Reset           Source                       Clears
==============  ===========================  ===============================================
device          reset_n or PLL unlock        everything below, the SCK side of the host
                                             port (request toggle, held address and data,
                                             write FIFO pointers, HOST_ERROR bits 0 and 1)
core            device reset, released on    registers, counters, flywheel, descriptor,
                the core clock               framer, map copy, read handshake
                                             engine, write FIFO read side
port *p*        device reset, or loss of     capture domain and deframer of port *p*, its
                clock or framing on port     capture FIFO pointers
                *p*
==============  ===========================  ===============================================

The port reset is released after 1,024 consecutive core cycles with the port's clock
present, as the specification's Acquisition section states, so a loss of framing with
the clock running holds it for exactly 1,024 cycles. It leaves every register of the
host port alone.

CS_N ends a transaction and clears only the state of that transaction. It never
clears the request toggle, the held address or data, or the FIFO pointer, nor the
input registers and fields that the write on the falling edge reads (see `Timing`_).

While the logic behind it is in reset, each port behaves as follows.

================  ===================================================================
Port              Behaviour in reset
================  ===================================================================
host, device      every cycle ignored, IO released at the next SCK or CS_N rise, and
reset             a transaction under way when the reset ends ignored until CS_N rises
host, core reset  read words return ``0x4E524459``, write words dropped and flagged
lane read port    answers from the banks as usual, because it has no reset
output link       data pairs send 0. The clock pair stops from reset_n low or a PLL
                  unlock until lane cycle 16 of the gearing start (clock and reset
                  plan), and runs from then on
strobe            ignored, the flywheel is unlocked, and a strobe still high
                  when the reset ends is not a rising edge
digitizer *p*,    slots discarded, every symbol whose decision point falls in the
port reset        reset marked invalid in its header and counted in INVALID_COUNT
                  *p*, the other ports and the host port unaffected
================  ===================================================================

The first access after each reset sees the following.

* After the device reset, a transaction may start 500 ns after reset_n rises, the
  limit given under `Timing`_. Its first SCK rise is cycle 1. A transaction that was
  under way when the reset ended is ignored until CS_N rises (see `Protocol`_). The
  core leaves its reset a few cycles later, so a command in the first cycles after
  the reset returns the not-ready word or drops its writes and sets
  HOST_ERROR.WRITE_DROPPED, as the next item states.
* The core is ready four core cycles after its reset ends. A command whose command
  byte is sampled before that is treated as during the reset. A later command finds
  every register at its reset value, HOST_ERROR bits 0 and 1 as the SCK side left
  them, and BUSY set on all ports until the copy of the active bank ends, about
  2,570 cycles after the reset.
* The read pointer of the write FIFO takes the synchronized write pointer on the
  third core cycle after the core reset, so no word written before or during the
  reset is applied afterwards.
* A read request outstanding when the core reset began is answered after the
  reset. If the answer misses its load cycle, the word is the not-ready word and
  READ_LATE is set.
* The first strobe after the core reset locks the flywheel, and no symbol is
  scheduled before it.
* During a port reset PORT_STATUS *p* reads CLOCK_PRESENT as the clock is, IN_RESET
  set, and LOCKED and WINDOW_CLEAN clear. The host copies the port status, the
  symbol descriptor, the flywheel lock, the FIFO high water and REPORT_STATUS into its own flops
  every core cycle before its read mux, so a read returns them as they were one core
  cycle earlier. A read served by the core in the first core cycle after the port
  reset ends therefore still finds IN_RESET set, and one served a cycle later finds it
  clear. LOCKED and WINDOW_CLEAN stay clear in both, because acquisition has only
  begun. VALID is that of the descriptor one cycle earlier. INVALID_COUNT *p* and FRAMING_ERRORS *p* keep their
  counts through the port reset. A loss of framing counts its errored slots up to and
  including the fourth, and none after it, because errors count only while the port
  is locked. ALIGN_TAPS *p* and ALIGN_SLOTS *p* hold the taps, offsets and delays of
  the lost lock through the reset. The taps read 0 once the eye scan loads the
  DELAYFs, and the offsets and delays change at the next lock.


Requests that meet
------------------

==========================================  ===============================================
Case                                        Outcome
==========================================  ===============================================
host map write and lane read, one port      never the same bank: the host writes the
                                            inactive bank, the lane reads its symbol's
                                            bank
commit in mid-symbol                        the swap waits for the next decision point;
                                            writes that reach the core before that point
                                            are in the new bank
map write at the decision point             host writes are held for the four cycles from
                                            the decision pulse, at the end of which the
                                            swap happens; a write that reached the core
                                            first is in the new bank and its count, a
                                            later one is refused
two commits before one decision             the masks combine and all ports swap together
commit while a copy runs                    refused for the busy ports and counted once;
                                            the other ports in the mask are committed
counter read while it counts                the read returns the count at its fetch; events
                                            after the fetch stay in the counter
chip-select rise between counter reads      only words whose first nibble was clocked are
                                            cleared, and no read follows the rise
write during a core reset                   dropped and flagged, except in the two-cycle
                                            window given under `Writes`_
read during a core reset                    the not-ready word
parameter write and decision                applies from the next decision at least four
                                            cycles after the write reaches the core
host read and host write in the core        served one at a time, a pending read first
report read and rewrite of its bank         the read returns a mix of the old and new
                                            report, and the read procedure rejects it,
                                            because REPORT_STATUS differs between its
                                            two reads
report read of the bank not being written   unaffected; the words are those of the
                                            complete report
REPORT_MIN write in mid-period              applies to the report of the first report
                                            symbol whose decision comes at least four
                                            cycles after the write reaches the core
REPORT_MIN write during the report          the report being written keeps the value
symbol's sweep                              taken with its descriptor; the write applies
                                            from the next period's report
report read in the first core cycle after   the not-ready word, as every read before
the core reset                              the core is ready; afterwards REPORT_STATUS
                                            reads 0 until the next report done, and the
                                            report words are those left before the reset
report read in the first core cycle after   the words as they stand; a port reset does not
a port reset                                touch the report RAM or REPORT_STATUS
report while a port is in reset             the port still writes its header and
                                            entries; a report symbol marked invalid gives
                                            FOUND 0 and COVERED 0
device reset during a transaction           the transaction is abandoned; CS_N must be high
                                            when the reset ends, or the rest of the
                                            transaction is taken as a new one
==========================================  ===============================================
