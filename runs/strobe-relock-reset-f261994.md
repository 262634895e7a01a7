# Clock gaps, relocks, the strobe window and the resets, commit f261994

Six faults were found at the top level of `caf2f8b`, each through the pins. Each is
mended at its cause, and each has a top-level case in `make tb-ci` that fails on
`caf2f8b` for the fault's reason and passes on `f261994`.

| Case | Fault at `caf2f8b` | Cause | Mend |
|---|---|---|---|
| `tb_clock_gap` | a forwarded clock held for 8, 16 or 24 slots in a window left the symbol valid, with 1,899 of 1,900 words wrong | clock-present needs 64 cycles and the framing check cannot see whole pattern periods | a locked port that delivers no sample for 8 core cycles spoils the symbol whose count or window the gap falls in (specification, Validity) |
| `tb_relock_header` | a relock at counts 4,097 to 4,164 gave 22 and 32 wrong words of the cut frame on groups 1 and 3 | the lane start owed across the relock was issued at once, up to 127 cycles before the bound | the owed lane start keeps its own time through a 7-bit countdown |
| `tb_strobe_early` | a strobe one or two cycles early counted stray and missing, three cycles late was on time | the window was taken from the count at which the edge is seen, 0 to +3 cycles | counts 4,604 to 4,607 and 0, two cycles either side of the locked position |
| `tb_strobe_reset` | a strobe high at the end of the core reset locked the flywheel, 4,111 cycles to the header | the strobe synchronizer and its last value were cleared by the reset | both set by the reset, so a strobe still high is no edge |
| `tb_map_reset` | ACTIVE_COUNT read 0x076a076a after reset_n, the uncommitted entry was in service | the reset selected bank 0 and copied it over bank 1 | a committed-bank flop with no reset selects the bank at the end of any core reset |
| `tb_relock_asserts` | the window assertion fired 9,942 times and the reorder assertion 48,816 times on relocks at counts 1,000 and 193 | both assumed symbols of 4,608 cycles and every symbol read | the window check follows the scheduler's reads and skips cut or gapped symbols; a reorder entry may go unread when nothing of its bank was read before it is overwritten |

The relock case at first also failed with the FFT schedule flag set. The interface
manual (DESIGN_ERROR) has a relock that cuts an FFT read set both FFT_SCHEDULE bits,
so the bench now requires the flag in that case, and DESIGN_ERROR reads 0xC at its
end. Every other case still requires the flag clear. The new requirement was seen to
fail on a copy of `tb_relock_asserts`, whose relocks come before the FFT read.

## Checks at f261994

| Check | Result |
|---|---|
| `make ci` | every check passed in 550 s of synthesis and 11 min in all, beside place and route |
| `make tb-ci` | the eight cases pass, planted mismatches caught |
| synthesis | LUT4 37,531 (37,477 at `caf2f8b`), TRELLIS_FF 60,273 (60,241), CCU2C, DP16KD and MULT18X18D unchanged |
| scheduler out of context, speed 7 seed 1 | 206.31 MHz (204.25 MHz at `caf2f8b`) |
| port front end timing script, speed 8 and 7, seed 1 | core 165.40 and 139.35 MHz (165.29 and 139.39 MHz at `caf2f8b`) |
| host unit timing, speed 7 and 8, seed 1 | core 149.32 and 166.56 MHz (161.66 and 178.73 MHz at `caf2f8b`), limited by a framer path |

The unit benches gained cases as well: the scheduler bench requires every lane
start 128 cycles after its header and the strobe window, the port front end bench
five gaps, two drifting clocks at ±300 ppm (at most 2 cycles without a sample) and
seven relock spacings, and a reorder bench a symbol left unread and a bank read in
part. The host mend was checked by a bench outside the tree on all four ports, at a
reset in every cycle from 4 before to 8 after a decision, during a copy and with a
commit pending.

The port front end timing script failed on both commits because it read the
placer's estimate, which names a failing clock before routing. It now judges the
routed figures only, and was seen to fail on a log whose routed core figure was
edited to fail.

## Not run or left open

- A strobe seen at count 2 is judged at count 3, in the cycle of the missing check,
  so a relock to count 2 takes one more symbol than the specification's four.
- The strobe in the core reset has a top-level case through a PLL unlock only. The
  reset by reset_n ends through the same flops.
- After a gap the bench accepts up to ten further invalid symbols, as after an
  outage, while the mend gives exactly one. The relock cases run without the FFT bin
  comparison, and a cut frame is compared over the words it carried.
- The reorder check cannot see a lane start more than a symbol late.
- A core reset within setup of the edge that accepts a commit may or may not take
  that commit; both outcomes leave one whole map in both banks.
