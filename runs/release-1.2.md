# Release 1.2, commit efc1dd1

Release 1.2 is commit `efc1dd1`. Against release 1.1 it adds the noise floor below the
reference in the lane's equalizer, the host port's IO data and enable registers in the
I/O cells, every DSP block held to one clock with a check that fails a mixed block,
placement regions that keep each lane output FIFO, report RAM and twiddle ROM by its
register and reader and the DSP blocks apart per FFT pair and per lane, the report-done
measurement of the top-level testbench, the operating-range and LLR statistics, the
place and route grid over speed 7 seeds 1 to 8 and a time limit on each run.

## How it was run

A clean clone of `d2d771b` with an empty `build/` ran the prerequisites of
`make release`, two make invocations side by side after the synthesis:

```
make synth
make -k pnr-grid PNR_TIMEOUT=6000
make -k ci model-tests-all stats tb-long tb-full tb-x coverage gate
```

The machine carried other jobs in the first 15 minutes. Four runs of the grid (speed 7
seeds 1, 2, 5 and 6) were stopped about 4 minutes into placement by a mistaken process
match of another job, and were run again in the same clone with
`make -k -j4 pnr-7-1 pnr-7-2 pnr-7-5 pnr-7-6 PNR_TIMEOUT=6000`, whose input stamps
were unchanged. The grid's make therefore exited with 2 after 51 minutes, and the
reruns ended with nextpnr status 0 and every check passed. The checks took 33 minutes. `make stats` exited with 1 on its missed targets as expected.

`make gate` stopped at `d2d771b` before simulating: the gate-level testbench lacked the
four probes that the report-done measurement added to the top-level testbench
(`FAIL: tb/gate/probes.svh lacks probe_desc_index probe_report_status
probe_report_written probe_schedule_start`). Commit `efc1dd1` ties them off for the
three-symbol smoke case, which has no report symbol. It changes no other file of `rtl/`,
`flow/`, `constraints/`, `tb/` or the Makefile against `d2d771b`, so the synthesized
netlist and every place and route input are the same, and the clone was moved to
`efc1dd1` and `make gate` run again there. Every other figure below is from `d2d771b`.

## Results

| Target | Result |
|---|---|
| `ci` | every check passed: lint, documents, model tests (113 passed, 1 expected failure), unit testbenches, cell models, `tb_ci` and `tb_report_dense` with their planted mismatches and planted report-done bounds, synthesis, the pin check, packing, the flow checks on their bad inputs (crossing, DSP clock, timing, interface, host I/O register and region cases), 5 of 5 planted faults caught |
| `model-tests-all` | 118 passed, 1 expected failure (the LLR bias limit, listed) |
| `stats` | nineteen scenarios, seeds 1 to 5: flag latency 185 of 37,996 late (missed), release 41 of 13,528 late (missed), false flags 0.450 % (met overall, missed on the channel step at 1.182 %), MER loss 0.013 dB (met); LLR scale clean mean −0.59 to −0.84 steps on the plain scenarios and −2.61 on the burst scenarios (missed); report statistics 0.179 false ranges per port and report at REPORT_MIN 6, 554 of 575 carriers in the second report; every figure equal to `runs/model-statistics.md` |
| `tb-long` | all 20 review and report cases, the late lane-start variant, `dc_offset` and `tb_wide_burst` bit-exact with the model, every report read by the read procedure, report done 2,891 core cycles after the lane start on every report (2,893 in the late variant, 2,890 in `tb_report_phase`, bounds 2,890 to 2,893), strobe-to-header 8,713 core cycles |
| `tb-full` | 100 symbols, 1,900 words per symbol on every port, 5.4044 Gb/s payload and 5.4101 Gb/s with headers of 6.5536 Gb/s, FIFO high water 884, 785, 798 and 844 of 2,048, strobe-to-header 8,713 cycles on all 400 frames, its six reports read and equal to the model's, report done at +2,891 on all six |
| `tb-x` | 512 core cycles after reset, no unknown control output |
| `coverage` | 2,051 of 2,102 lines of `rtl/` (97.6 %, bar 90 %), `qspi_target.sv` 82 of 82, lowest `scheduler.sv` 90.2 % and `lane_fifo.sv` 91.9 % |
| `gate` | at `efc1dd1`: three symbols on the synthesized netlist, 0 of 6,912 words per group differ from the RTL run, planted sync-word error caught (Verilator build 503 s) |
| `pnr-grid` | every clock met, hold included, on all twelve runs: speed 8 seeds 1 to 4 (core 133.5 to 143.3 MHz) and speed 7 seeds 1 to 8 (core 114.1 to 124.0 MHz, lane 93.5 to 110.4 MHz) |
| `dsp-clocks` | no DSP block holds two clocks on any finished run, and no multiplier is timed against another clock than its own (96 DSP cells in 33 or 34 blocks, 0 errors on all twelve) |
| crossings and interfaces | 0 errors on all twelve runs (`runs/interfaces-d2d771b.md`) |
| bitstreams | ecppack packed all twelve runs |

| Clock | Target (MHz) | 8/1 | 8/2 | 8/3 | 8/4 | 7/1 | 7/2 | 7/3 | 7/4 | 7/5 | 7/6 | 7/7 | 7/8 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| core | 102.4 | 143.33 | 139.66 | 140.21 | 133.49 | 123.38 | 115.07 | 117.59 | 114.13 | 122.50 | 123.08 | 123.96 | 119.62 |
| lane | 76.8 | 127.18 | 123.27 | 113.64 | 121.68 | 109.16 | 110.38 | 109.87 | 106.07 | 103.30 | 93.48 | 108.31 | 108.94 |
| capture, lowest of four | 204.8 | 405.2 | 423.9 | 413.1 | 435.0 | 313.3 | 388.2 | 299.9 | 378.8 | 358.4 | 389.4 | 376.6 | 381.8 |
| sck | 50.0 | 181.0 | 164.5 | 190.6 | 171.6 | 152.3 | 159.9 | 157.9 | 141.7 | 155.5 | 153.6 | 151.9 | 150.4 |
| worst setup slack (ns) | | 2.414 | 2.523 | 2.461 | 2.273 | 1.659 | 1.074 | 1.260 | 1.002 | 1.601 | 1.639 | 1.697 | 1.404 |
| SA placement / routing (s) | | 699 / 580 | 762 / 516 | 929 / 472 | 734 / 493 | 546 / 595 | 626 / 427 | 781 / 1,838 | 657 / 662 | 488 / 873 | 547 / 638 | 661 / 430 | 719 / 574 |

Speed 7 seed 3 routed in 1,838 s. From about 1,100 s to 1,450 s of routing its router1
batches took up to 155 s per 1,000 arcs with about 114,000 arcs left and little
progress, the stall of known issue 6, and then it converged. The other runs routed in
7 to 15 minutes while the machine carried the checks beside them.

No run reported a hold violation. The device holds 62,151 TRELLIS_COMB (74 %), 52,878
TRELLIS_FF (63 %), 176 DP16KD (84 %), 96 MULT18X18D (61 %) and 33 IOLOGIC, as nextpnr's
packing report gives them (8/1).

## Placement

![speed 8 seed 1](pnr-d2d771b-speed8-seed1.png)
![speed 7 seed 1](pnr-d2d771b-speed7-seed1.png)

## Not run

Speed 8 was run on seeds 1 to 4 only. The DSP clock bits of the packed configurations
were not read back. Nothing was measured on hardware.
