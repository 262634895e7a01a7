# Lane area on carry chains, e2c8337 and 107f09d

The device of `d69b878` did not route at 89 % of its LUT positions (`runs/release-1.3.md`),
and the lanes held 74 % of them. The largest lane groups were the second pass of the
trimmed mean and the split's comparison over the 33 candidates. A synthesis of
`lane_top` at `671705e`, grouped per register, gave the kept flags 4,934 LUT positions,
the split's comparison 3,019 and the first adder stage 2,564 over the four lanes. Each
kept flag cost about 34 positions, most of them the 12-bit select of its kind's
threshold in front of a 12-bit comparison, which Yosys cannot merge into the carry cells.

## Change

`carry_le` builds an enabled comparison, optionally with a selected threshold, from
CCU2C cells whose LUTs take the kind bit and both thresholds, and `carry_add` a sum of
two masked operands the same way (`8b806ea`). In the lane (`e2c8337`) each kept flag and
each split comparison is one seven-cell chain with its qualifier folded into the top
cell, the kept values are summed in masked pairs and then by two-input adders, and the
three unused slots and the clearing of a slot's value outside the distance are gone.
`tb/unit/carry/run.sh` checks both modules against plain arithmetic on the project's
CCU2C model and on Yosys's, and catches a wrong table bit in each of four tables. The
lane testbench is bit-exact on every case at `e2c8337`, and every planted lane fails as
before.

| Group (four lanes, `make breakdown`) | FF `671705e` | FF `e2c8337` | LUT positions `671705e` | LUT positions `e2c8337` |
|---|---|---|---|---|
| snapshot between the passes | 2,174 | 845 | 4,780 | 5,185 |
| measured list | 5,254 | 5,018 | 6,742 | 5,305 |
| first trimmed-mean pass | 1,832 | 1,716 | 4,303 | 4,162 |
| second trimmed-mean pass | 2,692 | 4,832 | 8,823 | 4,941 |
| equalizer | 4,040 | 4,028 | 6,714 | 6,623 |
| all groups | 42,767 | 43,219 | 49,850 | 44,761 |

The snapshot registers now carry the names of the comparator ports, so part of them
counts in the second pass. The full device synthesized at `e2c8337` packs into 70,775
TRELLIS_COMB (84 %) and 58,372 TRELLIS_FF (69 %), against 75,133 and 57,012 at `d69b878`,
with 184 DP16KD and 112 MULT18X18D.

## Out of context, speed 7

`make ooc UNIT=lane_top SPEED=7 SEED=n`, bars lane 102.4 MHz and core 136.5 MHz.

| Seed | Lane `73d210a` | Core `73d210a` | Lane `e2c8337` | Core `e2c8337` | Lane `107f09d` | Core `107f09d` |
|---|---|---|---|---|---|---|
| 1 | 108.67 | 154.70 | **93.16** | 152.77 | 105.33 | 162.44 |
| 2 | 112.83 | 164.34 | **98.43** | 155.76 | 104.81 | 164.39 |
| 3 | 110.23 | 152.39 | **101.85** | 157.53 | 106.89 | 149.70 |

At `e2c8337` the lane clock missed its bar on all three seeds. On seeds 1 and 2 the worst
path ran from the list queue's copy of the measured flag or the load flop through the
queue occupancy adders and the full count to the slot enables, with 3.78 ns of routing
on seed 1 between the flag at (61,48) and the controls at (32,80). On seed 3 it was the
LOG of the gain power (0.05 ns short). `107f09d` gives the controls their own copy of the
measured flag and registers the queue's empty and one-entry flags and the upper
register's count of sixteen, so the load decision takes no adder, and the lane
testbench stays bit-exact. Both bars are met on every seed, with no hold violation.
The packed lanes hold 50,448 TRELLIS_COMB and 43,255 TRELLIS_FF at `107f09d` (54,884 and
41,859 at `73d210a`, 41,823 and 37,726 at `efc1dd1`), 134 DP16KD and 72 MULT18X18D.

## Not run

The LOG path of seed 3 was not changed. The model is untouched, so the statistics were
not rerun for this change.
