Floorplan
=========

The floorplan follows the board. The four digitizer ports enter on the left edge
(banks 6 and 7), the link leaves on the right edge (banks 2 and 3), and the host,
reference and strobe use the top banks (0 and 1). The datapath runs from left to
right: port front ends and their symbol buffers by their pins, the two FFT pairs
towards the middle, the four lanes across most of the die, and the framer and link
gearing by the right edge.

Beyond the pins, the place tool is given regions through the pre-place script
``flow/regions.py``. Rectangles hold the port front ends, the framer, the host's QSPI
target and the block RAMs whose output registers feed those units or the FFT multipliers,
and groups of DSP blocks hold the multipliers of each FFT pair and each lane (DSP
blocks). The placer arranges each held unit within its region, all but a few of its
cells, and the rest of the lanes and FFT pairs where it likes, and the logic is
registered wherever a unit feeds another that may be placed across the die (see
Registered boundaries). Placement is judged on every full run from the placement
picture and the unit spans that ``flow/placement.py`` prints, and a run record keeps
one picture.

Regions
-------

Tiles count X from the left edge and Y from the top. The digitizer data pads of
ports 0 to 3 are on the left edge at rows 32 to 41, 20 to 29, 50 to 59 and 62 to 71,
and their forwarded clocks at rows 44 and 47.

The DP16KD sites are in rows 22, 46, 70 and 82, 52 to a row at X = 4 to 120.

=========  =======================================  ==========  ========  =============
Region     Cells                                    X           Y         DP16KD, sites
=========  =======================================  ==========  ========  =============
port 0     front end of port 0                      0 to 30     27 to 46  4 of 12
port 1     front end of port 1                      0 to 30     15 to 34  4 of 12
port 2     front end of port 2                      0 to 30     45 to 64  4 of 12
port 3     front end of port 3                      0 to 30     57 to 76  4 of 12
framer     framer, link gearing, lane output FIFOs  100 to 126  20 to 75  16 of 30
qspi       QSPI target of the host unit             60 to 90    1 to 16   none
host       lane report units                        48 to 92    28 to 56  12 of 19
FFT 0 ROM  twiddle ROMs of pair 0                   31 to 66    20 to 36  8 of 16
FFT 1 ROM  twiddle ROMs of pair 1                   31 to 66    56 to 72  8 of 16
=========  =======================================  ==========  ========  =============

The rest of the host unit, its map RAMs included, is not held. Held in the host
region at 85 % of the LUT positions it kept the static placer's strict legalisation
busy for over 80 minutes on every seed of ``f261994``. The QSPI target is held below
its pads, because free it was placed at the bottom edge and its CS_N pin path missed
the limit of the interface manual (Host port, Timing) on three runs of ``75b3794``.

The twiddle ROMs are ``rom12`` and ``rom34`` of each pair (``rom5`` is built from
LUTs). Regions overlap where a site can serve either (port 0 and port 2 share the 12
sites of row 46 in columns 4 to 28, for example). The pre-place script counts the
DP16KD, LUT and flip-flop cells and sites of each rectangle and stops when one has
too few, but it does not add up regions that share sites.

Block RAM regions
~~~~~~~~~~~~~~~~~

The output of a DP16KD without its output register arrives 5.05 ns after the clock
on speed 7, which leaves 4.7 ns of the core period for the route to the register
that takes it. Left alone, the placer puts that register beside its reader and the
RAM wherever a site is free. Three of the four speed 7 and 8 runs of ``683c036`` were
led by such a route: a lane FIFO RAM at (64,70) with its head register at (114,37),
a report RAM at (64,82) with its read register at (68,19), and a twiddle ROM at
(69,70) with its data register at (35,32). The lane FIFOs are therefore held in the
framer region that reads them, the lane report units in the host region, and each FFT
pair's twiddle ROMs by its own DSP row. With these regions and the DSP blocks below,
speed 7 seeds 1, 2, 5 and 6 of ``35e624f`` routed and met every clock, the core clock
with 1.135 to 1.379 ns of slack (the run record of that commit). Seeds 1 and 2 were
led by framer logic, and seeds 5 and 6 by a stage 3 delay-line RAM of pair 0 at
(69,22), 58 and 66 columns from its output register.

The regions are not strict for block RAMs. After the static placement nextpnr leaves
a few held cells outside, and the annealer that follows moves a cell only within a few
tiles. On the closing runs of ``d2d771b`` that is 3 to 10 block RAMs per run, within 18
tiles of their regions. They are twiddle ROMs on every run, lane FIFOs on every run
but 8/1, and two host map RAMs on 8/2. A twiddle ROM of pair 0 therefore often sits in row 22 left of
column 31, still beside its multipliers, and on every run the middle 80 % of at least
one ROM's cells reaches left of column 31.

The FFT delay lines (the feedback rings of stages 1 to 4) cannot be held as well with
this nextpnr. With the rings of each pair added to its ROM region (``29650b8``), the
annealer stopped making progress after its tenth iteration on speed 7 seeds 2, 5 and
6, and with the RAM regions redrawn so that every edge lies on DP16KD rows and columns
(``1820a97``) it did so on seeds 1, 2, 5 and 6. The annealer draws candidate sites in
a loop without a limit, within a window around the cell that shrinks to one tile and
is clamped to the cell's region. A held cell left outside its region, next to an edge
without a site of its type, matches the first case, where the FFT regions ended at
rows 36 and 56. The second case is not explained. Note that the FFT ROM and framer
regions end on rows without DP16KD sites too, so the same stall is possible on a seed
that leaves one of their block RAMs above or below them.

A port's front end includes its capture, deframer, symbol window and symbol buffer,
so the buffer's block RAMs and the window logic stay by the pads. Without the regions
the placer put port 3's deframer logic in mid-die on speed 7 seed 4 of ``bf8ee2e``,
and router1 did not converge on seeds 1 and 3 of that grade. With them both seeds met
every clock with more than 1.6 ns of slack (the run record of that commit), and every
closing run of ``d2d771b``, speed grade 8 with seeds 1 to 4 and speed grade 7 with
seeds 1 to 8, met every clock with at least 1.002 ns of slack (7/4). The runs of
release 1.3 (``e2c8337``) used the same regions. Nine of them routed and met every
clock with at least 0.820 ns of slack (7/3), and three did not converge in router1.
The counts of held cells outside their regions below were not made again for them.

The middle 80 % of every port front end, the framer and the host lies inside its
region on every run of ``d2d771b``. nextpnr still lets 12 to 33 of their cells out per
run, flip-flops and LUTs, within 14 tiles of the region's edge except one. That is a
LUT of the host's QSPI logic, placed 25 tiles above the host region on 7/5 and 17
tiles above it on 7/7, towards the host pads. Of the lane FIFOs and report units, 1 to
7 cells per run lie outside the framer and host regions, within 9 tiles.

DSP blocks
----------

A DSP block of the LFE5U-85F spans nine tiles of one DSP row and holds two slices,
each of two MULT18X18D and one ALU54B. nextpnr addresses the sites by the block's
first column X0 and the site index Z, with the multipliers at Z = 0, 1, 4 and 5 and
the ALU54B at Z = 3 and 7. The device has 39 blocks, in rows 10, 34 and 58 at
X0 = 4, 13, 22, 31, 40, 49, 58, 69, 78, 87, 96, 105 and 114.

In the Trellis database each slice takes its CLK0 to CLK3 from two CIB tiles of its
own (tile types MIB_DSP0 to MIB_DSP7), so the silicon could clock the two slices
apart. nextpnr treats the whole block as one unit. It allows at most four distinct
clock nets in it, connects the same net to CLKn of every cell in the block and moves
a cell's register selects when its clock lands on another CLKn. Its timing model
then times every MULT18X18D register against CLK0. A multiplier whose clock was
moved to CLK1 is therefore timed against the block's other clock. The flow takes the
block as nextpnr does, because nextpnr decides both the remapping and the timing.

The pre-place script holds every DSP cell to the blocks of its clock, and within a
clock to the blocks of its own FFT pair or lane. Each FFT pair takes the seven core
blocks of one row, in the half of the die where its ports enter, and each lane one
row of lane blocks, so the multipliers of two lanes never share a row segment.

==========  ==============================  ==========================  =====  ====
Region      Cells                           Blocks (X0, row)            Sites  Used
==========  ==============================  ==========================  =====  ====
FFT 0 DSP   multipliers of FFT pair 0       4 to 58 in row 34, 7        28     20
FFT 1 DSP   multipliers of FFT pair 1       4 to 58 in row 58, 7        28     20
lane 0 DSP  multipliers of lane 0           22 to 58 in row 10, 5       20     18
lane 1 DSP  multipliers of lane 1           69 to 114 in row 10, 6      24     18
lane 2 DSP  multipliers of lane 2           69 to 114 in row 34, 6      24     18
lane 3 DSP  multipliers of lane 3           69 to 114 in row 58, 6      24     18
==========  ==============================  ==========================  =====  ====

The two blocks of row 10 at X0 = 4 and 13 are left unused. Lane 0 took four blocks
until the pair residual of the shared rise gave each lane 17 multipliers (``c02c3e4``),
and the mean fall of the ceiling on *T* adds an eighteenth (``fbf45a6``, 112 in the
synthesis of ``02dedd9``). FFT pair 0 serves ports 0
and 1, whose pads are in the upper half, and FFT pair 1 ports 2 and 3.

Before the split the multipliers of lanes 1 to 3 and the FFT twiddles crowded into row
58 at X82 to X95, the hottest window of the wire demand that ``flow/congestion.py``
estimates on speed 7 seed 8 of ``c91f002``, and router1 did not converge on seeds 5
and 6 of that commit. With the split the hottest window of speed 7 seeds 1, 5 and 6
of ``35e624f`` holds one lane or one FFT pair, and that of seed 2 holds the logic of
lanes 0 to 2 between the DSP rows. The 99th percentile of the demand is 134.0 to 147.1
per tile, against 151.9 and 155.0 on seeds 1 and 2 of ``683c036``.

A DSP cell whose registers select a clock other than its region's, or none, or that
belongs to no FFT pair or lane, stops the pre-place script. ``flow/check_dsp_clocks.py``
reads every routed run and fails it when a block holds cells of two clocks or a DSP
cell is timed against another clock than its own.

Fixed sites
-----------

The clock cells sit at fixed sites, either by their pins or by the dedicated clock
paths that the Clock and reset plan describes.

=============================  ====================  =====================================
Cell                           Site                  Reason
=============================  ====================  =====================================
EHXPLLL                        upper right (UR)      reference on URC_GPLL1T_IN, CLKOP
                                                     to the right edge clocks
ECLKSYNCB, banks 2 and 3       right edge, Y46/Y47   edge clock of each link bank
CLKDIVF                        right edge, Y46       core clock from the bank 2 edge clock
DCCA, capture clocks 0 to 3    left, X3/Y46          PCLK inputs of banks 6 and 7
DCCA, core                     right, X123/Y46       driven by CLKDIVF
DCCA, lane and SCK             top, X67/Y0           PLL CLKOS2 and the SCK pin
IDDRX1F, DELAYF                input pads            one per data pair, banks 6 and 7
ODDRX2F                        output pads           one per link pair, banks 2 and 3
=============================  ====================  =====================================

Unit placement
--------------

The table gives the cells of each unit, their centre and the span of the middle 80 %
of them in tiles (X from the left edge, Y from the top, 127 × 96 tiles), as placed on
speed 8 seed 1 and speed 7 seed 1 of commit ``d2d771b``, both of which met every
clock. Left out are the 64 cells of the link gearing and clocks and 5,791 cells that
carry no unit name, of which 5,636 are carry-chain halves that nextpnr renames when it
packs them (8/1).

============  ======  ========  ==========  ==========  ========  ==========  ==========
\                      Speed 8 seed 1                    Speed 7 seed 1
------------  ------  --------------------------------  --------------------------------
Unit          Cells   Centre    X span      Y span      Centre    X span      Y span
============  ======  ========  ==========  ==========  ========  ==========  ==========
port 0        2,529   16, 40    7 to 25     37 to 45    17, 40    7 to 26     37 to 45
port 1        2,527   16, 26    8 to 23     21 to 32    16, 26    8 to 24     21 to 32
port 2        2,536   9, 54     3 to 16     49 to 62    9, 54     3 to 17     49 to 61
port 3        2,526   12, 70    3 to 24     66 to 75    12, 70    3 to 24     65 to 75
FFT pair 0    9,047   22, 20    4 to 59     7 to 35     22, 20    4 to 57     7 to 35
FFT pair 1    8,886   26, 76    7 to 47     59 to 90    25, 76    7 to 46     59 to 90
lanes         75,992  79, 45    39 to 117   8 to 86     79, 45    39 to 117   8 to 86
scheduler     431     69, 58    53 to 103   50 to 63    71, 57    56 to 102   50 to 62
framer        1,561   109, 66   102 to 118  53 to 74    108, 66   101 to 116  52 to 74
host          3,787   65, 50    50 to 80    45 to 55    66, 50    50 to 80    45 to 55
============  ======  ========  ==========  ==========  ========  ==========  ==========

Both grades place the design almost alike on the same seed. Each port stays within
26 columns of its pins, with its symbol buffers. The two FFT pairs lie in the left
half of the die by their DSP rows, pair 0 in rows 7 to 35 and pair 1 in rows 59 to 90.
The lanes fill the rest of the die between the FFT pairs and the framer. The host
keeps to the lower part of its region (rows 45 to 55) and the framer to the lower part
of its own (rows 52 to 74). Against ``111d2a8`` the FFT pairs moved to the DSP rows of
their regions (pair 0 from rows 44 to 80), and the host and framer moved down within
their regions.

Registered boundaries
---------------------

Each of these boundaries has a register on both sides, so that a route across the die
takes a whole cycle and no logic shares it.

=================================  ======================================================
Boundary                           Registers
=================================  ======================================================
deframer to symbol window          every window input on entry, strobe and *W* with them
window to symbol buffer            write decided in one stage, registered again
window-clean flag to scheduler     flag set from registered terms, scheduler's own flop
deframer deskew choice             candidate per reference pair, selection a cycle later
core reset to capture clock        three flops, the last beside the I/O cells
lane to core                       output FIFO in block RAM, Gray pointers
core to lane                       reorder buffers and map RAM, dual-clock block RAM
=================================  ======================================================

Known placement hazards
-----------------------

The static placer starts every cell near the middle of the die. A small cluster of
the capture clock domain can stay there, as on speed 7 seed 3 of commit ``8015865``,
where one flop of port 1's slot shift register was placed 44 tiles from its pads and
the capture clock failed. A region that held each port's capture unit in columns 2 to
18 by its pins was tried through a pre-place script on commit ``1119b3d``, and the
placer's strict legalisation had not finished after 45 minutes. The regions now in use
are wider (Regions), and the annealing placement took 488 to 929 s on every closing
run of ``d2d771b``.

The same legalisation fails outright on some seeds (seed 2 of ``1119b3d`` on both
grades), because 78 % of the flip-flops must be packed with compatible clocks,
clock-enables and resets. When it succeeds, it can still put a single flop far from
every cell it connects to. On commit ``3e1636e`` (79 % of the flip-flops) a capture
flop of port 3 was placed at (87,86) while the flop that feeds it sat at (2,64), and
the first output flop of an FFT delay line at (89,86), 76 columns from its RAM at
(13,22). A register on each side of a boundary does not help against such a
placement, and the remedy was a lower flip-flop count. The rebuilt lanes (lane unit
notes, Resources by group) brought the device from 78 % to 63 % of its flip-flops and
from 75 % to 73 % of its LUT positions at ``741fdd7``, and the withdrawn registers
returned with them. Every full run is made on four seeds.
