# Speed 7 on seeds 5 to 8, commit c91f002

The RTL, constraints and flow of `c91f002` are those of release 1.1 (`111d2a8`). Speed
7 was placed and routed on seeds 5 to 8 from a clean clone (`make synth`, then
`make -k -j4 pnr-7-5 pnr-7-6 pnr-7-7 pnr-7-8`), router1 with the placement regions of
`flow/regions.py`. The machine carried other jobs (load average 30 to 45 on 15 cores), so
the times below are long against the release's 7 to 13 minutes of routing.

| Seed | Placer estimate, core (MHz) | Routing | Core (MHz) | Lane (MHz) |
|---|---|---|---|---|
| 5 | 90.56 | stopped after 1,967 s, 217,748 arcs left, no progress since 1,000 s | not routed | not routed |
| 6 | 94.22 | stopped after 2,429 s, 29,271 arcs left, no progress for 80,000 iterations | not routed | not routed |
| 7 | 88.94 | finished in 2,281 s | 114.35 | 101.78 |
| 8 | 96.14 | finished in 675 s | 123.84 | 100.54 |

Seeds 7 and 8 met every clock (nextpnr status 0). Seeds 5 and 6 show the stall of
known issue 3 with the regions in place: router1 rips up the same arcs over and over,
with batches of 40 to 190 s per 1,000 iterations.

`flow/congestion.py` on seed 8's routed design puts the hottest 6 × 6 tiles at X90 to 95,
Y58 to 63, DSP row 58, where the nets of lanes 1 to 3 meet (their multipliers `u_yg_*`
and `u_sq_*` and the logic around them):

```
hottest 6x6 window at X90..95 Y58..63, 132.3 per tile
   23.6 %  lanes.g_lane[1].u_lane
   15.4 %  lanes.g_lane[2].u_lane
   11.5 %  lanes.g_lane[3].u_lane
    8.0 %  lanes.g_lane[3].u_lane.u_yg_ri
```

On seed 2 of release 1.1 the hot window is the same row (X82 to 87), with lane 2 and the
FFT twiddle multipliers mixed. The multipliers of all four lanes and both FFTs share
three DSP rows, and the placer draws the lanes together around them.

What followed: the DSP cells were held to blocks of their own clock
(`runs/dsp-clocks-683c036.md`), and the floorplan regions were extended to keep each
RAM beside its register and the lanes apart (`runs/floorplan-35e624f.md`). Speed 8 was not run
on these seeds, and the checks after `timing` were not run on seeds 7 and 8.
