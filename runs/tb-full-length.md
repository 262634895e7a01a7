# Full-length top-level run, commit b133174

The case `tb_full` runs 100 symbols on all four ports with 1,900 active subcarriers
each, from maps that the host port loads at boot (indices 0 to 1,899, 148 to 2,047, two
bands of 950, and 60 to 1,959 with profile 8 on its lower half). Each port carries one
to three drifting carriers, and every forwarded clock has a frequency offset (+20, −15,
+10 and −20 ppm) and a sinusoidal phase wander (0.2 to 0.5 ns). The boot writes 168,
168, 216 and 992 map entries on ports 0 to 3, the window registers of the four ports
(*W* = 56, 64, 60 and 64) and the lane registers.

It was run with

```
make tb-full TB_VERILATOR='verilator --binary --timing -j 4 -O3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_top -Itb/top -CFLAGS -O2 -o Vtb_top'
```

which is `make tb-full` with the Verilator build limited to four jobs on a shared
machine. It ran once in the working checkout at `b133174` with no local changes, and
once in a fresh clone of that commit with no `build` folder.

| Run | Simulated | Simulation wall | Target wall | Result |
|---|---|---|---|---|
| working checkout | 4,874.9 µs | 50.7 s (96 µs/s) | 58 s | pass |
| fresh clone | 4,874.9 µs | 70.4 s (69 µs/s) | 112 s, build included | pass |

The simulated time holds the boot and lock (first strobe at 288.9 µs), 100 symbols
and the pipeline to the last frame. Both runs gave the same figures.

## Result

Every slot of the 400 frames (100 symbols, four groups) equals the model, every
symbol is valid, and the FFT bins equal the model in all 100 symbols of every port.
No underrun, lane hazard or FFT schedule error was flagged, no word outside a frame
was other than idle, and every boot register read back its value.

| Port | Words per symbol | Payload | With headers | FIFO high water |
|---|---|---|---|---|
| 0 | 1,900 | 1.3511 Gb/s | 1.3525 Gb/s | 882 |
| 1 | 1,900 | 1.3511 Gb/s | 1.3525 Gb/s | 783 |
| 2 | 1,900 | 1.3511 Gb/s | 1.3525 Gb/s | 796 |
| 3 | 1,900 | 1.3511 Gb/s | 1.3525 Gb/s | 842 |
| all | 7,600 | 5.4044 Gb/s | 5.4101 Gb/s | depth 2,048 |

```
tb_full: all ports 5.4044 Gb/s payload, 5.4101 Gb/s with headers at most, link 6.5536 Gb/s (frame period 45.0000 to 45.0000 us)
tb_full: strobe to header 8713 to 8713 cycles over 400 frames (symbols 0 to 99, groups 0 to 3)
tb_full: pilot flags in index order in 400 valid frames of 400
tb_full: PASS (0 errors)
```

The link carries 6.5536 Gb/s (16 pairs at 409.6 Mb/s), so payload and headers use
82.6 % of it and the idle words fill the rest. The strobe-to-header count is 8,713
core cycles on every symbol of every group, 8,709 after the flywheel's count 0, as in
the other cases.

The high water follows the schedule. Word *j* leaves at *L* + 2·(404 + *j*) and the
last active index *i* is ready near *S* + 4*i*/3 + *P*, so the FIFO peaks at about
1,900 − (*S* − *L* − 808 + 4*i*/3 + *P*)/2 words. *P*, the lane pipeline and FIFO
crossing, is not probed. The value of 184 core cycles that fits port 0 (last index
1,899) gives 783, 797 and 842 for ports 1 to 3 (last indices 2,047, 2,027 and 1,959).
Port 0, with its band at the bottom of the index range, is the worst of the four and
leaves 1,166 of the 2,048 words free.

Sample 0 moved by +4, −3, +2 and −5 samples on ports 0 to 3 between symbols 0 and 99,
as the clock offsets predict (20 ppm over 103 symbols is 4.7 samples). The ingress
flag was set in 95 or 96 of the 100 symbols on every port, with 4,388, 4,447, 3,971 and
9,294 flagged words on ports 0 to 3. The flag timing was not judged here.

## Checks on bad inputs

Each check was made to fail once by editing a copy of the run folder and calling
`link_figures` from `tb/top/run.py` on it. The model comparison was not rerun on these
copies. Two failures were also shown through the whole script on the run folder
itself, which was restored afterwards.

| Bad input | Reported |
|---|---|
| H1 of symbol 50 on all four groups claims 2,303 words | `symbol 50: 6.5564 Gb/s with headers exceeds the 6.5536 Gb/s link`, and `group 0 symbol 50: 2303 words, the map has 1900 active` on each group |
| words 600 and 601 of group 1 symbol 20 swapped | `group 1 symbol 20: pilot flags out of index order from word 600 (index 748), 2 words` |
| slot 100 of group 3 symbol 9 set to zero | `group 3 symbol 9: 1 slots ahead of the words are not idle` |
| strobe cycle of group 2 symbol 37 one later | `group 2 symbol 37: strobe to header 8712 cycles, 8713 specified` |
| high water of port 2 set to 2,049 | `port 2: FIFO high water 2049 exceeds the depth of 2048` |
| high water line of port 3 removed | `port 3: no FIFO high water recorded` |
| run folder, high water of port 0 set to 2,049 (`run.py tb_full --check-only`) | `FAIL (1 errors)`, exit status 1 |
| run folder, `link.txt` removed (`run.py tb_full --check-only`) | `FAIL ([Errno 2] No such file or directory: ...link.txt)`, exit status 1 |

## Not checked

The closest capture edge to a core edge is 0 ps on every port, because a clock
offset sweeps the capture edges through the core edges (one crossing every 244 µs at
20 ppm). The
run relies on the testbench's placement by data, as `tb_dr11` does. The payload check
cannot fail on a well-formed frame, because 2,304 slots every 4,608 core cycles fill
the link exactly, so it guards the header's word count rather than the link. The
order check sees a lost, repeated or shifted word through the pilot flags, but a swap
of two data words shows only in the model comparison. The high water is the design's own register, read through a probe, and not a count kept
by the testbench. The late lane-start variant, missing and stray strobes, outages and
map updates were not part of this case, and `make coverage` and the gate-level run do
not include it.

## Rerun at commit 186e61e

After the lane rebuild (first pass as running sums, 128-stage pipeline), `make tb-full`
was run again in the working checkout at `186e61e`, with the default Verilator build,
on a machine busy with eight place-and-route runs. It passed with the same checks:
every slot of the 400 frames equal to the model, 1,900 words per symbol on every port,
5.4044 Gb/s payload and 5.4101 Gb/s with headers, and a strobe-to-header count of
8,713 cycles on every frame. The FIFO high water rose by two or three words on each
port (884, 786, 799 and 844), because the lane pipeline is four lane cycles shorter and
the first words of a symbol arrive earlier. The run simulated 4,874.9 µs in 220.4 s.

## Rerun at commit 58c69bc

The index order check of this run compared pilot flags, so a swap of two data words
with the same pilot state passed it, and its link rate limit could not be exceeded by
a well-formed frame. The order check now identifies every word by the model's words of
its frame and runs in every case, and the link load is printed as a measurement with
no limit (top-level cases record, Index order and link load).

`python3 tb/top/run.py tb_full` was run in the working checkout with the checks of
`58c69bc` and a testbench build whose sources differ from that commit only in comments.
It passed, with 4,874.9 µs simulated in 61.5 s:

```
tb_full: index order from the model's words in 400 valid frames, 0 words equal to no model word of their frame
tb_full: link load measured, not judged: all ports 5.4044 Gb/s payload, 5.4101 Gb/s with headers at most, link 6.5536 Gb/s (frame period 45.0000 to 45.0000 us)
tb_full: strobe to header 8713 to 8713 cycles over 400 frames (symbols 0 to 99, groups 0 to 3)
tb_full: PASS (0 errors)
```

The FIFO high water was 884, 785, 798 and 844 words on ports 0 to 3, and the six
reports were read and equal to the model's. A copy of the run folder with words 600
and 601 of group 1 symbol 20 swapped failed with `group 1 symbol 20: 2 words out of
index order, word 600 carries the word of index 749 in place of index 748`.
