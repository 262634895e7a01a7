# Full place and route of the host and window timing changes, commit 8db3be5

After speed 7 seed 1 of `741fdd7` missed the core clock by 0.124 ns on the host's
read return, three changes were made: the host takes its clear-on-read snapshot from
the held read data a cycle after the return (`d7b3aad`), the symbol window compares
its sample count with the window start a cycle ahead (`d7b3aad`), and the host's two
read mux stages load in every cycle instead of on a state enable (`8db3be5`). Each
equals the previous logic cycle for cycle, and the host unit testbench, the port front
end testbench and `tb_ci` passed with them. Commit `8db3be5` was placed and routed
from a clean clone on four seeds of each grade, with the release checks running
beside it.

| Clock | Target (MHz) | 8/1 | 8/2 | 8/3 | 8/4 | 7/1 | 7/2 | 7/3 | 7/4 |
|---|---|---|---|---|---|---|---|---|---|
| core | 102.4 | not routed | 126.60 | not routed | not routed | not routed | 95.90 | not routed | not routed |
| lane | 76.8 | | 123.56 | | | | 109.52 | | |
| worst setup slack (ns) | | | 1.865 | | | | −0.663 | | |
| arcs left when stopped | | 241,256 | | 77,450 | 136,303 | 221,179 | | 222,899 | 468 |
| routing time when stopped (s) | | 877 | 690 | 1,375 | 1,274 | 1,337 | 617 | 1,512 | 1,387 |

Speed 8 seed 2 met every clock, with no hold violation and the crossing check passing.
Speed 7 seed 2 missed the core clock on a symbol buffer that the placer put at the
right edge, between port 1's window at the left edge and the FFT pair that reads it:

```
clk-to-q  5.05  5.05 Source g_port[1].front.u_window.buffer.0.0.DOB0
routing   3.93  8.98 Net ... (96,22) -> (18,23)
setup     0.00 10.43 Source g_fft[0].transform.input_im_TRELLIS_FF_Q_1.DI
```

The same buffer read was also the slowest core path of speed 8 seed 2 (7.90 ns). The
other six runs had stopped converging in the router: their remaining arcs stayed
between 220,000 and 240,000 on three of them, and 7/4 spent 583 s on its last 1,000
iterations with 468 arcs left. At `741fdd7` two of eight runs behaved the same way.
They were stopped after 880 to 1,510 s of routing, because the release had to be
fixed on a commit with a complete run.

The changes were withdrawn at `978b223`, so the head's sources are those of
`741fdd7`, and release 1.0 is that commit. This was the third attempt at speed 7,
after `1119b3d` (core 92.5 and 94.1 MHz) and `741fdd7` (met on seed 3, 101.13 MHz on
seed 1). What limits it is listed in the README's known issues: the read of a symbol
buffer block RAM whose 5.05 ns clock to output leaves little of the cycle when the
placer separates it from its reader, the host's read return across the die, and
routing that does not converge on about half of the seeds at 73 % of the LUT
positions. A fabric register on the buffer's read data, or the block RAM's own output
register, is the next step for the first.
