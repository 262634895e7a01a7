# Block RAM and multiplier outputs registered, commit e931e56

Commit `e931e56` registers the symbol buffer's read data beside its block RAM
(`fa410ab`) and takes the product register of the multiplier cell for every product
of the lanes (`e931e56`), with the lane latency unchanged. Both answer paths that
limited `741fdd7` on speed 7: a block RAM output or a multiplier array followed by a
route across the die. The netlist was placed and routed from a clean clone with
router1 on speed 7 seeds 1 to 4 and on speed 8 seed 3, the two seeds on which router1
had stopped at `741fdd7`, and with router2 and `--tmg-ripup` on speed 8 seed 3 and
speed 7 seed 2 (`runs/router-741fdd7.md`). The ingress report is not in this commit.

| Clock | Target (MHz) | 7/1 | 7/2 | 7/3 | 7/4 | 8/3 | 8/3, router2 |
|---|---|---|---|---|---|---|---|
| core | 102.4 | 95.08 | 109.41 | 108.34 | stopped | 124.70 | 105.45 |
| lane | 76.8 | 101.58 | 116.80 | 100.95 | | 122.67 | 88.95 |
| capture, lowest of four | 204.8 | 323.5 | 385.5 | 327.4 | | 403.7 | 258.8 |
| worst setup slack (ns) | | −0.754 | 0.624 | 0.534 | | 1.745 | 0.281 |
| SA placement / routing (s) | | 640 / 565 | 575 / 446 | 715 / 576 | 3,359 s routing, stopped | 588 / 503 | 552 / 403 |

No run reported a hold violation. Router1 routed both seeds it had stopped on at
`741fdd7`, in a third to a half of its earlier routing time, but on speed 7 seed 4 it
still had 53,945 arcs left after 3,359 s, with no progress over the last 12 minutes,
and that run was stopped. The
lane clock, which reached 80.1 and 80.3 MHz on speed 7 seeds 3 and 4 of `741fdd7`,
now reaches 101 to 117 MHz on speed 7. Its slowest paths there had run from a fabric
flip-flop through the 3.5 ns multiplier array to another flip-flop, with 8.5 ns of
routing on two long routes. With the product register in the cell each route has a
cycle of its own.

Speed 7 seed 1 missed the core clock on the lane output FIFO:

```
clk-to-q  5.05  lanes.g_lane[1].u_fifo.mem.0.0                  (31,22)
routing   4.57  -> frames.group[1].pending_next ... LUT4         (116,27)
logic     0.42  two LUTs
setup           frames.nibble_next ... TRELLIS_FF               (116,27)
```

The FIFO's RAM output register was its head word and fed the framer 85 columns away.
Commit `bf8ee2e` holds the head word in a register beside the RAM. The slowest core
paths of seeds 2 and 3 were port 3's window input to its address decision (9.14 ns,
7.64 ns of it routing, from (8,88) to (22,78)) and the host's read select to the port
register word (9.23 ns, 7.73 ns routing, from (67,14) to (23,26)).
