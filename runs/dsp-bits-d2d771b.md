# DSP clock selects read back from the bitstream, closing runs of d2d771b

## Cause

`flow/check_dsp_clocks.py` judges the DSP cells from nextpnr's netlist and timing
report. It trusts nextpnr's model, in which the six sites of a block share one set of
CLK0 to CLK3 nets, and it never reads what the bitstream selects. The new check
`flow/check_dsp_bits.py` (target `dsp-bits`, checks manual, DSP clock selects in the
bitstream) reads the select of every MULT18X18D register from the packed bitstream,
traces the selected line through the configured arcs to its DCC, and compares the
DCC's clock domain with that of the cell placed on the site.

The Trellis database gives no register select in a single tile. A select is a two-bit
code in two or three MIB2_DSP tiles, CLK3 and NONE differ only in MIB_DSP tiles, and
most of these bits are also listed under other settings of the same half block (the
mode bits of MULT18_0, MULT18_1 and ALU54_3 are the same three bits of MIB2_DSP1). A
first decoder that read each setting from the tiles that hold it, taking only the
option that matched every tile exactly, therefore failed on most blocks of speed 7
seed 1, for example `MULT18_1.MODE` of an unused site read as MULT18X18D in MIB2_DSP1
and MIB2_DSP2 and as NONE in MIB_DSP2 and MIB_DSP4. The check now rebuilds the bits
of each block from nextpnr's text configuration as `ecppack` sets them, requires them
to equal the bits of the bitstream, and accepts a value only when every other value
of the setting packs to different bits.

The database also shows that the device does not share clock lines over nextpnr's
block of six sites. MULT18_0 and MULT18_1 take CLK0 to CLK3 from the JCLK0 and JCLK1
wires of the block's columns +1 and +2, and MULT18_4 and MULT18_5 from columns +6
and +7. The device's group is half a block, and nextpnr's rule is the stricter of the
two. The check traces every register's own line, so it judges each half block by the
lines that it uses.

## Runs

No place and route was run. The stored results of the release run of `d2d771b`
(speed 8 seeds 1 to 4, speed 7 seeds 1 to 8) were read with the check at `e056d6a`,
each run with the commands of `make dsp-bits`, writing only to this branch's build
folder:

```
ecpunpack --input kinvara.bit --textcfg kinvara.unpacked.config
ecppack --compress --input kinvara.unpacked.config --bit kinvara.repacked.bit
cmp kinvara.bit kinvara.repacked.bit
python3 flow/check_dsp_bits.py kinvara.unpacked.config kinvara.config routed.json flow/clock_domains.csv
```

| Run | Repacked bitstream | Sites | Registers | Errors | Blocks | Half blocks | Lines | Check (s) |
|---|---|---|---|---|---|---|---|---|
| 8/1 | identical | 96 | 96 | 0 | 33 | 57 | 57 | 10.6 |
| 8/2 | identical | 96 | 96 | 0 | 33 | 55 | 55 | 11.9 |
| 8/3 | identical | 96 | 96 | 0 | 34 | 58 | 58 | 12.9 |
| 8/4 | identical | 96 | 96 | 0 | 34 | 58 | 58 | 11.4 |
| 7/1 | identical | 96 | 96 | 0 | 33 | 57 | 57 | 12.8 |
| 7/2 | identical | 96 | 96 | 0 | 33 | 57 | 57 | 11.7 |
| 7/3 | identical | 96 | 96 | 0 | 34 | 58 | 58 | 12.3 |
| 7/4 | identical | 96 | 96 | 0 | 34 | 59 | 59 | 14.6 |
| 7/5 | identical | 96 | 96 | 0 | 32 | 56 | 56 | 16.5 |
| 7/6 | identical | 96 | 96 | 0 | 34 | 55 | 55 | 15.2 |
| 7/7 | identical | 96 | 96 | 0 | 31 | 57 | 57 | 14.9 |
| 7/8 | identical | 96 | 96 | 0 | 34 | 55 | 55 | 18.4 |

Every run ends with `check_dsp_bits: 96 MULT18X18D sites, 96 registers checked, 0
errors`. The only register in use is the output register of each multiplier, and it
selects CLK0 on every site. The 40 FFT multipliers trace to RDCC4, fed from the
CLKDIV output R46C125 JRCDIVX0 (core), and the 56 lane multipliers to TDCC2, fed from
the PLL output G_JURCPLL0CLKOS2 (lane). Every half block in use takes one line, of one
domain. The block counts equal those that `dsp-clocks` reported for the same runs.

```
R10C31   MULT18_0 REG_OUTPUT_CLK   CLK0   R10C32:JCLK0   TDCC2  G_JURCPLL0CLKOS2   lane   lane   lanes.g_lane[0].u_lane.u_mean1.multiplier
R58C8    MULT18_4 REG_OUTPUT_CLK   CLK0   R58C10:JCLK0   RDCC4  R46C125:JRCDIVX0   core   core   g_fft[1].transform.twiddle3.multiply_ri.multiplier.multiplier
```

The bits that the check rebuilds from the unpacked text were compared once, outside
the flow, with the configuration memory that pytrellis reads from each `kinvara.bit`
(under Python 3.13, for which the machine's pytrellis is built). All 1,661 MIB_DSP,
MIB2_DSP, CIB_DSP, TAP_DRIVE, spine, centre-mux and DCC tiles of each of the twelve
runs agreed. On the planted case, each other value of an output register's select
packs to 2 to 12 bits that differ from the bitstream, and ALU54B to 13.

## Planted case

`make flow-cases` packs `tests/cases/dsp_bits_written.config`, the excerpt of 7/1
around the core block R34C31 with the output register of MULT18_0 moved to CLK1 and
the lane branch G_HPBX0600 routed onto R34C32 JCLK1, unpacks it and runs the check:

```
R34C31   MULT18_0 REG_OUTPUT_CLK   CLK1   R34C32:JCLK1   TDCC2  G_JURCPLL0CLKOS2   lane   core   g_fft[0].transform.twiddle1.multiply_ii.multiplier.multiplier
FAIL R34C31 MULT18_0 REG_OUTPUT_CLK selects CLK1 (R34C32:JCLK1 from TDCC2, lane) but g_fft[0].transform.twiddle1.multiply_ii.multiplier.multiplier is in core
check_dsp_bits: 4 MULT18X18D sites, 4 registers checked, 1 errors
```

The whole `flow-cases` target passed with the check of `e056d6a`. By hand, the same excerpt with
the select put back in the text but not in the bitstream failed with `block R34C31:
bits of MIB_R34C33:MIB2_DSP2 differ from the text configuration`, and with JCLK1 set
to a constant (`CIB.JCLK1MUX 0`) it failed with `CIB_R34C32:CIB_DSP sets JCLK1 to 0`.

## Not checked

The clock enable and reset selects, the MULT9, pre-adder and ALU54 settings other
than the ALU54 mode, the DCC clock enable and the PLL and CLKDIV behind the DCCs were
not read. Each value is proved against every single other value of its setting, not
against two settings changed together. The source printed after each DCC is not
compared with the netlist. The release runs were checked from their stored results,
not by a `make pnr-grid` that includes the new target, and no run with a mixed half
block exists to show the check passing on two domains in one block.
