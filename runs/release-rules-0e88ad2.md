# Release misses on wide ingress, and five rules tried against them

The operating-range scenarios of `0e88ad2` brought ingress four and eight subcarriers
wide into the statistics. On them the release target is missed far more often than on
the earlier scenarios: 22 of 1,464 ends late on seeds 1 to 5 (worst 41 symbols) against 3
of 7,401 on the seven earlier scenarios.

## Cause

Traced on `stats_wide_static`, seed 2, port 3, index 1,202 (a 35 dB band four wide at
1,200):

```
n 46 inr  40.1 F 1->1 r 7968 own +13227 int +13364
n 50 inr  18.8 F 1->0 r 7648 own  +6533 int  +2771      released with the ingress present
n 54 inr  30.7 F 0->1 r 6432 own +10920 int +11373
...                                                      ingress ends at symbol 124
n 126 .. 146  m - R = 6,000 to 6,600 at every visit      store error 19 dB above the noise
```

The stores at the edges of a wide band see the band 5 to 15 dB above the noise, below
A_ON, so they are smoothed and take part of the ingress in. Interpolated from such a
store, a flagged pilot's residual now and then falls below A_OFF while the ingress
lasts (the smaller of own and interpolated, here 12 dB below own), the index is
released, and its store is reloaded from the contaminated neighbour. After the band
ends that store keeps the index flagged until its neighbours recover, edge by edge.

## Rules tried

Each rule was applied to the lane model of `0e88ad2` and run on every statistics
scenario of that commit, seeds 1 to 5, then on seeds 6 to 10 where it was kept for
comparison. The channel step scenario (`a849a4b`, a 10° phase step of the whole channel)
was added afterwards to judge rules that drop the reload.

| Rule | Seeds | Late onsets | Late ends (worst) | Late ends, wide | False flags | Channel step, seeds 1 to 10 |
|---|---|---|---|---|---|---|
| present rule | 1–5 | 65 of 36,028 | 25 of 13,008 (41) | 22 of 1,464 | 0.407 % | 247 late onsets, 34 late ends, 1.195 % |
| present rule | 6–10 | 70 of 36,215 | 18 of 12,998 (36) | 9 of 1,475 | 0.415 % | |
| B: no reload on release | 1–5 | 78 | 0 (13) | 0 | 0.415 % | 240, 67, 1.805 % |
| B | 6–10 | 72 | 0 (11) | 0 | 0.423 % | |
| C: no interpolated residual at all | 1–5 | 67 | 3 (41) | 2 | 0.436 % | not run |
| D: reload only when own ≥ R + A_ON | 1–5 | 69 | 9 (31) | 7 | 0.411 % | 241, 33, 1.273 % |
| D | 6–10 | 68 | 9 (36) | 7 | 0.419 % | |
| I: interpolate from neighbours with H = 0 only | 1–5 | 75 | 7 (26) | 4 | 0.406 % | 258, 37, 1.27 % |
| I | 6–10 | 69 | 10 (31) | 4 | 0.415 % | |
| D and I | 1–5 | 69 | 7 (30) | 6 | 0.411 % | |
| D and I | 6–10 | 87 | 3 (17) | 0 | 0.419 % | |

Rule B meets the release target on every scenario of both seed sets, but without the
reload a store that went stale under a flag (a channel change while the index was
flagged) is never refreshed. On the channel step its false flags rise from 1.195 % to
1.805 % and its late ends double. In `lane_phase_change` (a 10° step during a carrier,
100 symbols) it adds 2.5 times the flags of the present rule after symbol 45. Rules C, D
and I each cut the late ends by half or more and give some of it back in late onsets,
and I and D and I miss the false-flag target on the channel step like the present rule.

Rule I went into the specification with the LLR rules at `7a181b5`, and its review found
that it also adds late releases on `stats_mixed` (0 to 3) and an LLR fault on
`stats_snr25`, and that the track count stands in poorly for nearness to ingress,
because a fully flagged cluster writes no count. It was withdrawn at `422e201` with the
rest of that change. The present rule stays, and the release and channel step misses
are listed in the README with these figures.

## Not run

Rule C on seeds 6 to 10 and on the channel step, the rules on the noise step of 10 dB
(`59493e9`), and any rule that marks stores as contaminated (it needs a state bit, and
the state word has one spare bit in its seven RAMs of 2,048 × 9).
