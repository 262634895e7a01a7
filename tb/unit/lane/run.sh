#!/usr/bin/env bash
# lane unit testbench: vectors from the lane model, Verilator build and run under build/lane
set -euo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
out="$root/build/lane/sim"
mkdir -p "$out"

python3 "$root/tb/unit/lane/gen_vectors.py" "$out/vectors.txt" "$@"
python3 "$root/tb/unit/lane/gen_vectors.py" "$out/vectors_reset.txt" --reset 12 "$@"
python3 "$root/tb/unit/lane/gen_vectors.py" "$out/vectors_reset_valid.txt" --reset 12 --reset-valid "$@"
python3 "$root/tb/unit/lane/gen_vectors.py" "$out/vectors_registers.txt" --registers --seed 2 --symbols 28 "$@"
python3 "$root/tb/unit/lane/gen_vectors.py" "$out/vectors_reference.txt" --case "$root/tests/cases/lane_reference.json"

# the testbench built on a given copy of the lane unit, into its own folder
build() {
  verilator --cc --exe --build -j 4 -O2 --assert -Wno-fatal -Wno-lint -Wno-style \
    --top-module lane_top -Mdir "$1" \
    -GTABLE_DIR="\"$root/rtl/tables\"" \
    "$root/rtl/common/kinvara_pkg.sv" "$root/rtl/common/sync_bit.sv" "$root/rtl/common/pulse_sync.sv" \
    "$root/rtl/common/dsp_product.sv" "$root/rtl/common/carry_le.sv" "$root/rtl/common/carry_add.sv" \
    "$root/tb/primitives/CCU2C.sv" "$root/tb/primitives/MULT18X18D.sv" "$root/tb/primitives/DP16KD.sv" \
    "$root/rtl/lane/lane_delay.sv" "$root/rtl/lane/lane_delay_ram.sv" "$root/rtl/lane/lane_rom.sv" "$root/rtl/lane/lane_log.sv" \
    "$root/rtl/lane/lane_reorder.sv" "$root/rtl/lane/lane_fifo.sv" "$2" "$root/rtl/lane/lane_report.sv" \
    "$root/rtl/lane/lane_top.sv" "$root/tb/unit/lane/lane_tb.cpp" > "$1.log" 2>&1 \
    || { tail -30 "$1.log"; exit 1; }
}

build "$out/obj" "$root/rtl/lane/lane_unit.sv"
sim="$out/obj/Vlane_top"

# copies of the lane unit without one rule each, built beside the first runs: the floor
# never lifted by the index's own T, a release from the interpolated store always to
# R + TRIM_BIAS, a rise taken as shared where a pair member rises alone, a weight that
# takes the whole spread as the LLR scale does, and one that caps the spread where R is missing
sed 's/lifted_e2 || own_e2 ?/lifted_e2 ?/' "$root/rtl/lane/lane_unit.sv" > "$out/lane_unit_no_own_rise.sv"
grep -q "r_floor_e3 <= lifted_e2 ? " "$out/lane_unit_no_own_rise.sv"
sed 's/freed \&\& !reloaded ?/freed ?/' "$root/rtl/lane/lane_unit.sv" > "$out/lane_unit_no_reload_t.sv"
grep -q "t_new_e0 <= freed ? r_freed_t4" "$out/lane_unit_no_reload_t.sv"
sed 's/ \&\& !(level_t0 >= signed.({2.b0, r_t0}))//' "$root/rtl/lane/lane_unit.sv" > "$out/lane_unit_no_alone.sv"
grep -q "shared_t1 <= mixed_t0 && !f_t0 && pair_t0 < signed.({2.b0, r_t0});" "$out/lane_unit_no_alone.sv"
sed "s/wq = (20'(q_weight_e8)/wq = (20'(q_e8)/" "$root/rtl/lane/lane_unit.sv" > "$out/lane_unit_no_weight_cap.sv"
grep -q "wq = (20'(q_e8) + 20'sd8192)" "$out/lane_unit_no_weight_cap.sv"
sed 's/weight_floor_e6 <= has_r_e5 \&\& /weight_floor_e6 <= /' "$root/rtl/lane/lane_unit.sv" > "$out/lane_unit_cap_without_r.sv"
grep -q "weight_floor_e6 <= on_bound_e5 <" "$out/lane_unit_cap_without_r.sv"

build "$out/obj_no_own_rise" "$out/lane_unit_no_own_rise.sv" &
no_own_rise_build=$!
build "$out/obj_no_reload_t" "$out/lane_unit_no_reload_t.sv" &
no_reload_t_build=$!
build "$out/obj_no_alone" "$out/lane_unit_no_alone.sv" &
no_alone_build=$!
build "$out/obj_no_weight_cap" "$out/lane_unit_no_weight_cap.sv" &
no_weight_cap_build=$!
build "$out/obj_cap_without_r" "$out/lane_unit_cap_without_r.sv" &
cap_without_r_build=$!
vectors="$out/vectors.txt"

echo "clean run"
"$sim" "$vectors" 0 +verilator+error+limit+1000 | tee "$out/clean.log"
grep -qx PASS "$out/clean.log"

# the checks must catch a wrong expected word and an early lane start
echo "planted mismatch"
if "$sim" "$vectors" 1 > "$out/planted.log"; then
  echo "FAIL: planted mismatch not caught"; exit 1
fi
grep -E "^(port|words)" "$out/planted.log"

echo "early lane start"
"$sim" "$vectors" 2 +verilator+error+limit+1000 > "$out/early.log" 2>&1 || true
grep -m 1 "in flight" "$out/early.log"
grep "early lane start" "$out/early.log"
grep -qx PASS "$out/early.log"
echo "registers off their defaults"
"$sim" "$out/vectors_registers.txt" 0 | tee "$out/registers.log"
grep -qx PASS "$out/registers.log"

# band edges, dense and sparse measured indices, flagged neighbourhoods, map swaps and
# lane starts right after the previous symbol's last word
echo "directed reference case"
"$sim" "$out/vectors_reference.txt" 0 | tee "$out/reference.log"
grep -qx PASS "$out/reference.log"
gap=$(sed -n 's/^symbol 10: index 0 issued \([0-9]*\) lane cycles.*/\1/p' "$out/reference.log")
if [ -z "$gap" ] || [ "$gap" -gt 133 ]; then
  echo "FAIL: symbol 10 does not start within three cycles of the previous last word"; exit 1
fi

# a lane without the reference floor differs in its words, never in its state
echo "planted lane without the reference floor"
python3 "$root/tb/unit/lane/gen_vectors.py" "$out/vectors_no_floor.txt" --symbols 8 --floor 65536
if "$sim" "$out/vectors_no_floor.txt" 0 > "$out/no_floor.log"; then
  echo "FAIL: lane without the reference floor not caught"; exit 1
fi
grep -E "^words checked [0-9]+, mismatches [1-9]" "$out/no_floor.log"
grep -E "^state entries checked [0-9]+, mismatches 0$" "$out/no_floor.log"

# a lane that trims pilots and unused tones against one mean differs in its state
echo "planted lane with one trim for both kinds"
python3 "$root/tb/unit/lane/gen_vectors.py" "$out/vectors_one_trim.txt" --one-trim
if "$sim" "$out/vectors_one_trim.txt" 0 > "$out/one_trim.log"; then
  echo "FAIL: lane with one trim for both kinds not caught"; exit 1
fi
grep -E "^state entries checked [0-9]+, mismatches [1-9]" "$out/one_trim.log"

# a lane whose floor is never lifted differs in its words only, and one released to R
# without the trim bias in its state
echo "planted lane without the lifted floor"
python3 "$root/tb/unit/lane/gen_vectors.py" "$out/vectors_no_lift.txt" --common-rise 1048576
if "$sim" "$out/vectors_no_lift.txt" 0 > "$out/no_lift.log"; then
  echo "FAIL: lane without the lifted floor not caught"; exit 1
fi
grep -E "^words checked [0-9]+, mismatches [1-9]" "$out/no_lift.log"
grep -E "^state entries checked [0-9]+, mismatches 0$" "$out/no_lift.log"

# a lane without the ceiling on T keeps the high T of the first symbols in its words
echo "planted lane without the ceiling on T"
python3 "$root/tb/unit/lane/gen_vectors.py" "$out/vectors_no_ceiling.txt" --common-fall 1048576
if "$sim" "$out/vectors_no_ceiling.txt" 0 > "$out/no_ceiling.log"; then
  echo "FAIL: lane without the ceiling on T not caught"; exit 1
fi
grep -E "^words checked [0-9]+, mismatches [1-9]" "$out/no_ceiling.log"
grep -E "^state entries checked [0-9]+, mismatches 0$" "$out/no_ceiling.log"

# a lane that clamps T to the ceiling takes an index's own excess over the fall out of its words
echo "planted lane with T clamped to the ceiling"
python3 "$root/tb/unit/lane/gen_vectors.py" "$out/vectors_clamped.txt" --clamped
if "$sim" "$out/vectors_clamped.txt" 0 > "$out/clamped.log"; then
  echo "FAIL: lane with T clamped to the ceiling not caught"; exit 1
fi
grep -E "^words checked [0-9]+, mismatches [1-9]" "$out/clamped.log"
grep -E "^state entries checked [0-9]+, mismatches 0$" "$out/clamped.log"

echo "planted lane released without the trim bias"
python3 "$root/tb/unit/lane/gen_vectors.py" "$out/vectors_no_bias.txt" --trim-bias 0 --common-rise 1048576
if "$sim" "$out/vectors_no_bias.txt" 0 > "$out/no_bias.log"; then
  echo "FAIL: lane released without the trim bias not caught"; exit 1
fi
grep -E "^state entries checked [0-9]+, mismatches [1-9]" "$out/no_bias.log"

# a lane whose reference never splits the kinds differs after a channel turn
echo "planted lane without the split by kind"
python3 "$root/tb/unit/lane/gen_vectors.py" "$out/vectors_no_split.txt" --case "$root/tests/cases/lane_reference.json" --no-split
if "$sim" "$out/vectors_no_split.txt" 0 > "$out/no_split.log"; then
  echo "FAIL: lane without the split by kind not caught"; exit 1
fi
grep -E "^state entries checked [0-9]+, mismatches [1-9]" "$out/no_split.log"

# a lane that splits from one tone on the means of the kinds takes a rise of part of the
# pilots for a channel change
echo "planted lane splitting on the means of the kinds"
python3 "$root/tb/unit/lane/gen_vectors.py" "$out/vectors_split_on_means.txt" --case "$root/tests/cases/lane_reference.json" --split-on-means
if "$sim" "$out/vectors_split_on_means.txt" 0 > "$out/split_on_means.log"; then
  echo "FAIL: lane splitting on the means of the kinds not caught"; exit 1
fi
grep -E "^state entries checked [0-9]+, mismatches [1-9]" "$out/split_on_means.log"

# islands of active subcarriers between runs of unused tones, turned and with ingress on
# an island; a lane that never takes a rise as shared by the pair differs after the turn
echo "islands case"
python3 "$root/tb/unit/lane/gen_vectors.py" "$out/vectors_islands.txt" --case "$root/tests/cases/lane_islands.json" --no-separation
"$sim" "$out/vectors_islands.txt" 0 | tee "$out/islands.log"
grep -qx PASS "$out/islands.log"

# lone active indices whose only measured neighbour within 64 is a hot unused tone two or
# three away, from symbol 10, so they have a spread and no R. The lane then forms R from that
# tone alone, and A_ON 4 puts R + A_ON below the spread, where a cap without R would show
echo "spread without a reference"
python3 "$root/tb/unit/lane/gen_vectors.py" "$out/vectors_lone.txt" --case "$root/tests/cases/lane_lone_spread.json" \
  --no-separation --a-on 4
"$sim" "$out/vectors_lone.txt" 0 | tee "$out/lone.log"
grep -qx PASS "$out/lone.log"

echo "planted lane without the shared rise"
python3 "$root/tb/unit/lane/gen_vectors.py" "$out/vectors_no_shared.txt" --case "$root/tests/cases/lane_islands.json" --no-shared
if "$sim" "$out/vectors_no_shared.txt" 0 > "$out/no_shared.log"; then
  echo "FAIL: lane without the shared rise not caught"; exit 1
fi
grep -E "^state entries checked [0-9]+, mismatches [1-9]" "$out/no_shared.log"

# each planted copy must fail on the vectors of the model with its rule
echo "planted lane unit without the own rise"
wait "$no_own_rise_build"
if "$out/obj_no_own_rise/Vlane_top" "$vectors" 0 > "$out/no_own_rise.log"; then
  echo "FAIL: lane unit without the own rise not caught"; exit 1
fi
grep -E "^words checked [0-9]+, mismatches [1-9]" "$out/no_own_rise.log"
grep -E "^state entries checked [0-9]+, mismatches 0$" "$out/no_own_rise.log"

echo "planted lane unit releasing every reload to R + TRIM_BIAS"
wait "$no_reload_t_build"
if "$out/obj_no_reload_t/Vlane_top" "$out/vectors_islands.txt" 0 > "$out/no_reload_t.log"; then
  echo "FAIL: lane unit releasing every reload to R + TRIM_BIAS not caught"; exit 1
fi
grep -E "^state entries checked [0-9]+, mismatches [1-9]" "$out/no_reload_t.log"

echo "planted lane unit sharing the rise of a pair member alone"
wait "$no_alone_build"
if "$out/obj_no_alone/Vlane_top" "$out/vectors_islands.txt" 0 > "$out/no_alone.log"; then
  echo "FAIL: lane unit sharing the rise of a pair member alone not caught"; exit 1
fi
grep -E "^state entries checked [0-9]+, mismatches [1-9]" "$out/no_alone.log"

echo "planted lane unit weighting by the whole spread"
wait "$no_weight_cap_build"
if "$out/obj_no_weight_cap/Vlane_top" "$vectors" 0 > "$out/no_weight_cap.log"; then
  echo "FAIL: lane unit weighting by the whole spread not caught"; exit 1
fi
grep -E "^words checked [0-9]+, mismatches [1-9]" "$out/no_weight_cap.log"
grep -E "^state entries checked [0-9]+, mismatches 0$" "$out/no_weight_cap.log"

echo "planted lane unit capping the spread where R is missing"
wait "$cap_without_r_build"
if "$out/obj_cap_without_r/Vlane_top" "$out/vectors_lone.txt" 0 > "$out/cap_without_r.log"; then
  echo "FAIL: lane unit capping the spread where R is missing not caught"; exit 1
fi
grep -E "^words checked [0-9]+, mismatches [1-9]" "$out/cap_without_r.log"
grep -E "^state entries checked [0-9]+, mismatches 0$" "$out/cap_without_r.log"

echo "planted state entry"
if "$sim" "$out/vectors_reference.txt" 4 > "$out/reference_planted.log"; then
  echo "FAIL: planted state entry not caught"; exit 1
fi
grep -E "state [0-9a-f]+, model" "$out/reference_planted.log"

echo "planted report word"
if "$sim" "$vectors" 5 > "$out/report_planted.log"; then
  echo "FAIL: planted report word not caught"; exit 1
fi
grep -E "report write [0-9a-f]+ [0-9a-f]+, model" "$out/report_planted.log"

echo "device reset in mid-symbol"
"$sim" "$out/vectors_reset.txt" 0 | tee "$out/reset.log"
grep -qx PASS "$out/reset.log"

# the state written before the reset must not reach the valid symbol after it
echo "device reset, valid symbol after it"
"$sim" "$out/vectors_reset_valid.txt" 0 | tee "$out/reset_valid.log"
grep -qx PASS "$out/reset_valid.log"

echo "lane start while the state is cleared"
"$sim" "$out/vectors_reset.txt" 3 > "$out/clearing.log" 2>&1 || true
grep "while clearing" "$out/clearing.log"
grep -qx PASS "$out/clearing.log"

# four-state run in Icarus, and once more with the reset of the map bank register removed
echo "four-state run"
rtl=("$root/rtl/common/kinvara_pkg.sv" "$root/rtl/common/sync_bit.sv" "$root/rtl/common/pulse_sync.sv"
     "$root/rtl/common/dsp_product.sv" "$root/rtl/common/carry_le.sv" "$root/rtl/common/carry_add.sv"
     "$root/tb/primitives/CCU2C.sv" "$root/tb/primitives/MULT18X18D.sv" "$root/tb/primitives/DP16KD.sv"
     "$root"/rtl/lane/lane_{delay,delay_ram,rom,log,reorder,fifo,unit,report}.sv)
iverilog -g2012 -DTABLE_DIR="\"$root/rtl/tables\"" -o "$out/x.out" -s lane_x_tb \
  "${rtl[@]}" "$root/rtl/lane/lane_top.sv" "$root/tb/unit/lane/lane_x_tb.sv" 2> "$out/x_build.log"
vvp -n "$out/x.out" | tee "$out/x.log"
grep -qx PASS "$out/x.log"

sed 's/      bank *<= .0;//' "$root/rtl/lane/lane_top.sv" > "$out/lane_top_planted.sv"
iverilog -g2012 -DTABLE_DIR="\"$root/rtl/tables\"" -o "$out/x_planted.out" -s lane_x_tb \
  "${rtl[@]}" "$out/lane_top_planted.sv" "$root/tb/unit/lane/lane_x_tb.sv" 2> "$out/x_build.log"
if vvp -n "$out/x_planted.out" | tee "$out/x_planted.log" | grep -qx PASS; then
  echo "FAIL: unknown map bank after reset not caught"; exit 1
fi
head -1 "$out/x_planted.log"

# range coder alone: every index impaired, none, 1,024 ranges, 62 to 64 ranges, a close at
# index 2,046 followed by the end of the sweep, and random counts, with the bank read back
echo "range coder cases"
python3 "$root/tb/unit/lane/report_vectors.py" "$out/report_vectors.txt"
iverilog -g2012 -o "$out/report.vvp" -s report_tb "$root/rtl/lane/lane_report.sv" "$root/tb/unit/lane/report_tb.sv"
vvp -n "$out/report.vvp" +vectors="$out/report_vectors.txt" | tee "$out/report.log" | tail -2
grep -qx PASS "$out/report.log"
if vvp -n "$out/report.vvp" +vectors="$out/report_vectors.txt" +plant=1 | grep -qx PASS; then
  echo "FAIL: planted report word not caught"; exit 1
fi

# reorder buffer alone: a symbol never read, as after a relock that drops its lane start,
# passes, and one read in part before its bank is written again is caught
echo "reorder buffer overwrite check"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module reorder_tb -Mdir "$out/reorder" \
  "$root/rtl/lane/lane_reorder.sv" "$root/tb/unit/lane/reorder_tb.sv" > "$out/reorder_build.log" 2>&1 \
  || { tail -30 "$out/reorder_build.log"; exit 1; }
"$out/reorder/Vreorder_tb" > "$out/reorder.log" 2>&1
grep -x PASS "$out/reorder.log"
if "$out/reorder/Vreorder_tb" +plant=1 > "$out/reorder_planted.log" 2>&1; then
  echo "FAIL: reorder entry overwritten after a part read not caught"; exit 1
fi
grep -m 1 -o "reorder entry [0-9]* overwritten before it was read" "$out/reorder_planted.log"

# output FIFO against its fabric-register reference, cycle for cycle, and once with the
# output registers of its block RAMs always enabled
echo "output FIFO against its reference"
iverilog -g2012 -o "$out/fifo.vvp" -s fifo_tb "$root/rtl/lane/lane_fifo.sv" "$root/tb/unit/lane/lane_fifo_reference.sv" \
  "$root/tb/primitives/DP16KD.sv" "$root/tb/unit/lane/fifo_tb.sv"
vvp -n "$out/fifo.vvp" | tee "$out/fifo.log" | grep -v finish
grep -qx PASS "$out/fifo.log"

sed "s/\.OCEB(move)/.OCEB(1'b1)/" "$root/rtl/lane/lane_fifo.sv" > "$out/lane_fifo_planted.sv"
grep -q "OCEB(1'b1)" "$out/lane_fifo_planted.sv"
iverilog -g2012 -o "$out/fifo_planted.vvp" -s fifo_tb "$out/lane_fifo_planted.sv" \
  "$root/tb/unit/lane/lane_fifo_reference.sv" "$root/tb/primitives/DP16KD.sv" "$root/tb/unit/lane/fifo_tb.sv"
if vvp -n "$out/fifo_planted.vvp" | tee "$out/fifo_planted.log" | grep -qx PASS; then
  echo "FAIL: output register enabled on every clock not caught"; exit 1
fi
grep -m 1 mismatch "$out/fifo_planted.log"

echo "lane testbench PASS"
