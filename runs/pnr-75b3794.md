# Place and route of 75b3794: the host logic free

`75b3794` holds the six mends of `f261994`, the weight cap in the lanes (`8929ae9`) and
the host logic out of its placement region. Its speed 8 and speed 7 runs on seeds 1 to
4, and speed 7 seeds 5 and 6, ran from a clean clone with `make synth` and
`make -k pnr-S-N`, at the committed limit of 12,600 s, eight and then ten side by side.
Synthesis gave 37,729 LUT4, 12,810 CCU2C and 60,664 TRELLIS_FF, and the device holds
72,335 TRELLIS_COMB (86 %), 60,652 TRELLIS_FF (72 %), 184 DP16KD and 112 MULT18X18D.

Clock figures in MHz from nextpnr (targets: core 102.4, lane 76.8, SCK 50), CS_N figures
in ns from `flow/interface_timing.py` (limits: pin path 5.0, set 1.5), times in seconds.

| Run | Core | Lane | SCK | Worst slack (ns) | CS_N pin | CS_N set | Checks | Placement (SA) | Routing | Total |
|---|---|---|---|---|---|---|---|---|---|---|
| 8/1 | 127.15 | 114.16 | 95.86 | 1.899 | 4.446 | 0.867 | every check passes | 877 | 2,372 | 3,714 |
| 8/4 | 109.88 | 119.23 | 101.79 | 0.663 | 5.807 | 0.912 | timing passes, interfaces fail | 910 | 3,427 | 4,793 |
| 7/4 | 108.70 | 103.43 | 89.49 | 0.564 | 5.085 | 1.069 | timing passes, interfaces fail | 670 | 2,733 | 3,850 |
| 7/5 | 112.75 | 101.32 | 80.71 | 0.895 | 6.266 | 1.197 | timing passes, interfaces fail | 836 | 1,611 | 2,834 |

No routed run reported a hold violation. The DSP clock, crossing, bitstream and DSP bits
checks passed on 8/1, which ran them all. On the others the flow stopped at the
interface check.

Speed 7 seeds 1 and 2 stayed in the static placer's strict legalisation from about 7
minutes after their start until they were stopped 39 minutes later, while the other
runs left it within a few minutes. Speed 8 seed 2 and speed 7 seed 3 routed no arc in
their first 1,660 to 1,840 s of routing (289,740 and 289,781 arcs left, 210 to 320 s per
thousand iterations, almost all with rip-up) and were stopped. When this record was
written, speed 7 seed 6 had been in router1's end phase for over an hour, with 110 to
480 arcs left after 4,949 s of routing, and speed 8 seed 3 had 23,609 arcs left after
6,112 s. Neither is counted as routed.

Freed of its region, the QSPI target was placed at the bottom edge of the die (median
row 73 to 78 of 95), while its pads are at the top edge (X71 and X76, row 0), so the
CS_N pin path into its SCK flip-flops missed the 5.0 ns limit on three of the four
routed runs. Holding the QSPI target alone in a region below its pads is the next step.
Five runs with such a region (columns 60 to 90, rows 1 to 16) all left placement within
minutes, speed 7 seed 1 included, but none had finished routing when this record was
written, so the region is not committed.

![placement, speed 8 seed 1](pnr-75b3794-speed8-seed1.png)

Colours: ports 0 to 3 red, orange, yellow and lime at the left edge, FFT 0 green, FFT 1
cyan, lanes blue, framer purple, host magenta.

## Checks of the same tree

Run from the same clone, beside the place and route runs, at `nice -n 10`:

| Target | Result |
|---|---|
| `tb-long` | all review and report cases bit-exact, 867 s |
| `tb-full` | 100 symbols at 1,900 words on every port bit-exact, 5.4044 Gb/s payload and 5.4101 Gb/s with headers, FIFO high water 884, 785, 798 and 844, strobe-to-header 8,713 cycles, report done 2,891 cycles after each of six lane starts |
| `tb-x` | 512 core cycles after reset, no unknown control output |
| `gate` | three symbols on the synthesized netlist, 0 of 6,912 words per group differ, planted sync-word error caught |
| `model-tests-all` | 228 passed, 1 expected failure |
| `coverage` | 2,297 of 2,343 lines of `rtl/` (98.0 %, bar 90 %) |
