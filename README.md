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
the flow checks on their bad inputs and the planted-fault run. `.ci/run` installs
pytest, NumPy and docutils with pip and runs `make ci`. It took 9 min 35 s at
`dd1d5ea` in a clean checkout with an empty HOME (`runs/ci-clean-checkout.md`).

The full-size work runs outside CI from a clean checkout:

| Command | Work |
|---|---|
| `make release` | everything below |
| `make pnr-grid` | place and route at speed 8 and 7 on seeds 1 to 4, with timing, crossing, interface and placement reports |
| `make tb-long` | every top-level review case |
| `make tb-full` | the full-length top-level case: 100 symbols, 1,900 active subcarriers on every port, link figures |
| `make coverage` | line coverage of `rtl/` by the top-level cases, against 90 % |
| `make gate` | top-level smoke test on the synthesized netlist |
| `make tb-x` | four-state run in Icarus after reset |
| `make stats` | ingress statistics on the model (seeds 1 to 5) |
| `make model-tests-all` | all model tests, the slow ones included |

`build/` holds every output and is never committed. Each stage reruns when the
content of its inputs changes.

The tools are those of the machine: Yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11,
ecppack, Verilator 5.046, Icarus Verilog 13 and Python 3.11 with NumPy. `.ci/run`
falls back to Debian's packages when a tool is missing, but Debian's Yosys has no
`read_slang`, so a machine without the image's Yosys cannot synthesize.

## Status

Release 1.1 is commit `111d2a8`. Every figure below comes from its release run
(`runs/release-1.1.md`), made from a clean clone of that commit, unless a row names
another commit. The commits after it changed documents, run records, the order of the
steps of `make stats`, and the placement of the multipliers with a check of their DSP
blocks, which the release's stored runs fail (known issue 4). Release 1.0 was
`741fdd7` (`runs/release-1.0.md`).

| Area | State at `111d2a8` | Source |
|---|---|---|
| Specification, interface manual, review table, pin and clock plans, floorplan | written, review rows up to DR-33 and IR-1 to IR-7, hand-off documents at the closing runs | `doc/` |
| Fixed-point model, bit-exact at every unit boundary | done, with the ingress report | `model/`, `tests/model` |
| Ingress statistics, seven scenarios, seeds 1 to 5 | false flags 0.421 % (0.675 % on the map with runs of unused tones) and MER loss 0.015 dB met, flag latency (26 of 13,063 late) and release (3 of 7,401 late) missed; seeds 6 to 10 at `c17b582`: 0.431 %, 26 of 12,959 and 4 of 7,391 | `runs/model-statistics.md` |
| Ingress report statistics | 0.095 false ranges per port and report at the default REPORT_MIN of 6, 239 of 255 carriers in the second report after their onset | `runs/model-statistics.md`, `runs/release-1.1.md` |
| Ingress report growth of the detector, tracker and host unit over `3e1142d` | 1,253 flip-flops (7.8 %), 964 LUT positions (4.2 %) and 4 block RAM (7.7 %) at `7e3de7b`, whose report RTL is the release's | `rtl/lane/README.md`, `runs/report-7e3de7b.md` |
| Top-level cases, four ports at full size | all 14 review cases, the late variant, the six report cases and the DC offset case bit-exact, every report read by the interface manual's read procedure, strobe-to-header 8,713 core cycles | `runs/release-1.1.md`, `runs/tb-cases.md` |
| Full-length run, 100 symbols at 1,900 active subcarriers per port | bit-exact, its six reports equal to the model's, 5.4044 Gb/s payload and 5.4101 Gb/s with headers of the 6.5536 Gb/s link, FIFO high water 884 of 2,048 | `runs/release-1.1.md`, `runs/tb-full-length.md` |
| Line coverage of `rtl/` by the top-level cases | 97.6 % (bar 90 %), the report coder 100 % | `runs/release-1.1.md` |
| Four-state run after reset, gate-level smoke test | pass | `runs/release-1.1.md` |
| Planted faults | 5 of 5 active rows caught | `flow/faults/table.tsv` |
| Units out of context, speed 7 | every unit above its bar, lanes 117.8 MHz lane and 143.7 MHz core | `runs/ooc-units.md` |
| Device | 61,953 TRELLIS_COMB (74 %), 52,531 TRELLIS_FF (62 %), 176 DP16KD, 96 MULT18X18D | `runs/release-1.1.md` |
| Place and route, speed 8 | every clock met, hold included, on all four seeds (core 136.4 to 145.2 MHz) | `runs/release-1.1.md` |
| Place and route, speed 7 | every clock met, hold included, on all four seeds (core 118.0 to 125.8 MHz, lane 103.7 to 112.9 MHz) | `runs/release-1.1.md` |
| Routers | router1 with placement regions routes every seed; router2 routes the seeds router1 stopped on at `741fdd7` but misses the core clock on every run | `runs/router-741fdd7.md`, `runs/pnr-bf8ee2e.md` |
| Clock crossings | listed, synchronized, and bounded in the routed delays of all eight runs | `doc/clocks.rst`, `runs/interfaces-111d2a8.md` |
| Interface timing budgets | written for every external interface, routed figures of eight runs, assumed figures marked | `doc/pins.rst`, `doc/interface.rst` |
| Bitstream | packs on every run | `runs/release-1.1.md` |
| CI from a clean checkout | passes in 9 min 35 s at `dd1d5ea`, whose RTL, testbenches and cases are those of the release | `runs/ci-clean-checkout.md` |

## Known issues

1. **Flag latency target not met.** In the model statistics 26 of 13,063 onsets are
   flagged later than four symbols (seeds 1 to 5, seven scenarios, commit `c17b582`),
   and 26 of 12,959 on seeds 6 to 10, on which nothing was tuned. Five attempts were
   made: the first register defaults (1,335 late of 8,504), tuned registers (4,077),
   the present reference with the hot spread (42), tracks that follow a hot cluster
   from symbol to symbol (2 of 8,504, but 1.34 % false flags on a map with runs of
   unused tones), and the kept rule, in which only a track renewed by a second hot
   measurement leads below A_ON. The false-flag target takes precedence, so the kept
   rule gives back some latency. Most late onsets lie at the edge of a carrier's life
   or spectrum: the last symbols of a 20 dB carrier drifting +0.5 subcarrier per symbol,
   and subcarriers 6 to 9 indices from a 40 dB narrowband carrier at 15 to 18.5 dB
   (Ingress statistics of the lane model, Tracks renewed by a second hot measurement).
   A decision-directed measurement on data tones, which could find a weak carrier
   between pilot visits, was ruled out, because a 15 dB carrier raises the decision
   error of a 1024-QAM tone at 30 dB SNR by only 3.4 dB. The lane RTL is bit-exact
   with this model in the lane testbench.
2. **Release target missed by a few events.** 3 of 7,401 ingress ends are released
   late (seeds 1 to 5, `c17b582`, worst 31 symbols), and 4 of 7,391 on seeds 6 to 10.
   Each is a store that took the leakage of a 40 dB carrier at rest, as in the first
   analysis at `148ecc4`: the subcarriers two to five indices from the carrier took
   its leakage into their channel stores while it stayed below the onset threshold
   (about 8 dB above the noise), so after the carrier ended the own and the
   interpolated residual both stayed high until the stores recovered at a quarter per
   pilot visit. Gating the store update with the shown flag (flag or hot
   spread) was tried in the model and changed nothing, because that leakage is below
   the hot threshold too (`runs/model-statistics.md`). Against the last impaired
   symbol instead of the end of the ingress, 50 of 7,477 are late at `c17b582`, all
   but one on subcarriers that still carry ingress.
3. **Router1 depends on the placement regions.** Without regions router1 stopped
   converging on speed 7 seeds 1 and 3 of `bf8ee2e` (about 178,000 and 220,000 arcs
   left and no progress), as it did on two seeds of `741fdd7`. With the regions of
   `flow/regions.py` all eight runs of the release routed in 7 to 13 minutes. The
   congestion sits in the lanes' second trimmed-mean pass (router2's congestion map,
   `runs/router-741fdd7.md`), and how much margin the regions leave against it is
   known only from these eight runs.
4. **One clock per DSP block costs core margin.** nextpnr gives the six DSP sites of
   a block one set of clock lines and times every MULT18X18D against CLK0, so where
   lane and FFT multipliers share a block the cells of the second clock are timed
   against the first, are missing from their own clock's figure and get no hold
   check. The eight release runs hold 1 to 13 such blocks each, with 1 to 24
   multipliers timed against the other clock. From `683c036` the pre-place script
   keeps the two clocks in separate blocks, `flow/check_dsp_clocks.py` fails any run
   that mixes them, and the crossing check is back to one destination period. On
   speed 7 and 8 seeds 1 and 2 no block mixes clocks, but the core clock is 8.8 to
   19.5 MHz below the release's same seeds, and speed 7 seed 1 meets it by 0.090 ns,
   on a lane FIFO RAM placed 50 columns from its register
   (`runs/dsp-clocks-683c036.md`). Seeds 3 and 4 were not run with the change.
5. **LUT positions above the aim.** The device holds 61,953 TRELLIS_COMB, 74 % of the
   LUT positions against the aim of 70 %, and 62 % of its flip-flops, under the aim of
   65 % (`111d2a8`). The lanes were rebuilt to 37,760 flip-flops and 36,604 LUT
   positions at `741fdd7` (from 51,435 and 38,765, lane unit notes, Resources by
   group), and the ingress report added 1,253 flip-flops and 964 LUT positions. The
   requirements estimate 34,400 LUTs for the estimator, tracker and equalizer of the
   four lanes. The largest lane groups left are the pipeline delays of the bin and the
   control fields and the second pass of the trimmed mean over 33 candidates.
6. **A relock can cut a frame.** A flywheel relock after count 4,096 of a symbol finds
   that symbol's header already sent as valid, and its frame is cut short by the next
   header. The specification states this, and the scheduler unit testbench covers it.
7. **Interface figures assumed for lack of data.** The DELAYF tap size (25 ps), the
   IDDRX1F setup and hold and its highest X1 rate, the skew between banks 2 and 3, the
   I/O buffer delays, the SCK clock tree delay and the digitizer and decoder figures
   and the fixed latency of the output cells (one core cycle, interface manual, Output
   link) are assumed in the interface budgets, because no public figure was found. With
   them, host read data is valid 12.4 ns after the SCK fall (`111d2a8`, speed 7
   seed 4), so above 32 MHz the host must take read data on the falling edge of SCK
   (interface manual, Host port, Timing). The host region in mid-die lengthened the
   route to the QSPI pads by 0.6 ns against `741fdd7`. Driving IO and its enable from
   registers in the I/O cells would remove up to 5.9 ns of routing from that figure.
8. **LVDS25 is written as LVDS.** nextpnr knows no `LVDS25` type and its bitstream
   writer stops on it, so the link pins carry `IO_TYPE=LVDS`, which it treats as 2.5 V
   LVDS.
9. **Statistics not run** for profiles other than 10, SNR below 30 dB and ingress
   wider than one subcarrier. The accuracy of the LLR scale was not judged.
10. **Gate-level run** covers only the three-symbol smoke case.
11. **Checks with known blind spots.** The full-length run's payload check cannot
    fail on a well-formed frame, because the slots of a frame fill the link exactly,
    and its index-order check compares pilot flags, so a swap of two data words shows
    only in the model comparison. The crossing check bounds each pair of clock
    domains by its longest path rather than each crossing. The state-write delay of
    109 lane cycles comes from the RTL's stage constants and was probed only at the
    earlier 108 (DR-31). The report reads of the testbench take report done as the
    specification's 2,890 core cycles after the lane start, and do not measure it. A
    register meant to sit beside a block RAM is placed where the placer likes: on
    speed 7 seed 2 of `bf8ee2e` (no regions) the lane output FIFO's head register
    went to the framer, and the core clock met by 0.020 ns.

