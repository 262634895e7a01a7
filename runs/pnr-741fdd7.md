# Full place and route of the rebuilt lanes, commit 741fdd7

Commit `741fdd7` carries the rebuilt lanes (first pass of the trimmed mean as running
sums, no candidate copy, hot-cluster tracks) and the speed 7 changes withdrawn at
`4b7df9a` (host status copies, FFT delay-line output stage, lane timing changes). It
was placed and routed from a clean clone, four seeds of each grade side by side
(`make -k pnr-grid SEEDS="1 2 3 4" SPEEDS="8 7"`), on a machine also running the
release checks.

| Clock | Target (MHz) | 8/1 | 8/2 | 8/3 | 8/4 | 7/1 | 7/2 | 7/3 | 7/4 |
|---|---|---|---|---|---|---|---|---|---|
| core | 102.4 | 117.18 | 124.73 | stopped | 109.30 | 101.13 | stopped | 105.27 | 93.91 |
| lane | 76.8 | 124.18 | 90.11 | | 91.57 | 104.69 | | 80.34 | 80.10 |
| capture, lowest of four | 204.8 | 452.9 | 453.3 | | 366.6 | 354.1 | | 369.7 | 348.0 |
| sck | 50.0 | 165.6 | 184.6 | | 178.1 | 162.3 | | 159.2 | 146.2 |
| worst setup slack (ns) | | 1.230 | 1.747 | | 0.615 | −0.124 | | 0.265 | −0.884 |
| SA placement / routing (s) | | 742 / 1,211 | 816 / 1,498 | | 779 / 1,351 | 548 / 1,603 | | 1,001 / 1,357 | 875 / 2,671 |

No routed run reported a hold violation, and the crossing check passed on every
routed run. Speed 8 met every clock on seeds 1, 2 and 4, and speed 7 on seed 3. The
device holds 60,811 TRELLIS_COMB (73 %), 52,765 TRELLIS_FF (63 %), 172 DP16KD (83 %)
and 96 MULT18X18D, against 62,804, 65,895 and 152 at `1119b3d`. Every run was placed.
Speed 8 seed 3 and speed 7 seed 2 were stopped while routing, after about 2,100 s of
the router with 221,000 and 208,000 arcs left and overuse no longer falling, to give
their cores to the next commit. Speed 7 seed 4 missed the core clock (93.91 MHz) on
port 3's window start comparison, whose logic the placer put mid-die: 9.15 ns of the
10.65 ns path is routing, from the window input at (9,85) to (55,56) and back to
(19,85).

Speed 7 seed 1, the committed seed, missed the core clock by 0.124 ns on the host's
read return:

```
clk-to-q  0.46  0.46 Source registers.op_addr_TRELLIS_FF_DI.Q
routing   2.47  2.93 Net ... (70,45) -> (20,45)
routing   3.14  6.86 Net registers.return_word_... (20,45) -> (70,40)
logic     0.40  9.07 Source ... CCU2C ...            (the snapshot's negation)
setup     0.00  9.89 Source ... TRELLIS_FF_Q.DI
2.39 ns logic, 7.49 ns routing
```

The returned word picks the map entry of the port being read near the map RAMs at
the left edge and runs on into the adder that negates the clear-on-read snapshot.
The slowest core paths of the runs that met the clock were the host read mux's stage
enable from the request synchronizer (speed 7 seed 3, 9.50 ns, 8.00 ns of it
routing), the symbol window's start comparison of port 3 (speed 8 seed 4, 9.15 ns)
and a framer nibble register (speed 8 seed 2, 8.02 ns).

Commit `d7b3aad` takes the snapshot from the held read data a cycle after the return
and compares the window's sample count with its start a cycle ahead, and `8db3be5`
lets the host's read mux stages load in every cycle without the enable. Their runs
are in the record of that commit.

![placement, speed 8 seed 1](pnr-741fdd7-speed8-seed1.png)

![placement, speed 7 seed 1](pnr-741fdd7-speed7-seed1.png)

Colours: ports 0 to 3 red, orange, yellow and lime at the left edge, FFT 0 green, FFT 1
cyan, lanes blue, framer purple, host magenta.

## Runs stopped on the way to this commit

Four earlier grids of the rebuild were stopped before routing, each because the next
commit made it obsolete. Their figures are the placer's and the synthesis's.

| Commit | Change | TRELLIS_COMB | TRELLIS_FF | DP16KD | Why stopped |
|---|---|---|---|---|---|
| `ccfe60b` | candidate copy and late control fields in block RAM | 65,216 (78 %) | 54,721 (65 %) | 204 (98 %) | running sums replaced the copy |
| `186e61e` | first pass as running sums | 60,442 (72 %) | 52,221 (62 %) | 168 (81 %) | the lane unit out of context showed the sequence RAM's output limiting the lane clock (`9760863`) |
| `9c7682b` | hot-cluster tracks, first rule | | | | the final track rule came the same hour |
| `8551497`, `eb6e498` | final track rule, status read case | | | | a weaker lead could shorten a track (DR-33, `741fdd7`) |
