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
sck        ≤ 50 MHz    pin PCLKT1_0            global              QSPI shift logic
=========  ==========  ======================  ==================  ==============================

Seven global clocks are used (core, lane, four capture clocks and SCK) of the 16 in
the device. The pack log shows seven DCCA cells.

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
               framing) and core reset             two capture clock edges             deframer p
=============  ==================================  ==================================  =====================

The reset pin is active low and asynchronous. It and the PLL lock are combined and
released through two flops on the lane clock, so a glitch on either asserts the
device reset at once and a release is always clean. The PLL itself is never reset
from the pin (RST tied low), so the clocks keep running through a board reset. The
host takes the device reset as a level and synchronizes its own SCK side, because
SCK does not run outside a transaction.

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
reports between them, clock to output and setup included, on the eight closing runs of
commit ``111d2a8`` (speed grades 8 and 7, seeds 1 to 4, all read). Columns name the
speed grade and seed. The capture rows give the worst of the four ports. Because the
figure is the longest path of the pair, it bounds every crossing of that pair, not
only the path it names. The figures come from ``flow/check_crossings.py``, except the
lane to edge clock row, which nextpnr reports as a path to an asynchronous endpoint
(``Max delay`` line of its log) and which the check therefore does not see.

=========  =========  ===============================  =====  =====  =====  =====  =====  =====  =====  =====  ======
From       To         Longest path on 8/1              8/1    8/2    8/3    8/4    7/1    7/2    7/3    7/4    Bound
=========  =========  ===============================  =====  =====  =====  =====  =====  =====  =====  =====  ======
capture    core       FIFO write pointer, port 1       1.429  1.503  1.570  1.483  1.877  1.564  1.617  1.888  9.766
core       capture    DELAYF move, port 2              2.162  2.130  2.228  2.138  2.261  2.165  2.174  2.262  4.883
core       lane       symbol descriptor                4.060  6.906  4.249  5.035  5.833  7.848  4.847  5.661  13.021
lane       core       device reset                     5.188  7.012  5.540  5.914  5.816  8.575  6.696  6.305  9.766
sck        core       held host word to map write      4.386  4.242  4.530  4.237  5.335  5.310  4.957  5.473  9.766
                      data
core       sck        read data held for the SCK side  1.550  1.673  1.383  1.543  1.621  1.844  1.875  1.808  20.000
lane       sck        device reset                     5.425  5.020  5.198  4.188  5.815  4.386  6.550  5.846  20.000
lane       eclk       ECLKSYNCB STOP, bank 3           3.95   2.51   2.59   1.80   4.30   4.07   3.48   1.75   104.2
=========  =========  ===============================  =====  =====  =====  =====  =====  =====  =====  =====  ======

All figures are in ns. Every run meets every clock and every bound, and the check
passed on all eight. The bound of the lane to edge clock row is the eight lane cycles
between the release of the gearing reset and the fall of STOP. On 8/2 that row is the
CLKDIVF reset. The SCK side has paths to both edges of SCK, and the table gives the
longer. The held read address into a map RAM's address register leads the SCK to core
pair on 8/4, 7/2 and 7/3.

The core to lane row on every run but 8/1, and the lane to core row on every run but
8/1 and 7/3, are led by multiplier paths within one domain, because at ``111d2a8``
the placer put lane and FFT multipliers in one DSP block on every run (1 to 13 such
blocks per run). nextpnr gives the cells of a block one set of CLK0 to CLK3, moves the
registers of the second clock's cells to CLK1, and times every MULT18X18D against
CLK0, which carries the first clock. Such a path is missing from its own clock's
Fmax, and its hold is not checked. The placement now keeps the FFT and lane
multipliers in separate DSP blocks (floorplan, DSP blocks), and
``flow/check_dsp_clocks.py`` fails a run in which a block holds two clocks or a DSP
cell is timed against another clock than its own. The figures of the table were
taken before that change.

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
