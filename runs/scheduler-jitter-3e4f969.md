# Relock of a moved strobe sampled at two adjacent counts, commit 3e4f969

The edge that first samples the asynchronous strobe can lie anywhere within one core
cycle, so a strobe that has moved to a new position is detected at one of two
adjacent counts. Up to `e6a1c8f` the scheduler took the relock candidate from the
first stray and compared later strays with it by exact count, so every change of side
restarted the run of four. With the sides alternating the flywheel stayed at the old
position for good, and each symbol counted one missing and one stray strobe.

The candidate now keeps its neighbours, and a stray within one cycle either way of it
continues the run. The missing check moved from count 3 to count 1, the cycle that
judges the last count of the window, because with the check at 3 a strobe detected at
counts 2 and 3 fell on two different symbols and broke the run in the same way. With
the check at 1 no stray can be judged in the check's cycle and no relock can come
before it, so the two special cases of `02d3855` are gone.

| Run | `e6a1c8f` | `3e4f969` |
|---|---|---|
| unit, `+shift=4 +sides=-+` (counts 2/3) | FAIL, 0 relocks, missing pulses in symbols 14 to 29, 8 errors | PASS |
| unit, `+shift=4 +sides=+--++++--+-+` | FAIL, 8 errors | PASS |
| unit, `+shift=-4`, both patterns (counts 4,602/4,603) | FAIL, 8 errors each | PASS |
| unit, `+shift=3 +sides=-+` (counts 1/2) | FAIL, 8 errors | PASS |
| unit, the seven runs without sides | PASS | PASS |
| `tb_relock_alternate`, `tb_relock_irregular` | FAIL, 0 relocks, 1 expected, 14 errors each | PASS |

The two planted copies of `make -C tb/unit/host relock`, one matching strays at the
candidate's own count and one closing a symbol at count 3, fail as required.
A sweep of the bench without sides over shifts 3 to 40, 4,090 to 4,100, 4,200 to 4,230,
1,000, 2,350, 3,143 and 4,600 to 4,603 passed on `3e4f969`.

The control units out of context at speed 7 (`make -C tb/unit/host timing` netlist,
seeds 1 to 3) give a core clock of 157.60, 158.38 and 157.63 MHz against 151.77, 160.51
and 157.08 MHz at `02d3855` (bar 136.5 MHz). The longest path after placement starts
at a map RAM read of the host, no longer in the scheduler.

Not covered: a strobe whose two counts straddle the window edge (4,603 and 4,604) has
no case, and the specification gives no outcome beyond the window's own rule. The top
level runs counts 3,141 and 3,142 only, and the counts near the check and the window
are run in the unit bench alone. The placement of the pin edge 0.1 ns from a core edge
relies on zero delay on the strobe input in simulation.
