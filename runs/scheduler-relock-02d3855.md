# Relock at counts 1 and 2, commit 02d3855

The flywheel's missing check runs at count 3, and a strobe is judged one cycle after
the cycle in which its edge is detected. A stray strobe detected at count 2 is
therefore judged in the check's own cycle. Up to `39e2646` the check put such a stray
into the next symbol's count, so four symbols with a strobe at count 2 built a run of
three, and the relock came one symbol late, at the sixth strobe. A relock detected at
count 1 is judged at count 2, before the check, and the symbol it interrupts was not
counted missing, although the specification (Strobe and flywheel) counts it.

The check now closes the symbol with the stray judged in its own cycle, and a relock
judged before the check raises the missing count itself.

The scheduler bench gained runs with every strobe from symbol 14 on moved 3 and 4
cycles late, which puts them at detected counts 1 and 2.

| Run | `39e2646` | `02d3855` |
|---|---|---|
| `+shift=3` | FAIL, 7 missing strobes (8 expected) | PASS |
| `+shift=4` | FAIL, 9 missing, 8 stray, relock 4,612 cycles after its strobe | PASS |
| `+shift=1000`, 4097, 4150, 4223, 4224 | PASS | PASS |

A sweep of the bench over shifts 3 to 40, 4,090 to 4,100 and 4,200 to 4,230 passed
on `02d3855`, and shifts 4,606 to 4,611, which fall in the on-time window and make
no relock, fail the bench's relock count as they should. `make ci` passed
(`tb-ci` 195 s), and `tb-long`, `tb-full` and `tb-x` passed at `02d3855`.

The scheduler alone, out of context at speed 7, drops from 206.31, 210.04 and
209.42 MHz (`39e2646`, seeds 1 to 3) to 151.77, 160.51 and 157.08 MHz, above the
136.5 MHz bar. The longest path now runs from the judged strobe through the relock
term and the stray count mux into the candidate comparison (six LUT levels).
