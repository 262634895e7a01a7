# Kinvara

Kinvara is the FPGA image of a four-port cable upstream OFDMA receiver for the
LFE5U-85F in the CABGA756 package. Each port takes 14-bit complex baseband at
51.2 MS/s from its own digitizer over a source-synchronous LVDS link, removes the
cyclic prefix, transforms every 45 µs symbol with a 2,048-point FFT, estimates the
channel from scattered pilots, tracks the noise of every subcarrier to find and
de-weight narrowband ingress, and equalizes. Every active subcarrier leaves once per
symbol as a 32-bit word (equalized I and Q, LLR scale, ingress and pilot flags) on one
16-pair LVDS link to the node's decoder, at a fixed latency of 85 µs from the symbol
strobe.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | formats, schedule, arithmetic of every unit, resets, crossings, statistics |
| `doc/interface.rst` | pins, host port protocol, registers, map banks, resets and colliding requests |
| `doc/pins.rst` | pin and bank plan |
| `doc/clocks.rst` | clock and reset plan |
| `doc/floorplan.rst` | floorplan: fixed clock sites, unit placement, registered boundaries |
| `doc/design_review.rst` | review table: every failing case, its fix and the test or run that covers it |
| `doc/verification.rst` | top-level testbench, its cases and checks |
| `doc/units/` | unit manuals: port front end, planted faults, coverage and gate-level run |
| `rtl/*/README.md` | notes of the FFT and lane units |
| `model/README.md` | fixed-point model, scenarios, vector format and statistics |
| `runs/` | records of the runs that decided something |

## Layout

| Folder | Contents |
|---|---|
| `rtl` | synthesizable SystemVerilog, one folder per unit, and the generated tables |
| `model` | fixed-point model (Python, integer NumPy), symbol generator, statistics |
| `tb` | top-level and unit testbenches, ECP5 cell models for simulation only |
| `tests/cases` | scenarios and bad inputs that the project writes |
| `tests/model` | model tests (pytest) |
| `constraints` | generated LPF with every pin, standard and clock |
| `flow` | synthesis, place and route, and the pin, timing, DSP clock, crossing, interface and planted-fault checks |
| `runs` | run records |

## Build and test

The test command is

```
make ci
```

It runs Verilator lint of the whole RTL, the model tests, the unit testbenches, the
cell-model tests, the top-level testbench on the short CI case (bit-exact against the
model, with a planted mismatch that must be caught), synthesis of the whole design
with `synth_ecp5 -nowidelut`, the pin check, packing for `--85k --package CABGA756`,
the flow checks on their bad inputs and the planted-fault run. The steps run side by
side in one `make -j 15 --keep-going`, and each writes its output to its own log in
`build/ci/`, which is printed in full when the step fails. Only the pin check and
packing wait for synthesis, which takes most of the run. A single step can be run on
its own (`make synth`, `make unit-lane`), and `make unit-tests` runs the unit
testbenches.

`.ci/run` installs what is missing and runs `make ci`. When the Python on PATH lacks
pytest or docutils, they are installed with pip into a virtual environment in
`build/python`, because Debian's own interpreter refuses pip. At `bb19a86` it passed in
13 min 0 s from a clean clone with an empty HOME and the PATH of the base system, while
15 to 18 place and route runs of other work kept the load average at 14 to 47, and
in 11 min 23 s at `ad4e47c` at a load average of 21 to 35. The same steps run one
after another took 28 min 18 s at a load average of 8 to 29
(`runs/ci-clean-checkout.md`).

The full-size work runs outside CI from a clean checkout:

| Command | Work |
|---|---|
| `make release` | everything below |
| `make pnr-grid` | place and route at speed 8 on seeds 1 to 4 and speed 7 on seeds 1 to 8, with timing, DSP clock, crossing, interface and placement reports, the bitstream and its DSP clock selects |
| `make tb-long` | every top-level review case |
| `make tb-full` | the full-length top-level case: 100 symbols, 1,900 active subcarriers on every port, link figures |
| `make coverage` | line coverage of `rtl/` by the top-level cases, against 90 % |
| `make gate` | top-level smoke test on the synthesized netlist |
| `make tb-x` | four-state run in Icarus after reset |
| `make stats` | report, LLR scale and ingress statistics on the model (seeds 1 to 5) |
| `make model-tests-all` | all model tests, the slow ones included |

`build/` holds every output and is never committed. Each stage reruns when the
content of its inputs changes.

The tools are those of the machine: Yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11,
ecppack, Verilator 5.046, Icarus Verilog 13 and Python 3.11 with NumPy (Debian's
Python 3.13 with NumPy 2.2.4 when PATH holds only the system folders). `.ci/run`
falls back to Debian's packages when a tool is missing, but Debian's Yosys has no
`read_slang`, so a machine without the image's Yosys cannot synthesize.

## Status

Release 1.3 is commit `e2c8337` (`runs/release-1.3.md`). Release 1.2 was `efc1dd1`
(`runs/release-1.2.md`), release 1.1 `111d2a8` and release 1.0 `741fdd7`.

Main since release 1.3 changes the design as follows, each change with its record in
`runs/` and its row in the design review:

* The list controls take registered occupancy flags (`107f09d`), and CS_N clears only
  the registers that must act while SCK is stopped (`fedf7c1`).
* Three lane rules change (`4e9ae5e`, `000971e`, RTL at `3ba3ce9`): the floor is also
  lifted where *R* + TRIM_BIAS lies OWN_RISE over the index's own *T*, a reload keeps
  its fast *T* where that lies A_TRACK over *R* + TRIM_BIAS, and a rise is not shared
  where a pair member rises alone. The equalizer weight takes the hot spread no higher
  than *R* + A_ON, while the LLR scale keeps it (`8929ae9`).
* Eight faults found at the top level through the pins are mended (`f261994`,
  `02d3855`, `3e4f969`): a stop of a port's forwarded clock for whole framing periods
  marks the symbol invalid, a lane start owed across a relock keeps its own time, the
  on-time window takes two cycles either side of the locked position, a strobe still
  high at the end of the core reset is no edge, a core reset keeps each port's
  committed map in service, the buffer and reorder assertions hold across relocks, a
  stray strobe at count 1 or 2 counts in its own symbol, and a moved strobe relocks
  the flywheel at its fifth symbol whichever of two adjacent counts samples it. Each
  has a case in `make tb-ci` or in the scheduler unit bench that fails before its
  mend (design review DR-37 to DR-42, DR-44 and DR-45).
* The host logic left its placement region (`75b3794`), the QSPI target holds a region
  below its pads (`39e2646`), and the last flop of the core and lane reset
  synchronizers is copied per group of loads (`a5aff29`).

The layout of these changes is the place and route grid of `3e4f969`
(`runs/pnr-3e4f969.md`), and the sign-off runs were made at `3e4f969` and `12b534f`.
Later commits change tests and documents only, so the RTL of main is that of
`3e4f969`. Every figure below comes from those runs unless a row names another
commit.

| Area | State | Source |
|---|---|---|
| Specification, interface manual, review table, pin and clock plans, floorplan | written, review rows up to DR-45, IR-1 to IR-7, LR-1 to LR-17, LF-1 to LF-15 and SR-1 to SR-6; clock crossing bounds and host route figures at the routed runs of `3e4f969` | `doc/` |
| Fixed-point model, bit-exact at every unit boundary | done, with the ingress report, the trim by kind, the lifted floor, the split from eight tones, the shared rise, the lowered ceiling, the own rise, the reload *T*, the member test and the weight cap; `make model-tests-all` 228 passed and 1 expected failure at `3e4f969` (model unchanged since `75b3794`) | `model/`, `tests/model` |
| Ingress statistics, 41 scenarios and 5 from a review | false flags below 1 % on the 38 scenarios on both seed sets (0.405 % and 0.411 % over all, islands maps 0.656 % and 0.283 %), MER loss 0.006 dB and met on all 38; flag latency (4,168 of 107,067 onsets late) and release (230 of 19,884 ends late) missed; four review scenarios miss the false-flag target (known issues 25 and 26); at `000971e`, seeds 1 to 5 and 6 to 10; with the weight cap (`14a8427`) the three scenarios of carriers at rest on and within 0.03 of a bin centre lose 0.006, 0.005 and 0.004 dB of MER (1.509, 0.670 and 0.167 dB without it, seeds 1 to 5, and the same within 0.003 dB on seeds 6 to 10), while every flag, release and LLR figure stays as it was | `runs/model-statistics.md` |
| LLR scale against each word's own store error | clean words of the plain scenarios from symbol 96 within half a step at 20 to 40 dB (−0.367 to −0.434, and −0.373 to −0.434 on seeds 6 to 10); burst trains and the islands' released words within a step since `000971e`; over-confident classes on `stats_pair_cw*`, two review scenarios and index 1,024 of `stats_dc_offset` (known issues 5, 21 and 25) | `runs/model-statistics.md` |
| Top-level cases, four ports at full size | `make tb-long` passes all 23 review and report cases bit-exact at `3e4f969` (674 s), report done 2,891 core cycles after every lane start, strobe-to-header 8,713 core cycles; `make tb-ci` runs its two planted cases and the nine cases of the mends made at the top level, which pass at `12b534f` | `runs/pnr-3e4f969.md`, `runs/scheduler-jitter-3e4f969.md` |
| Full-length run, 100 symbols at 1,900 active subcarriers per port | bit-exact at `3e4f969`, its six reports equal to the model's, 5.4044 Gb/s payload and 5.4101 Gb/s with headers of the 6.5536 Gb/s link, FIFO high water 884 of 2,048, strobe-to-header 8,713 cycles | `runs/pnr-3e4f969.md` |
| Line coverage of `rtl/` by the top-level cases | 98.1 % at `12b534f` (2,303 of 2,348 lines, bar 90 %) | `runs/pnr-3e4f969.md` |
| Four-state run after reset, gate-level smoke test | both pass at `3e4f969`, 0 of 6,912 words per group differ on the netlist | `runs/pnr-3e4f969.md` |
| Planted faults | 5 of 5 caught | `flow/faults/table.tsv` |
| Control units out of context, speed 7 | core 157.60, 158.38 and 157.63 MHz on seeds 1 to 3 at `3e4f969` (bar 136.5 MHz) | `runs/scheduler-jitter-3e4f969.md` |
| Lane out of context, speed 7 | both bars met on seeds 1 to 3 with the weight cap at `8929ae9`: lane 112.30, 102.49 and 115.54 MHz, core 161.03, 147.91 and 155.59 MHz (bars 102.4 and 136.5 MHz) | `runs/lane-weight-cap.md` |
| Device | 72,430 TRELLIS_COMB (86 %), 60,714 TRELLIS_FF (72 %), 184 DP16KD (88 %), 112 MULT18X18D (71 %) | `runs/pnr-3e4f969.md` |
| Place and route, speed 8, seeds 1 to 4 | at `3e4f969` seeds 2 and 3 meet every clock, hold included, and pass every flow check (core 116.84 and 110.98 MHz, lane 116.06 and 126.74 MHz, worst slack 0.753 ns); seeds 1 and 4 reached the 12,600 s limit in router1 with 116 and 112 arcs left, so the committed seed has no routed run (known issue 23) | `runs/pnr-3e4f969.md` |
| Place and route, speed 7, seeds 1 to 8 | at `3e4f969` seeds 1 and 3 meet every clock, hold included, and pass every flow check (core 103.46 and 102.91 MHz, lane 100.56 and 100.17 MHz, slack 0.098 and 0.047 ns); seeds 2, 4, 5 and 8 miss the core clock (91.54 to 99.65 MHz) and pass every other check (known issue 27); seeds 6 and 7 reached the limit in the static placer's strict legalisation | `runs/pnr-3e4f969.md` |
| DSP blocks | one clock per block and every output register's clock select read back from the bitstream on all eight routed runs | `runs/pnr-3e4f969.md` |
| Clock crossings | listed, synchronized, and bounded in the routed delays of the eight routed runs, the device reset into the core reset copies at 9.342 ns the closest to its 9.766 ns bound | `doc/clocks.rst` |
| Interface timing budgets | every external interface, assumed figures marked; host read margins 10.0 ns setup and 3.0 ns hold at 40 to 60 % duty; CS_N pin path 1.597 to 2.188 ns against its 5.0 ns limit and CS_N set 0.775 to 1.060 ns against 1.5 ns on the eight routed runs | `doc/pins.rst`, `doc/interface.rst` |
| Bitstream | packs, and packs back to itself from its unpacked text, on all eight routed runs | `runs/pnr-3e4f969.md` |
| CI from a clean checkout | passes in 5 min 39 s at `f9111f3` from a clean clone with an empty HOME and the PATH of the base system, and in 5 min 59 s at `43a954f` beside six place and route runs | `runs/ci-clean-checkout.md` |

## Known issues

1. **Flag latency target not met.** In the model statistics 66 of 36,537 onsets are
   flagged later than four symbols over every scenario but the channel step (seeds 1
   to 5, commit `211b1b8`), and 70 of 36,712 on seeds 6 to 10; on the seven earlier
   scenarios 26 of 13,063 and 26 of 12,959 as at release 1.1. Five attempts were made
   before (the first register defaults, tuned registers, the present reference with
   the hot spread, tracks that follow a hot cluster, and the kept rule, in which only a
   track renewed by a second hot measurement leads below A_ON), and the false-flag
   target takes precedence. Most late onsets lie at the edge of a carrier's life or
   spectrum: a drifting carrier's last symbols, subcarriers 6 to 9 indices from a strong
   narrowband carrier, and on wide ingress the skirts whose INR reaches 15 dB for one
   symbol between pilot visits (`runs/model-statistics.md`).
2. **Release target missed, most on wide ingress.** 25 of 13,122 ends are released late
   on seeds 1 to 5 (`211b1b8`, worst 41 symbols) and 18 of 13,107 on seeds 6 to 10, 22 and
   9 of them on ingress four and eight subcarriers wide. The edge stores of a wide band
   take it in below A_ON, and a flagged pilot interpolated from them is now and then
   released under the ingress and reloaded with it, which keeps it flagged after the band
   ends. Five rules were tried (`runs/release-rules-0e88ad2.md`). Dropping the reload
   meets the target on every scenario but raises the false flags after a channel
   change from 1.2 % to 1.8 %, and the others halve the misses at a cost in late onsets,
   so the present rule stays.
3. **A common channel change delays onsets.** After a 10° phase step of the whole
   channel, 119 of 1,459 onsets are flagged late (128 of 1,501 on seeds 6 to 10),
   because *R* rises with every store's error until the stores follow at a quarter per
   visit, and carriers below about 15 dB over the raised reference go unflagged. Its
   false flags meet the target since pilots and unused tones are trimmed each against
   their own mean (0.256 % and 0.267 %, against 1.182 % and 1.207 % before, at
   `17ad195`), because the risen pilots beside the guard tones are no longer trimmed
   away and flagged for good (`stats_channel_step`, `runs/model-statistics.md`).
4. **LLR scale low after bursts, steps and releases, and on quiet indices.** The scale
   is judged against each word's own store error and the true noise
   (`runs/model-statistics.md`). At `17ad195` the equalizer's floor is lifted to
   *R* + TRIM_BIAS where the neighbourhood has risen over its own *T*, and a release
   sets *T* to *R* + TRIM_BIAS, so burst-symbol words are within 0.9 step (+4.5 to
   +5.2 before) where the bursts stop by symbol 130, on longer trains since the own
   rise of `000971e` (item 14), the slow noise rise 0.00 (+2.0) and releases on
   `stats_weak` +0.18 (+1.2). The settled clean words of the plain scenarios lie 0.35 to 0.42 step low
   (bar half a step, 0.17 to 0.27 before), the words after a burst 1.1 and 3.5 steps
   low (other and own phase), after a noise step 1.7, after a release 2.0, and the
   indices quieter than their neighbourhood 5.3 (design review LF-1 and LF-4). At
   `000971e` the settled clean words lie 0.367 to 0.434 step low (seeds 1 to 5) and
   0.373 to 0.434 (seeds 6 to 10), after a release and after an ingress end 0.4 to 1.3
   steps lower than before (items 14 and 18), and the quiet indices 7.4. On seeds 6 to
   10 the words under the 17 dB narrowband carrier of `stats_weak`, which its pilot's
   visits see below A_ON on some seeds, were 1.41 steps too confident at `1c94c44` and
   are 0.86 at `000971e`. The MMSE weight takes *q*, which is log₂ SNR
   less one, as if it were log₂ SNR, so it is the weight of an SNR 3 dB lower, which
   costs MER on low-SNR words such as those of a 20 dB burst. `tests/model/test_llr_stats.py`
   keeps the older whole-run bias limit as a strict expected failure.
5. **A DC offset present from the start is never flagged.** Index 1,024's store absorbs
   the offset, so its residual is noise and its LLR scale stays 48 to 55 steps too high
   on every seed of `stats_dc_offset`. Index 1,024 should be mapped unused or excluded
   where the digitizer has an offset. A static carrier in phase with the pilots present
   before the stores load is absorbed in the same way (design review LR-12).
6. **Router1 and the annealer depend on the placement regions.** Without regions router1
   stopped converging on two seeds of `741fdd7` and `bf8ee2e`; with the regions of
   release 1.1 it stalled on speed 7 seeds 5 and 6 of `c91f002` (`runs/seeds-c91f002.md`),
   where the lanes met in DSP row 58. The regions now hold each RAM with its register
   and the DSP blocks per FFT and per lane, and all twelve runs of the release routed,
   but speed 7 seed 3 spent about 350 s of its 1,838 s of routing with about 114,000
   arcs left and little progress before it converged. Region sets that also held the
   FFT delay-line RAMs stalled nextpnr's annealer after its tenth iteration on most
   seeds (`runs/floorplan-35e624f.md`), and up to 10 block RAMs per run lie outside
   their region. The margin is known only from the runs listed here. A run that does
   not finish is stopped after `PNR_TIMEOUT` and fails.
7. **LUT positions and flip-flops above the aim.** The device of `3e4f969` holds 72,430
   TRELLIS_COMB, 86 % of the LUT positions against the aim of 70 %, 60,714 flip-flops
   (72 %, aim 65 %), 184 DP16KD (88 %) and 112 MULT18X18D (71 %), from nextpnr's
   packing report (`runs/pnr-3e4f969.md`). Release 1.3 held 70,775 (84 %) and 58,372
   (69 %), release 1.2 62,151 (74 %) and 52,878 (63 %), and `d69b878` 75,133 (89 %),
   where no run routed. The lanes grew by 13,061 LUT positions over
   release 1.2 through the trim by kind, the lifted floor, the split's comparison of
   every candidate and the pair residual of the shared rise. Since `e2c8337` the kept
   flags, the split's comparisons and the first sums of the second pass are carry
   chains with the threshold select and the qualifiers in their LUTs, which took the
   four lanes from 49,850 to 44,761 LUT positions in synthesis, bit-exact
   (`runs/lane-area-e2c8337.md`). The requirements estimate 34,400 LUTs for the
   estimator, tracker and equalizer of the four lanes, and the lanes alone take
   50,448 LUT positions out of context. The largest lane groups left are the
   equalizer, the measured list, the second pass and the pipeline delays of the bin
   and the control fields.
8. **A relock can cut a frame.** A flywheel
   relock after count 4,096 of a symbol finds that symbol's header already sent as
   valid, and its frame is cut short by the next header. Its lane start still comes at
   its own time, so the words it carried are that header's (`tb_relock_header`). A
   relock after the FFT read of the interrupted symbol has begun sets both
   FFT_SCHEDULE bits, as the interface manual states.
9. **Interface figures assumed for lack of data.** The DELAYF tap size (25 ps), the
   IDDRX1F setup and hold and its highest X1 rate, the skew between banks 2 and 3, the
   I/O buffer delays, the SCK clock tree delay, the IOLOGIC register's clock to output
   (nextpnr's fixed 0.5 ns), the digitizer and decoder figures and the fixed latency of
   the output cells are assumed in the interface budgets, because no public figure was
   found. Host read data is launched on the SCK rise a cycle ahead of the host's
   sampling rise, valid 7.0 ns and held 4.0 ns after it, all of it assumed. The read
   margins at the host (10.0 ns of setup and 3.0 ns of hold at 40 to 60 % duty) and
   the 3.5 ns IO hold asked of the host rest on the assumed SCK clock tree of 2.0 to
   4.0 ns, and a faster tree lowers the 4.0 ns hold one for one (interface manual,
   Host port, Timing). The CS_N figures of the host budget are written from route
   limits that every routed run must meet, not from measured figures (item 19).
10. **LVDS25 is written as LVDS.** nextpnr knows no `LVDS25` type and its bitstream
    writer stops on it, so the link pins carry `IO_TYPE=LVDS`, which it treats as 2.5 V
    LVDS.
11. **Gate-level run** covers only the three-symbol smoke case.
12. **Checks with known blind spots.** The full-length run's link load is a measurement
    that detects no fault of its own, because a well-formed frame fills the link
    exactly. The index-order check finds a word by the model's words of its frame, so it
    cannot see a swap of two equal words or place a word whose value is also wrong. The
    state-write delay of 109 lane cycles comes from the RTL's stage constants and was
    probed only at the earlier 108 (DR-31). The late lane-start variant of the top-level
    testbench takes the crossing two lane cycles (26,042 ps) late, more than the
    crossing bound allows, and meets the report done bounds at only two of the four lane
    start positions (2,894 cycles at the others, `runs/tb-cases.md`). tb_dr11 lies at
    one that meets them. The DSP clock bits check reads the multipliers' clock selects
    back from the bitstream, but it takes each value from nextpnr's text configuration
    and proves it only against every single other value of the setting, and it does not
    read the clock enable and reset selects (`runs/dsp-bits-d2d771b.md`). The
    multipliers' output paths appear in only 8 of 3,240 of the report's net timings.
    A device reset does not release the host IO by itself, only the next SCK or CS_N
    rise does, and a transaction cut by the reset is ignored until CS_N rises, so its
    writes are lost without a flag (interface manual, Host port, Protocol). The host
    testbenches change IO in the same time step as the SCK fall and time only the read
    data, so the 3.5 ns IO hold and the CS_N figures are not exercised.
    `make ooc UNIT=host` stops in packing since the host's IO registers sit in I/O
    cells, which need pins out of context; `make -C tb/unit/host timing` times the
    unit without them (SCK 114.08 MHz on speed 7 at `fedf7c1`). Whether
    region-held cells stay in their regions is counted by hand, not by a flow check.
    Around a clock gap the top-level bench requires the valid bits that the
    specification's Validity rules give, but it takes the sample gap from the
    deframer's own departures, so a deframer that held a sample back would move the
    expectation with it, and it lets either bit pass within two cycles of a symbol's
    span and for the second symbol after a gap that loses the lock. The relock cases
    compare the FFT bins of every valid symbol, those of the cut frames included,
    and judge no bin of an interrupted symbol, and a cut frame's words are compared
    over the slots it carried. The strobe that rises in the core reset has a
    top-level case through a PLL unlock and one through reset_n. The reorder
    buffer's assertion cannot see a lane start more than a symbol late. A core reset
    within setup of the edge that accepts a map commit may or may not take it, and
    either way leaves one whole map in both banks
    (`runs/strobe-relock-reset-f261994.md`). The relock of a moved strobe sampled at
    two adjacent counts runs at the top level at counts 3,141 and 3,142 only, and at
    the counts beside the check and the window (1 and 2, 2 and 3, 4,602 and 4,603) in
    the scheduler unit bench alone. No case puts the two counts across the window edge
    (4,603 and 4,604). Those cases place the pin edge 0.1 ns from a core edge, which
    relies on zero delay on the strobe input in simulation, and the unit bench accepts
    the missing strobe pulse anywhere in its symbol (`runs/scheduler-jitter-3e4f969.md`).

13. **Lane rules not closed.** On seeds 1 to 5 at `96707e3` the clean subcarriers
    flagged are below 1 % on every scenario, the channel step and the islands maps
    included (`runs/release-1.3.md`), while flag latency, release and the LLR bars stay
    missed (items 1, 2 and 14 to 22). The reference split by kind after a common
    rise of the pilots was merged with the lifted floor, which were measured apart
    (`runs/lane-rules-7f0aa4c.md`). The islands maps gave 65.1 % and 62.4 % false
    flags (`stats_islands12`, `stats_islands24`), because a turn flagged pilots whose
    reference holds too few of them to split and their stores froze. A rise that the
    pilots four indices away share now neither flags nor spreads where the reference
    holds a tone and fewer than eight pilots, which gives 0.523 % and 0.272 % and leaves
    every other scenario's figures as they were (seeds 1 to 5, `226bc54`, item 18).
    After a common channel change the clean
    words from symbol 96 lay 4.8 steps (10°) and 7.5 steps (45°) below their truth,
    because *T* comes down four times slower than the stores catch up, a lag older than
    the lane rules. A ceiling on *T* where the neighbourhood has fallen (`856830d`)
    brings them to 2.2 and 1.3 steps below, and item 16 lists what it leaves. The split's
    faults with lone unused tones and with wideband ingress beside the guard tones
    were fixed at `2757ed0` (design review LR-13 and LR-14), and what they leave is
    item 17.
    The lifted floor's faults on long burst trains and after a burst are items 14
    and 15. Out of context on speed 7 the lane missed the core
    bar on seed 2 at an output FIFO read register (114.56 MHz against 136.5 MHz), and
    since `b67d703` seeds 1 to 3 meet both bars (core 153.56 MHz or more, limited by
    the report RAM read, `runs/ooc-lane-b67d703.md`). The lane on carry chains of
    `e2c8337` missed the lane bar on all three seeds (93.16 to 101.85 MHz) in the list
    controls and a LOG, and `107f09d` meets both on seeds 1 to 3 (lane 104.81 to
    106.89 MHz, core 149.70 MHz or more, `runs/lane-area-e2c8337.md`). With the three
    rules of `3ba3ce9` the lane clock missed on seeds 1 and 3 and `c48ce07` missed the
    lane clock on seed 2 and the core clock on seed 3 (128.58 MHz, the report RAM read
    of item 20), and `a17c11f` meets both on seeds 1 to 3 (lane 108.84 MHz or more, core
    149.14 MHz or more, `runs/lane-rules3.md`).
    Seeds 6 to 10 were run on the lanes of `1c94c44` and `000971e`
    (`runs/model-statistics.md`). The own rise, the reload *T* and the member test of
    `4e9ae5e` and `000971e` answer items 14, 18 and 21 in part and leave what those
    items list, and the review of them found the faults of items 25 and 26.
14. **Weak burst trains and quiet indices under the own rise.** Since `000971e` the floor
    is also lifted where *R* + TRIM_BIAS lies OWN_RISE (1,536) over the index's own *T*,
    which takes the burst-symbol words of `stats_burst_train` from +2.80 to −0.63 steps
    and of the 5 to 8 dB trains of `stats_review3_burst_weak` from +2.64 to +0.18
    (seeds 1 to 5; −0.64 and +0.21 on seeds 6 to 10). A train of bursts below about
    4.5 dB is seen by neither test, and its words keep the plain floor, up to 5.1 steps
    too confident by the rules (not run). An index quieter than its neighbourhood by
    more than OWN_RISE takes the neighbourhood's noise, so the quiet indices of
    `stats_notch` lie 7.43 steps below their truth against 5.12 without the own rise
    (design review LF-14 and LF-15).
15. **The lifted floor lowers the other phases after a burst.** Four symbols after a
    burst the pilots of its phase carry it in their stores and lift the floor of the
    other three phases' words. On `stats_burst20` those words are 7.41 steps below
    their truth at four symbols after the burst, against 5.87 without the lift, and
    1.59 against 1.33 steps over the 16 symbols after it (LLR class after burst, other
    phases, seeds 1 to 5, `dbee55e`, design review LF-9). The own rise lifts them as
    well, and the class is −2.37 steps at `000971e` against −1.54 without it. No bar
    fails on it. A rise judged against the previous symbol would need a per-index
    record, which the state word has one spare bit for.
16. **The ceiling on *T* leaves the channel change low and can raise a burst's phase.**
    Where the members of the reference measure on average COMMON_FALL (1,024) below
    their own *T*, an unflagged index takes min(*T*, *R* + TRIM_BIAS) (`856830d`,
    design review LF-10 and LF-11). The clean words from symbol 96 stay 2.24 steps
    (`stats_channel_step`) and 1.25 steps (`stats_channel_step45`) below their truth
    (seeds 1 to 5), because in the 20 symbols after a change the floor is lifted to
    *R* + TRIM_BIAS while the pilots' residuals hold their stores' error before the
    update, and the lift cannot tell that from a burst in the interior of the band. No
    bar applies to these scenarios. The ceiling comes from the pilots of another phase
    than the word, so after a burst it can cap words whose own store still holds the
    burst: the own-phase words after a burst on `stats_burst_pilot` are 0.50 step
    over-confident against 0.23 before, and 1.37 with COMMON_FALL 512, which was not
    taken for that reason. A ceiling per phase would need the reference of each phase,
    which the lane does not keep.
17. **Wideband ingress against release 1.2.** The trim by kind flags more onsets of
    wideband ingress late, and releases more late, than the lane of release 1.2. On
    seeds 1 to 5 at `2757ed0` `stats_edge_wideband` has 127 of 10,787 onsets late
    against 47, and `stats_scattered_wideband` 44 of 1,332 ends late against 22. The
    lane without the split gives 125 and 44, so the split no longer adds to them
    (`runs/model-statistics.md`, reference split from eight tones). On seeds 6 to 10
    the change to the split itself costs late ends, 2 to 10 on `stats_edge_wideband`,
    33 to 50 on `stats_scattered_wideband` and 0 to 1 of 10 on `stats_edge_step`,
    whose cause was not traced. No fix was tried, and release 1.2's lane was not run
    on seeds 6 to 10 of these scenarios. The split's comparison of every candidate
    adds about 3,000 LUT positions to the four lanes (design review LR-14). With a
    turn at the onset of wideband ingress on a map of lone tones, `stats_split_turn`
    releases 103 of 577 ends late against 57 with the split of `4322be4` (design review
    LR-15, seeds 1 to 5).
18. **Released words are low after a reload.** Since `4e9ae5e` a release with the
    interpolated store smaller takes its fast *T* where that lies A_TRACK or more
    above *R* + TRIM_BIAS, which takes the after-release class of `stats_islands12` and
    `stats_islands24` from +2.50 and +1.82 steps to −0.52 and +0.42 (seeds 1 to 5;
    −0.63 and +0.56 on seeds 6 to 10). About half of all releases take the
    interpolated store, and one measurement kept only above the threshold is biased
    high, so the released words of the other scenarios lie 0.4 to 0.7 step lower than
    before (`stats_snr20` −2.18 against −1.48, design review LR-16). No bar applies.
19. **CS_N is not registered in an I/O cell.** nextpnr packs an input register only
    when the pad drives nothing else, and CS_N must set the IO registers and clear the
    transaction while SCK is stopped (interface manual, Host port, Timing). Its pin path
    into SCK and its route to the IO registers' set therefore follow the placement.
    `flow/interface_timing.py` holds them to 5.0 and 1.5 ns in every routed run, and the
    CS_N figures of the host budget are written from those limits (design review DR-36).
    Since `39e2646` the QSPI target is held in a region below its pads, and every routed
    run of `3e4f969` meets both limits (pin path 1.597 to 2.188 ns, set 0.775 to 1.060 ns,
    `runs/pnr-3e4f969.md`). Without the region the placer put the target at the bottom
    edge, and three of the four routed runs of `75b3794` missed the pin path limit
    (5.085 to 6.266 ns). Since `fedf7c1` CS_N clears only the IO registers, the cycle
    count, the output enable and the clocked flip-flop (11 loads), while the serializer,
    the command, the nibble count and the read flags are plain SCK flip-flops, cleared
    in cycles 1 to 8 or loaded before a transaction reads them
    (`runs/host-csn-fedf7c1.md`).
20. **Block RAM output registers are checked against the project's own model only.**
    Each lane output FIFO keeps its head word in the DP16KD output register since
    `b67d703`. The cell model in `tb/primitives/DP16KD.sv` loads that register from the
    read latch while OCEB is high, and was not compared with a device or with the
    vendor's simulation library. The route from the register to the framer meets the
    core clock on the nine routed runs of release 1.3. The report RAM read, with the RAM's 5.05 ns clock
    to output before a fabric register, now limits the lane's core clock out of
    context.
21. **Words under two carriers on a pilot and its pair are over-confident.** Two carriers
    on an island pilot and on its pair four indices away, in a fixed phase relation,
    cancel in the pair residual. Since `4e9ae5e` a rise is not shared when a pair member
    rises alone, so every onset of `stats_pair_cw` and `stats_pair_cw_random` is timely
    on both seed sets (5 and 3 of 40 late before, seeds 1 to 5), at a cost in false
    flags on the islands maps (`stats_islands12` 0.523 % to 0.656 %) and in false
    report ranges (0.961 to 1.528 per port and report at REPORT_MIN 6, against about
    0.1 on the other maps). The words under
    the carriers stay over-confident, +1.68 and +1.39 steps on seeds 1 to 5 and +2.32
    and +0.15 on seeds 6 to 10, and after the end +1.92 and +1.16 (+1.45 and +1.43),
    so `llr_stats` fails on both scenarios. A flagged pilot's *T* follows the smaller of
    its own and its interpolated residual while its words use its own frozen store,
    which after a turn holds the turn as well. A *T* that follows the own residual gave
    +1.05 and +0.36 in the model and was not taken into the lane (`runs/model-statistics.md`,
    design review SR-3). The member test also flags clean pilots beside a carrier that
    starts in the symbol of a turn (SR-4, item 25).
22. **The ceiling on *T* scales weak ingress as clean after a turn.** An unflagged index
    whose *T* holds its own ingress below A_ON is capped at *R* + TRIM_BIAS when the
    neighbourhood falls after a channel change, so on `stats_fall_weak` the words under
    ingress were 1.451 steps over-confident (seeds 1 to 5) against −0.068 without the
    ceiling (design review LF-12). Since `fbf45a6` *T* is lowered by the members' mean
    fall instead, and the class is 0.835 step over-confident, which passes the bar but
    stays well above its figure without the ceiling. The clean words after a turn lost
    0.36 (`stats_channel_step`) and 0.55 step (`stats_channel_step45`) with it. The
    lane has one more multiplier.
23. **The grid does not route in full within its limit.** The grid's limit is committed
    at 12,600 s, and its figures come from runs that the flow ran and judged within it.
    Of the twelve runs of `3e4f969` eight routed, and speed 8 seeds 2 and 3 and speed 7
    seeds 1 and 3 pass every check (`runs/pnr-3e4f969.md`). Speed 7 seeds 6 and 7
    never left the static placer's strict legalisation ("Strict legalising 77369
    cells") and reached the limit there, as speed 7 seeds 2 and 7 of `a5aff29` did.
    Speed 8 seeds 1 and 4 reached the limit in router1's end phase with 116 and 112
    arcs left. Router1 no longer stalls in its first phase since `a5aff29`, whose reset
    copies split the lane reset net whose 3,270 loads it had ripped up for up to an
    hour (`runs/pnr-02d3855.md`), but its end phase still takes hours on some seeds:
    speed 8 seed 3 of `3e4f969` needed 5,074 s of routing and speed 8 seed 2 of
    `a5aff29` 11,141 s, most of it for their last few hundred arcs. A rerun of speed 8
    seed 1 with `--debug-router` showed 28 % of the arcs rerouted in that phase on the
    two constant nets, which nextpnr drives from one LUT each over the whole die to the
    multipliers' RST0, SOURCEA and SOURCEB pins and to 1,860 LUT and carry inputs
    (2,299 arcs on the ground net). Constants driven locally per unit were not tried.
    The speed 8 committed seed (1) therefore has no routed run at this commit, and the
    target of every clock met on the committed seed is missed at speed 8. At `a5aff29`
    that run met every clock and passed every flow check (`runs/pnr-a5aff29.md`).
24. **The CI run rests on synthesis and fetches Python packages.** At `bb19a86` `make ci`
    passed in 13 min 0 s beside 15 to 18 place and route runs, with synthesis taking
    747 s of it against 597 s alone, while every other step finished within 429 s.
    Synthesis is a single Yosys run, so a heavier load or a larger design moves the run
    toward the twenty minutes aimed at, and running more steps side by side cannot
    shorten it. On the base system's Python, `.ci/run` installs pytest and docutils
    from PyPI, so a CI machine without network access stops there.
25. **The islands maps fail with carriers and with 45° turns.** Scenarios written by a
    review of the lane rules at `6a3148e` miss the false-flag target on seeds 1 to 5:
    carriers on the islands without a turn (`stats_review3_islands_cw`, 1.494 % and
    1.456 dB of MER loss), 45° turns (`stats_review3_islands45`, 32.911 %, because the
    allowance of the pair test does not scale with the turn) and carriers that start in
    the symbol of a 10° turn (`stats_review3_turn_onset`, 2.349 %, 1.698 % without the
    member test). Seeds 6 to 10 give 1.478 %, 32.098 % and 2.278 %. None of them was
    worked (design review SR-4 to SR-6).
26. **A drifting channel misses every target.** With the channel turning by 0.25° a
    symbol while carriers end (`stats_review3_drift_end`), 2,141 of 32,564 onsets and
    1,074 of 2,119 ends are late, 7.621 % of clean subcarriers are flagged and the MER
    loss is 6.0 dB (seeds 1 to 5, `000971e`), because the stores and *T* follow the
    drift by a quarter and an eighth per visit. The member test adds 66 late ends. It
    was not worked (design review LR-17).
27. **The speed 7 core clock has little margin.** At `3e4f969` speed 7 seeds 1 and 3
    meet every clock with 0.098 and 0.047 ns of slack, and seeds 2, 4, 5 and 8 miss the
    core clock by 0.271 to 1.160 ns (91.54 to 99.65 MHz against 102.4 MHz,
    `runs/pnr-3e4f969.md`). On every routed speed 7 run the longest core path runs from
    the host's staged operation register through the port word read mux into its
    register, with 7.96 to 9.22 ns of routing, because the mux LUTs lie between the
    host and the ports at the left edge. A read mux in two stages, each port's word
    registered first, routed no better on the grid of `a5aff29` (95.40 to 100.96 MHz
    on seven seeds, `runs/pnr-a5aff29.md`) and was not kept. No further attempt was
    made.
