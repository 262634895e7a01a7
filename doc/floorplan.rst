Floorplan
=========

The floorplan follows the board. The four digitizer ports enter on the left edge
(banks 6 and 7), the link leaves on the right edge (banks 2 and 3), and the host,
reference and strobe use the top banks (0 and 1). The datapath runs from left to
right: port front ends by their pins, the two FFT pairs and their symbol buffers
towards the middle, the four lanes across most of the die, and the framer and link
gearing by the right edge.

Beyond the pins, the place tool is given six regions through the pre-place script
``flow/regions.py``. The placer arranges every unit within its region and the lanes
and FFT pairs where it likes, and the logic is registered wherever a unit feeds
another that may be placed across the die (see Registered boundaries). Placement is
judged on every full run from the placement picture and the unit spans that
``flow/placement.py`` prints, and a run record keeps one picture.

Regions
-------

Tiles count X from the left edge and Y from the top. The digitizer data pads of
ports 0 to 3 are on the left edge at rows 32 to 41, 20 to 29, 50 to 59 and 62 to 71,
and their forwarded clocks at rows 44 and 47.

===========  ============================  ==========  ==========
Region       Cells                         X           Y
===========  ============================  ==========  ==========
port 0       front end of port 0           0 to 30     27 to 46
port 1       front end of port 1           0 to 30     15 to 34
port 2       front end of port 2           0 to 30     45 to 64
port 3       front end of port 3           0 to 30     57 to 76
framer       framer and link gearing       100 to 126  20 to 75
host         host unit and its map RAMs    48 to 92    28 to 56
===========  ============================  ==========  ==========

A port's front end includes its capture, deframer, symbol window and symbol buffer,
so the buffer's block RAMs and the window logic stay by the pads. Without the regions
the placer put port 3's deframer logic in mid-die on speed 7 seed 4 of ``bf8ee2e``,
and router1 did not converge on seeds 1 and 3 of that grade. With them both seeds met
every clock with more than 1.6 ns of slack (the run record of that commit).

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
speed 8 seed 1 of commit ``741fdd7``, which met every clock. Cells that belong to no
unit (5,639, mostly the global clock and reset nets' buffers and the top-level
gearing) are left out.

============  ======  ========  ==========  ==========
Unit          Cells   Centre    X span      Y span
============  ======  ========  ==========  ==========
port 0        2,549   8, 34     2 to 15     26 to 43
port 1        2,482   8, 12     3 to 15     3 to 23
port 2        2,529   18, 58    10 to 26    48 to 72
port 3        2,482   13, 82    4 to 22     59 to 92
FFT pair 0    8,849   34, 48    18 to 58    31 to 68
FFT pair 1    8,903   24, 72    5 to 52     51 to 91
lanes         74,976  78, 45    38 to 117   8 to 85
scheduler     405     97, 45    85 to 107   40 to 52
framer        1,577   113, 46   103 to 122  29 to 53
host          3,761   68, 41    36 to 94    37 to 47
============  ======  ========  ==========  ==========

The lanes fill the right two thirds of the die between the FFT pairs and the framer,
and every port now stays within 26 columns of its pins. The symbol buffers of a port
lie between its front end and the FFT pair that reads them, which is why the window
registers its buffer write twice. Against ``1119b3d`` the lanes hold 15,850 fewer
cells, and port 1, whose span then reached column 72, keeps to columns 3 to 15.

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
placer's strict legalisation had not finished after 45 minutes, so no region is used.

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
