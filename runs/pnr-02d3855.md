# Place and route of 02d3855: the QSPI target in its region, and the lane reset stall

`39e2646` holds the QSPI target in a region below its pads (columns 60 to 90, rows 1
to 16). Its grid started from a clean clone with `make -k pnr-grid`, and eleven of
the twelve runs left the static placer within 15 minutes, but it was stopped there for
the scheduler change of `02d3855` (`runs/scheduler-relock-02d3855.md`). The grid of
`02d3855` then ran from a clean clone with `make -k pnr-grid` at the committed limit
of 12,600 s. With `-k` each run also ran the checks after a failed one, so runs that
miss a clock have bitstreams as well.

Clock figures in MHz from nextpnr (targets: core 102.4, lane 76.8, SCK 50), CS_N figures
in ns from `flow/interface_timing.py` (limits: pin path 5.0, set 1.5), times in seconds.

| Run | Core | Lane | SCK | Worst slack (ns) | CS_N pin | CS_N set | Checks | Placement (SA) | Routing | Total |
|---|---|---|---|---|---|---|---|---|---|---|
| 8/1 | 112.85 | 116.52 | 119.10 | 0.903 | 2.463 | 0.769 | every check passes | 1,451 | 2,773 | 4,871 |
| 8/2 | 112.96 | 120.73 | 102.27 | 0.911 | 2.279 | 1.060 | every check passes | 1,637 | 2,926 | 5,185 |
| 8/4 | 117.32 | 116.95 | 105.15 | 1.240 | 2.022 | 0.696 | every check passes | 1,322 | 1,509 | 3,475 |
| 7/1 | 100.17 | 99.90 | 94.80 | −0.219 | 2.163 | 0.841 | core clock missed, other checks pass | 1,011 | 2,148 | 3,792 |
| 7/5 | 98.74 | 96.24 | 88.46 | −0.364 | 2.386 | 0.841 | core clock missed, other checks pass | 1,049 | 5,991 | 7,679 |
| 7/6 | 105.64 | 98.77 | 98.89 | 0.298 | 1.657 | 1.020 | every check passes | 975 | 2,095 | 3,710 |
| 7/7 | 93.37 | 91.89 | 99.96 | −0.946 | 1.428 | 1.069 | core clock missed, other checks pass | 1,334 | 3,685 | 5,658 |

No routed run reported a hold violation. The CS_N pin path lies within 1.428 to 2.463
ns on every routed run, against 4.446 to 6.266 ns with the QSPI target free at
`75b3794`, so the region does what it was drawn for.

Speed 7 seeds 2 and 4 were stopped by hand after 4,180 and 4,043 s of routing with
all but 2 to 3 of their 289,460 arcs still unrouted. Speed 7 seed 8 was stopped at
4,284 s with 62,951 arcs left, and speed 7 seed 3 and speed 8 seed 3 at 5,846 and
6,299 s with 102,072 and 68,475 arcs left, 135 to 380 s per thousand iterations,
once the grid of the next commit had started. None of them counts as routed.

## The lane reset stall

The log of every run starts routing the same way, and five of the twelve stayed in
that first phase for minutes to over an hour, routing about a thousand arcs per
thousand iterations while the count of unrouted arcs stood still:

| Run | End of the first phase (s of routing) |
|---|---|
| 7/1, 7/3, 7/6, 7/7, 8/1 | 20 to 66 |
| 7/5, 8/3 | 164 and 247 |
| 8/2, 8/4 | 564 and 605 |
| 7/8 | 3,805 |
| 7/2, 7/4 | never, stopped after 4,180 and 4,043 |

Speed 8 seed 2 was placed again with `--debug-router`, which gives the same placement
(289,463 arcs). Every one of the first 2,327 arcs it routed belongs to `lane_rst`,
the lane reset, with 3,270 loads (LSR pins) over the whole die from one flip-flop at
X118/Y33, for example an arc to X3/Y92. Each arc rips up wires that other arcs of
the same net had bound with another pip (3,083 rip-ups), and the search grows as the
history costs rise (20 s per thousand iterations at first, up to 430 s later). The
core reset, with 4,408 loads, gave the longest core path of 7/1 and 7/7 (9.17 and
9.89 ns of routing from `clocks.core_rst`), which missed the core clock.

The second flop of both reset synchronizers is now copied per group of loads, ten
copies of the core reset and five of the lane reset, each kept in synthesis
(`a5aff29`, clock and reset plan, Resets). Synthesis gives 887 loads on the largest
copy. Release timing is unchanged, and `make ci` passes.

![placement, speed 8 seed 1](pnr-02d3855-speed8-seed1.png)

Colours: ports 0 to 3 red, orange, yellow and lime at the left edge, FFT 0 green, FFT 1
cyan, lanes blue, framer purple, host magenta.

## Checks of the same tree

Run from `/work/main` at `02d3855` beside the place and route runs, at `nice -n 5`:

| Target | Result |
|---|---|
| `make ci` | every check passed, synthesis 316 s |
| `tb-long` | all cases pass, 698 s |
| `tb-full` | 100 symbols bit-exact, 5.4044 Gb/s payload and 5.4101 Gb/s with headers, FIFO high water 884, 785, 798 and 844, strobe-to-header 8,713 cycles, report done 2,891 cycles after each of six lane starts, 92 s |
| `tb-x` | pass, 14 s |
| `gate` | three symbols on the synthesized netlist, 0 of 6,912 words per group differ, 1,168 s |
| `coverage` | 2,298 of 2,343 lines of `rtl/` (98.1 %, bar 90 %), 1,212 s |

`model-tests-all` was not run again, because the model has not changed since
`75b3794`, where it passed (228 passed, 1 expected failure).
