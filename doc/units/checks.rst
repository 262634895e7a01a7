Planted faults, coverage and the gate-level run
===============================================

Three checks watch the checks themselves. The planted-fault run shows that the
testbenches and the pin check fail when the design or its constraints are wrong. The
coverage script measures how much of the RTL the top-level testbench reaches. The
gate-level smoke test runs the top-level testbench on the synthesized netlist. A
fourth check reads the clock selects of the multipliers back from the bitstream.

Planted faults
--------------

``flow/faults/faults.py`` keeps its faults in ``flow/faults/table.tsv``, one row per
fault, and plants each in a copy of the design.

============  ===================================================================
Column        Content
============  ===================================================================
id            ``F`` and a number, never reused
file          path of the faulty file in the repository
anchor        the original line, without its indentation
occurrence    which of the lines equal to the anchor, counted from 1
operator      the operator that made the fault
mutated       the faulty line, without its indentation
check         the check that must fail (see `Checks`_)
note          the seed of the draw, and any finding that takes the row out of the run
============  ===================================================================

Drawing
~~~~~~~

``faults.py draw --seed S --count N`` picks lines at random among the code lines of
the files of a commit (``HEAD`` by default) under ``rtl/`` and ``constraints/``, picks
for each line one of the operators that apply to it, and appends the rows. Comments,
assertions, messages and loop headers are never drawn. ``--paths`` narrows the draw,
for example to ``constraints/`` for the constraint row that every table must hold, or
to ``flow/``, whose settings need a whole synthesis to check.

==================  ===============================================================
Operator            Fault
==================  ===============================================================
invert_comparison   ``==`` and ``!=``, ``<`` and ``>=``, ``>`` and ``<=`` exchanged
constant_by_one     a number literal moved by one, in its own base and width
swap_subtraction    the two plain operands of a subtraction exchanged
and_to_or           a binary ``&`` replaced by ``|``
drop_sum_term       the plain right-hand term of a sum removed
flip_reset_value    a one-bit or fill constant assigned in a reset branch inverted
change_io_type      an ``IO_TYPE`` replaced by another standard
move_locate         a ``LOCATE`` moved to the next ball of the same row
change_frequency    a ``FREQUENCY`` lowered by a tenth
remove_option       a stand-alone option removed from a flow command line
==================  ===============================================================

Width fields, part selects and cast widths are left alone, because a fault there
usually stops the build instead of testing a check.

Running
~~~~~~~

``faults.py run [IDS]`` copies the tracked files into ``build/faults/<id>/``, finds
the anchor by its text, replaces it and runs the row's check in the copy. It first
runs every check once on an unchanged copy, and a check that fails there makes all of
its rows fail. ``--rev`` copies a commit instead of the checkout. The run exits
non-zero when a fault survives, when an anchor is not found, when a copy does not
build, or when a check cannot start or times out.

Rows are only ever appended. A row leaves the run only by its note: ``removed`` when
its line does not build or its logic is deleted, with the reason, and ``equivalent``
when the fault is shown to change no behaviour, in which case another row is drawn.
When a line is renamed, moved or rewritten, the run stops on that row, and the anchor
and mutated line are edited by hand so that the same fault follows the line.

Checks
~~~~~~

Each file is checked by the cheapest existing check that covers it. Times are wall
times of one check on an unchanged copy, with the other checks running beside it on
15 cores.

===========  ==================================================  ==========  ========
Check        Command                                             Covers      Time (s)
===========  ==================================================  ==========  ========
fft          ``bash tb/unit/fft/run.sh``                         fft         17
lane         ``bash tb/unit/lane/run.sh``                        lane        30
port_front   ``sh tb/unit/port_front/run.sh``                    capture,    77 to 98
                                                                 deframe
control      ``make -C tb/unit/host sim``                        sched,      50 to 72
                                                                 framer,
                                                                 host
top          ``make -f tb/top/tb.mk tb-ci``                      top         75 to 105
pins         ``python3 flow/check_pins.py``                      lpf         0.2
             ``tests/cases/pins_ports.json``
             ``constraints/kinvara.lpf``
flow         ``make -f flow/flow.mk lint flow-checks``           flow.mk     over 300
===========  ==================================================  ==========  ========

The pin check reads the committed port list instead of a fresh synthesis, so that a
constraint fault costs a fraction of a second. The flow check needs the whole
synthesis, which is why ``flow/`` is left out of the default draw.

Results
~~~~~~~

=====  ============================  ================  ==========  ===========
Row    File                          Operator          Check       Result
=====  ============================  ================  ==========  ===========
F01    rtl/common/async_fifo.sv      constant_by_one   top         removed
F02    rtl/capture/port_capture.sv   drop_sum_term     port_front  caught
F03    rtl/host/host.sv              flip_reset_value  control     caught
F04    constraints/kinvara.lpf       change_frequency  pins        caught
F05    constraints/kinvara.lpf       change_io_type    pins        caught
F06    rtl/deframe/port_deframer.sv  constant_by_one   port_front  caught
=====  ============================  ================  ==========  ===========

F01 survived the top-level run because ``async_fifo`` was instantiated nowhere, the
capture path having its own FIFO. It was listed as equivalent and F06 was drawn in its
place. The unused cell was then deleted, so F01 is now marked as removed with its
logic and is listed but not run. The pin check reported ``FREQUENCY 184.3 MHz,
expected 204.8`` for F04 and ``IO_TYPE LVCMOS25, expected LVDS`` for F05. A whole run
of the five active rows in parallel takes 84 to 105 s.

Line coverage
-------------

``tb/coverage/coverage.py [CASES]`` builds the top-level testbench with Verilator's
``--coverage-line``, from the same sources as ``tb/top/tb.mk``, runs each case through
the testbench's own run script, and merges the coverage files. Only files under
``rtl/`` are counted. A line counts as covered when Verilator's line point on it was
reached at least once. The script fails below 90 % overall, when a case fails, or when
no coverage file is written.

Verilator places no line point on declarations and instances, so a file made only of
instances (``port_front``, ``link_out``) and the package are listed but not counted.
A file whose modules are instantiated nowhere counts every code line as missed.
``--data`` reports on coverage files from another run.

The run over ``tb_ci`` and the long cases of ``tb/top/tb.mk`` at commit ``3c5f876``
(Top-level cases run record) reached 96.0 % (1,745 of 1,818 lines) in 6 min 32 s.
An earlier run reached 85.5 %, because the host port never became ready in those
cases and ``async_fifo.sv`` was still counted.

Gate-level smoke test
---------------------

``tb/gate/gate.py`` synthesizes the top level with the flow's ``synth`` target, writes
the netlist with Yosys's ``write_verilog``, and builds the top-level testbench on it
in Verilator. The cells come from the ECP5 simulation library in the Yosys share
folder, the generic ``simcells.v`` for the tristate buffers of the host port, and the
project's own models for the rest, looked up by cell name in ``tb/primitives/``, then
``tb/unit/*/``, then ``tb/gate/``. A cell with no model stops the script.

Yosys's ``cells_sim.v`` adds only an empty DP16KD black box to ``common_sim.vh`` and
``ccu2c_sim.vh``, so those two files are read instead, and ``tb/gate/`` holds a DP16KD
model. It covers the 9, 18 and 36-bit modes without output registers that synthesis
generates, and stops on any other setting. A write takes effect after the clock edge,
so a read of the same address on the other port returns the old data, as Yosys
assumes when it maps a memory with both ports. MULT18X18D, also a black box in Yosys,
takes the project's own model from ``tb/primitives/``.

The netlist is flat, so ``tb/gate/probes.svh`` takes the place of the testbench's
probes, by the net names that Yosys keeps. The per-port lock bits lose their names,
so every port takes the registered ``ports_locked`` output, and the underrun, hazard
and high-water probes are tied off. The script stops when the testbench declares a
probe that the gate-level file lacks.

The run takes the scenario ``tests/cases/smoke.json`` cut to three symbols. It checks
for every group that each frame starts with the sync word, that the headers carry the
symbol numbers and port in order, 4,608 cycles apart, that the strobe-to-header count
is the same everywhere, and that no word outside a frame is other than idle. It then
builds the testbench on the RTL from the sources of ``tb/top/tb.mk``, runs the same
plan and compares every link word. A copy of the gate-level run with one sync word
broken must fail the frame check. ``--no-compare`` leaves out the RTL run, and
``--netlist`` and ``--binary`` start from an earlier netlist or build.

Two runs from clean copies of the repository, before and after the FFT took its
multipliers as registered MULT18X18D instances, gave these figures.

==========================================  =================  =================
Step                                        First run          Second run
==========================================  =================  =================
synthesis and ``write_verilog``             371 s              306 s
Verilator build of the netlist              861 s              803 s
gate-level simulation, 300.6 µs             62 s (4.9 µs/s)    65 s (4.6 µs/s)
RTL build and run of the same plan          31 s and 4 s       32 s and 4 s
headers per group, valid bits               3, all valid       3, all valid
strobe to header                            8,713 cycles       8,713 cycles
link words differing from the RTL run       0 of 27,648        0 of 27,648
planted sync word error                     caught             caught
whole script                                22 min             20 min
==========================================  =================  =================

The RTL comparison is seen to fail when the netlist and the RTL differ: a netlist
synthesized from an older checkout differed from the newer RTL in about 1,250 words
of every group. Only the smoke scenario has been run on the netlist, and the status
flags that are tied off are not checked at gate level.

DSP clock selects in the bitstream
----------------------------------

Every register of a MULT18X18D (input A, B and C, pipeline, output) selects one of the
four clock inputs CLK0 to CLK3 of its site. ``make dsp-bits`` reads these selects back
from the packed bitstream of a routed run and fails unless each one selects a line that
carries the clock of its cell's own domain. It runs after ``bitstream`` in every
``pnr-%`` run, beside ``dsp-clocks``, which judges the same cells from nextpnr's netlist
and timing report.

Clock lines
~~~~~~~~~~~

A DSP block spans nine columns, from its MIB_DSP0 tile to its MIB_DSP8 tile, and
nextpnr names a site by the block's first column plus the site number. The Trellis
database connects the clock inputs of the sites to the JCLK0 and JCLK1 wires of four
columns of the block.

=================================  ======================  ======================
Sites                              CLK0, CLK1              CLK2, CLK3
=================================  ======================  ======================
MULT18_0, MULT18_1, ALU54_3        JCLK0, JCLK1 at +1      JCLK0, JCLK1 at +2
MULT18_4, MULT18_5, ALU54_7        JCLK0, JCLK1 at +6      JCLK0, JCLK1 at +7
=================================  ======================  ======================

The device therefore shares clock lines within half a block (two multipliers), and
nextpnr's rule of one set of clock nets for all six sites of a block is stricter than
the device needs. The check follows the device: it traces the line of every register
on its own, so each half block is judged by the lines it really uses.

Reading the bits
~~~~~~~~~~~~~~~~

The target unpacks ``kinvara.bit`` with ``ecpunpack``, packs the text again with
``ecppack --compress`` and requires the same bytes as the original, so the text holds
every bit that the device gets. ``flow/check_dsp_bits.py`` then rebuilds the bits of
the eighteen MIB tiles of every block from that text with the Trellis database,
exactly as ``ecppack`` sets them, and rebuilds them again from nextpnr's
``kinvara.config``. Both must agree bit for bit.

A register's select is a two-bit code that the database places in two or three
MIB2_DSP tiles, and most of those bits are shared with other settings of the same half
block, so a select cannot be read from one tile by itself. The check takes each value
from the text configuration and rebuilds the block with every other value of that
setting: CLK0 to CLK3 and NONE for a register, INV for the polarity of the selected
input, NONE or MULT18X18D for the mode of a multiplier site and ALU54B for the two
ALU54 sites. A value is read back only when every other value gives different bits.

From the selected input the check follows the fixed connection to its JCLK wire, the
configured arc from a horizontal clock branch, the branch's TAP_DRIVE tile, the
quadrant's spine, the centre mux and the DCC whose output feeds it, and names the arc
into the DCC's input. The DCC is matched to the netlist's DCCA on the same site, and
the net on its output gives the clock domain through ``flow/clock_domains.csv``. The
cell's domain is the domain of the net on the clock input that the netlist's cell
selects, as in ``dsp-clocks``.

Failures
~~~~~~~~

The check prints one line per register in use and a summary of sites, registers and
errors. It fails on any of these:

* A select whose line is driven from the DCC of another domain.
* A register that the bits clock and the netlist does not, or the reverse.
* A select, input polarity or site mode that another value would pack to the same bits.
* A block whose bits differ from the text configuration.
* A multiplier site in use that the netlist does not place, a placed cell on a site
  not in use, or an ALU54 site in use.
* A clock line set to a constant, a wire with no driving arc or with two, a tile on the
  path with bits that the database does not name, or a DCC that the netlist does not
  place.
* An unparsed line, a tile missing from the tile grid or a setting missing from the
  database.

It exits with 2 when a file, the database or ``ecpunpack`` cannot be found.

Planted case
~~~~~~~~~~~~

``tests/cases/dsp_bits_written.config`` is an excerpt of the text configuration of
speed 7 seed 1 of ``d2d771b``, written by ``tests/cases/dsp_bits_case.py``. It holds the
core block R34C31, the CIB tiles of its columns, the TAP_DRIVE tiles of row 34 and the
spine, centre-mux and DCC tiles. The output register of MULT18_0 is moved to CLK1, and
the lane clock's branch G_HPBX0600 is routed onto that line, which is how nextpnr
remaps a cell of a block that holds two clocks. ``tests/cases/dsp_bits_routed.json``
holds the four cells of the block and the DCCs. ``make flow-cases`` packs the excerpt,
unpacks it and expects the check to fail with the line

``FAIL R34C31 MULT18_0 REG_OUTPUT_CLK selects CLK1 (R34C32:JCLK1 from TDCC2, lane) but
g_fft[0].transform.twiddle1.multiply_ii.multiplier.multiplier is in core``

Not read
~~~~~~~~

The clock enable and reset selects of the registers, the MULT9 and pre-adder settings,
the settings of the ALU54 sites other than their mode, and the DCC clock enable are not
checked. The check proves each value of the text configuration against every single
other value of that setting, not against changes of two settings at once. The source
named after the DCC input (a PLL output, a CLKDIV or a clock pin) is printed but not
compared with the netlist.
