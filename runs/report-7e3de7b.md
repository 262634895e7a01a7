# Ingress report, synthesis and out-of-context timing, commit 7e3de7b

Commit `7e3de7b` adds the report count to the lane state, the range coder and report
RAM of each lane, REPORT_STATUS and REPORT_MIN, and the REPORT window, and moves the
host's map read to the edge that starts the read. The figures below come from
`make synth pack breakdown`, `make ooc UNIT=lane_top SPEED=7` and
`make ooc UNIT=host SPEED=7` (static placer, seed 1), the two out-of-context runs side
by side. The lane_top run was synthesized from the tree of `2138980`, whose lane files
equal those of `7e3de7b`.

## Whole design

`build/synth/resources.txt` lists 35,117 LUT4, 9,757 CCU2C, 278 TRELLIS_DPR16X4,
54,034 TRELLIS_FF, 176 DP16KD and 96 MULT18X18D. After packing:

| Resource | `741fdd7` (release run) | `7e3de7b` |
|---|---|---|
| TRELLIS_COMB | 60,811 (73 %) | 61,913 (74 %) |
| TRELLIS_FF | 52,765 (63 %) | 54,034 (64 %) |
| DP16KD | 172 (83 %) | 176 (84 %) |

Each report RAM maps to one DP16KD through `$__PDPW16KD_`:

```
mapping memory lane_top.g_lane[0].u_report.memory via $__PDPW16KD_
```

## Detector, tracker and host unit

| Unit | Flip-flops | LUT positions | Block RAM |
|---|---|---|---|
| both at `3e1142d` | 16,012 | 22,713 | 52 |
| both at `7e3de7b` | 17,265 | 23,677 | 56 |
| growth | 1,253 (7.8 %) | 964 (4.2 %) | 4 (7.7 %) |
| growth allowed, less than | 1,601 | 2,271 | 5.2 |

The lane unit notes give the groups.

## Out of context, speed 7

| Unit | Clock | Bar (MHz) | Achieved (MHz) |
|---|---|---|---|
| lane_top | lane | 102.4 | 107.10 |
| lane_top | core | 136.5 | 156.49 |
| host | core | 136.5 | 165.43 |
| host | sck | 66.7 | 159.74 |

No run reports a hold violation. The lane unit's core clock is limited by the new
report RAM read:

```
clk-to-q  5.05  5.05 Source g_lane[1].u_report.memory.0.0.DOB9
routing   1.34  6.39 Net g_lane[1].u_report.read_word[27] (31,70) -> (28,74)
setup     0.00  6.39 Source g_lane[1].u_report.read_data_TRELLIS_FF_Q_27.M
```

The lane clock is limited by an equalizer path of lane 3 that the report does not
touch, from `g_im_e1` to its multiplier (9.34 ns, 5.38 ns routing). At `741fdd7` the
unit reached 117.32 MHz on the same seed. The host's slowest core path is the register
read mux (`general_word` into `general_late`). A first host run before the map read
change, from the tree of `2138980`, reached 153.61 MHz on the core clock.

Not run: speed 8 out of context, other seeds, and the full place and route, so the
routed bound of the new crossings (the held read address into the map and report RAM
address registers, and the report sequence number) is not yet checked.
