Clock and reset plan
====================

All clocks of the datapath come from one PLL, the upper-right EHXPLLL, fed by the
25.6 MHz node reference. The output edge clock is its CLKOP, the core clock is that
edge clock divided by two in a CLKDIVF, and the lane clock is its CLKOS2. The four
capture clocks are forwarded by the digitizers, each with its own unknown phase, and
SCK comes from the host and runs only during a transaction.

Clocks
------

=========  ==========  ======================  ==================  ==============================
Clock      Frequency   Source                  Network             Loads
=========  ==========  ======================  ==================  ==============================
ref        25.6 MHz    pin URC_GPLL1T_IN       dedicated to PLL    PLL CLKI
eclk       204.8 MHz   PLL CLKOP               edge clocks of      ODDRX2F ECLK, CLKDIVF
                                               banks 2 and 3
core       102.4 MHz   CLKDIVF, eclk ÷ 2       global              core logic, ODDRX2F SCLK
lane       76.8 MHz    PLL CLKOS2              global              lanes, gearing start
capture p  204.8 MHz   PCLK pin of port *p*    global              IDDRX1F, chunk, FIFO write
sck        ≤ 50 MHz    pin PCLKT1_0            global              QSPI logic on both edges
=========  ==========  ======================  ==================  ==============================

Seven global clocks are used (core, lane, four capture clocks and SCK) of the 16 in
the device. The pack log shows seven DCCA cells.

The host logic and the I/O registers of the IO pins take the rising edge of SCK, and
the write side of the host port (the write port of the write FIFO and the host error
flags) takes the falling edge, which ends the cycle of a word's last nibble
(interface manual, Host port, Timing).

SCK edge pairs
~~~~~~~~~~~~~~

Each pair of SCK edges that a path within the SCK domain joins is listed below with
the time it has and what bounds it. nextpnr times the whole domain against the 20 ns
period of its 50 MHz constraint, and a rise into a fall against half of it.

=======  =======  ==========================================  ============  ======================================
Launch   Capture  Paths                                       Time          Bound
=======  =======  ==========================================  ============  ======================================
rise     rise     host logic, serializer into the IO          20 ns period  nextpnr
                  registers, IO input registers into the
                  host logic, ready and acknowledge
                  synchronizers
rise     fall     host logic into the write side: word and    high time,    ``flow/interface_timing.py``, route
                  late toggles, write data and address into   8 ns at 40 %  limit of 7.4 ns (8 ns less 0.6 ns for
                  the write FIFO                              duty          the capturing cell)
fall     fall     write FIFO pointers, full flag and write    20 ns period  nextpnr
                  enable, its read pointer synchronizer,
                  host error flags
fall     rise     none, the write side feeds only itself and
                  the core
=======  =======  ==========================================  ============  ======================================

The reports of 8/1, 7/1 and 7/3 of ``4322be4`` each hold 171 endpoints of the rise
into the rise, 140 of the rise into the fall, 135 of the fall into the fall and none
of the fall into the rise. The CS_N pad clears the transaction state and sets the IO
registers asynchronously. Its pin path into the SCK flip-flops is held to 5.0 ns and
its route to the IO registers to 1.5 ns by the same check (interface manual, Host
port, Timing).

PLL
---

=================  =========  ===============================================
Parameter          Value      Result
=================  =========  ===============================================
CLKI_DIV           1          25.6 MHz at the phase detector
CLKFB_DIV          8          feedback from CLKOP (``FEEDBK_PATH = "CLKOP"``)
CLKOP_DIV          3          VCO 614.4 MHz, CLKOP 204.8 MHz
CLKOS2_DIV         8          76.8 MHz
CLKOS_DIV          3          204.8 MHz, reserved and disabled
CLKOS_CPHASE       2          with CLKOS_FPHASE 6, 90° behind CLKOP
CLKOP_CPHASE       2          zero phase (divider minus one)
CLKOS2_CPHASE      7          zero phase
=================  =========  ===============================================

CLKOS is held for a 90° copy of the edge clock, which would be needed only if the
forwarded link clock had to be centred in the data eye. It can drive the right-side
edge clocks, which CLKOS2 and CLKOS3 cannot.

The feedback from CLKOP to CLKFB is routed through general routing (about three
fabric wires). The delay only shifts the phase of every PLL output against the
reference, and no interface is timed against the reference, so it does no harm.

Edge clocks
-----------

Each right bank has its own ECLKSYNCB, and both are driven by CLKOP. nextpnr promotes
the output of each ECLKSYNCB to the edge clock of the bank whose IOLOGIC it drives,
inserts a TRELLIS_ECLKBUF there and locks the route, so the router never touches it.
One ECLKSYNCB cannot serve both banks, because nextpnr places an ECLKSYNCB beside the
edge clock buffer of a single bank. The ODDRX2F of groups 0 and 1 and of the link
clock take the bank 2 edge clock, and those of groups 2 and 3 the bank 3 edge clock.

A place and route of the top level shows the dedicated path for every part of the
edge clock:

* pack: ``Promoted 'eclk_bank2' to bank 2 ECLK0`` and ``Promoted 'eclk_bank3' to
  bank 3 ECLK0``;
* CLKOP: ``JCLKOP_PLL -> G_JURCPLL0CLKOP -> JECLKI0 -> ECLKI_ECLKSYNC0`` at both
  ``X126/Y46`` (bank 2) and ``X126/Y47`` (bank 3), with no fabric wire;
* each bank: ``BNK_ECLK0 -> ECLKA -> ECLKA_IOLOGIC`` at every link pin, and
  ``G_BANK2ECLK0 -> CLKI_CLKDIV0`` for the divider.

The core clock leaves the CLKDIVF through ``JCDIVX_CLKDIV0 -> JRCDIVX0 ->
G_RDCC4CLKI``, the right-side global buffer. Because the core clock is the divided
edge clock, the core logic, the framer and the ODDRX2F SCLK are one domain, and the
transfer from SCLK to ECLK inside every ODDRX2F is timed by the cell.

Gearing start
-------------

The CLKDIVF and every ODDRX2F must leave reset while the edge clocks are stopped, so
that the divider and the serializers of both banks start on the same edge clock
cycle. A counter on the lane clock, which keeps running while the edge clocks are
stopped, orders the start after the PLL locks.

================  =====================================================
Lane cycle        State
================  =====================================================
0 to 7            CLKDIVF and ODDRX2F in reset, both ECLKSYNCB stopped
8 to 15           reset released, edge clocks still stopped
16                both ECLKSYNCB released together (STOP low)
32                device reset released
================  =====================================================

Lane cycle 0 is the second lane clock edge after the PLL locks with the reset pin
high. The sequence takes 32 lane cycles (417 ns). The ECLKSYNCB samples STOP on the
edge clock and gates it without a runt pulse.

Resets
------

=============  ==================================  ==================================  =====================
Reset          Asserted by                         Released                            Clears
=============  ==================================  ==================================  =====================
device         reset pin low, PLL unlock           32 lane cycles after lock           everything, SCK side
                                                   (gearing start)                     included
core           device reset, asynchronously        two core clock edges after the      core domain
                                                   device reset ends
lane           device reset, asynchronously        two lane clock edges after the      lane domain
                                                   device reset ends
gearing        reset pin low, PLL unlock           lane cycle 8                        CLKDIVF, ODDRX2F
capture p      port front end (loss of clock or    by the port front end, through      capture p domain,
               framing) and core reset             three capture clock edges           deframer p
=============  ==================================  ==================================  =====================

The reset pin is active low and asynchronous. It and the PLL lock are combined and
released through two flops on the lane clock, so a glitch on either asserts the
device reset at once and a release is always clean. The PLL itself is never reset
from the pin (RST tied low), so the clocks keep running through a board reset. The
host takes the device reset as a level and synchronizes its own SCK side, because
SCK does not run outside a transaction.

The second flop of the core and lane reset synchronizers is built once per group of
loads, and each copy is kept in synthesis. The core reset has ten copies (scheduler
and top level, host, framer, the lanes' core side, each FFT and each port) and the
lane reset five (each lane and the lanes' shared logic), so no copy drives more than
about 900 flip-flops. Every copy samples the same first flop, so all of a domain
leaves reset on the same edge. A single lane reset net of 3,270 loads over the die
kept router1 ripping up the net's own arcs for up to an hour.

Crossings
---------

Every crossing of the datapath is listed in the specification (Clock crossings) with
its method, and again in ``flow/crossings.csv``, which ``flow/check_crossings.py``
compares with the routed design. Every pair of clock domains that nextpnr reports must
match a row of the list, and the longest routed path of each pair must be shorter
than one period of the destination clock. nextpnr ignores ``set_false_path``, so this
check is what bounds the synchronized paths. The bound holds only for genuine
crossings, and ``flow/check_dsp_clocks.py`` fails any run in which a multiplier path
could be reported as a crossing (see below).

The reset structure adds crossings of its own, and the list carries them too.

========  ========  ===================  ================================================
From      To        Signals              Method
========  ========  ===================  ================================================
lane      core      device reset,        asserted asynchronously, released through two
                    gearing reset        core flops; the gearing reset is released while
                                         the edge clock is stopped
lane      sck       device reset         asynchronous level on the SCK side, released
                                         while SCK is idle
lane      eclk      ECLKSYNCB STOP,      STOP is sampled on the edge clock inside the
                    CLKDIVF reset        ECLKSYNCB, and the reset is released eight
                                         lane cycles before STOP falls
========  ========  ===================  ================================================

Routed bounds
~~~~~~~~~~~~~

The table gives, for every pair of domains, the longest routed path that nextpnr
reports between them, clock to output and setup included, on the eight routed runs
of ``3e4f969`` (speed grade 8 with seeds 2 and 3 and speed grade 7 with seeds 1, 2, 3,
4, 5 and 8). The other four runs of its grid did not route within the limit. Columns
name the speed grade and seed. The capture rows give the worst of the four
ports. Because the figure is the longest path of the pair, it bounds every crossing of
that pair, not only the path it names. The figures come from the ``critical_paths`` of
each run's report, which ``flow/check_crossings.py`` reads as well. The lane to edge
clock row is a path to an asynchronous endpoint, which the check does not see.

=======  =======  ========================  =====  =====  =====  =====  =====  =====  =====  =====  ======
From     To       Longest path              8/2    8/3    7/1    7/2    7/3    7/4    7/5    7/8    Bound
=======  =======  ========================  =====  =====  =====  =====  =====  =====  =====  =====  ======
capture  core     FIFO write pointer and    1.893  1.609  1.858  2.188  1.700  1.892  2.157  2.498  9.766
                  divider, ports 0 to 3
core     capture  DELAYF controls, ports    2.102  2.237  2.293  2.166  2.039  2.261  2.039  2.068  4.883
                  0 to 3
core     lane     symbol descriptor into    3.123  3.059  3.871  3.511  3.663  3.735  3.771  3.456  13.021
                  a report range counter
lane     core     device reset into a       6.655  6.617  7.449  9.342  7.608  6.033  7.008  9.310  9.766
                  core reset synchronizer
sck      core     held host address into    6.398  5.590  7.268  6.234  6.876  6.694  6.081  6.134  9.766
                  a map RAM
core     sck      read nibble into an IO    2.519  2.056  3.035  2.654  2.312  3.370  2.841  2.361  20.000
                  output register
lane     sck      device reset into the     3.705  3.991  4.203  4.317  4.574  3.498  4.207  4.525  20.000
                  host port
lane     edge     ECLKSYNCB STOP, bank 2    3.103  2.063  3.195  3.251  3.018  3.384  3.393  3.551  104.2
                  or 3
=======  =======  ========================  =====  =====  =====  =====  =====  =====  =====  =====  ======

All figures are in ns. Every routed run met every bound, and the crossing check passed
on each. The bound of the lane to edge clock row is the eight lane cycles between the
release of the gearing reset and the fall of STOP. The device reset reaches the ten
copies of the core reset synchronizer's last flop beside their loads, so the lane to
core row is the longest, 9.342 ns on 7/2 against the one core period that keeps every
copy out of reset before the edge that can carry the first flop's release to it. The
routed runs of release 1.3 (``e2c8337``), with one copy, gave 4.645 to 5.752 ns on
that row.

Every multiplier is timed in its own clock. The placement keeps the FFT and lane
multipliers in separate DSP blocks (floorplan, DSP blocks), and
``flow/check_dsp_clocks.py`` fails a run in which a block holds cells of two clocks
or a DSP cell is timed against another clock than its own. No pair is therefore led
by a path within one domain, and every row of the table is a genuine crossing on
every run. The core to lane row is the symbol descriptor into the report registers
of the lanes, and the lane to core row the device reset.

=====================  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Run                    8/1  8/2  8/3  8/4  7/1  7/2  7/3  7/4  7/5  7/6  7/7  7/8
=====================  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
DSP blocks in use      33   33   34   34   33   33   34   34   32   34   31   34
dsp-clocks errors      0    0    0    0    0    0    0    0    0    0    0    0
dsp-bits errors        0    0    0    0    0    0    0    0    0    0    0    0
=====================  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

Each run places the 96 DSP cells of the design, and each block in use holds the
cells of one clock only. The dsp-bits row was read from the stored bitstreams with the
check of commit ``e056d6a`` (checks manual, DSP clock selects in the bitstream). In
each bitstream the output register of every multiplier selects a line driven from the
DCC of its own clock, RDCC4 for core and TDCC2 for lane.

The crossings through dual-clock block RAM (reorder buffer bins and map entries,
core to lane, and the report words, lane to core) have no fabric path between the
clocks. Their write and read are kept apart by the schedule (specification, Schedule
and Ingress report, and interface manual, Map banks and Ingress report).

The crossings of each pair are these, with the pair's figure as their bound:

* capture to core: the raw words, whose Gray write pointer is the path above, and the
  clock-present divider;
* core to capture: the port reset and the DELAYF load, move and direction;
* core to lane: the lane start, the symbol descriptor, the tracker, equalizer and
  report registers and the read pointer of each lane's output FIFO;
* lane to core: the subcarrier words (Gray write pointer), the flagged counts, the
  lane hazard flag (DESIGN_ERROR.LANE_HAZARD, a sticky level through two core flops),
  the report start and done toggles, the report sequence number held from one report
  start to the next, and the device and gearing resets;
* SCK to core: the host writes, the read address and commit bit, the same held read
  address into the address registers of the map and report RAMs, and the host error
  flags;
* core to SCK: the read data and acknowledge, the core ready level and the read
  pointer of the write FIFO;
* lane to SCK: the device reset.

Status pins
-----------

``pll_locked`` is the PLL lock output on its own pin, without a register, so it also
shows lock while the core is held in reset. ``ports_locked`` is registered on the
core clock and is high when all four ports are locked.
