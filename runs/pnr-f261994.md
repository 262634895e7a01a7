# Place and route of f261994: the host region stalls the legaliser

The grid of `f261994` (the six mends of `runs/strobe-relock-reset-f261994.md`) was run
from a clean clone with `make synth` and `make -k pnr-grid`, twelve runs side by side,
beside the top-level checks. Synthesis gave 37,531 LUT4, 12,640 CCU2C and 60,273
TRELLIS_FF, 54 LUT4 and 32 flip-flops more than `caf2f8b`.

No run left placement. Every one of the twelve reached the static placer's last step,
`Strict legalising 76973 cells`, about 14 minutes after it started, and was still in it
59 minutes later (speed 7 seeds 5 to 8, stopped then to free the machine) and 80
minutes later (the other eight, stopped then). Each nextpnr used 93 % of a core
throughout. Placement of `3ba3ce9`, whose netlist differs from this one by the
scheduler, symbol window and host mends alone, took 1,451 and 1,710 s in all on speed 8
seed 2 and speed 7 seed 3.

Two runs of the same netlist on speed 8 seed 1 found the cause:

| Run | Result |
|---|---|
| static placer, no regions | both legalisation steps done about 6 minutes after the start, HPWL 782,309 after legalising, stopped in the annealer |
| analytic placer (`--placer heap`), with the regions | `ERROR: Unable to find legal placement for cell 'registers.return_word_LUT4_Z' of type 'TRELLIS_COMB' after 51820195 attempts` |

The legaliser places a cell held in a region only on that region's sites, and rips up
other cells when none nearby is free and compatible. The host region (columns 48 to 92,
rows 28 to 56) lies in the lanes' part of the die, which is about 85 % full, so the
host's held cells and the lane cells that fill the region evict each other. The host
mend added a few LUTs to its read mux and flip-flops with a clock enable and no reset,
which was enough to tip this.

Commit `75b3794` leaves the host logic free and keeps the region for the lane report
units alone, whose RAM read registers it was drawn for (floorplan, Block RAM regions).
