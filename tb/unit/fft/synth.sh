#!/usr/bin/env bash
# fft_pair alone: synthesis, then out-of-context place and route on speed grades 8 and 7
# usage: synth.sh [seed ...]   (default seed 1; FREQUENCY in MHz, default 136.5)
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=build/fft/synth
mkdir -p "$build"
frequency=${FREQUENCY:-136.5}
seeds=("${@:-1}")

cells_bb=$(yosys-config --datdir)/ecp5/cells_bb.v

yosys -q -l "$build/yosys.log" -p "
  read_slang --top fft_pair $cells_bb rtl/fft/fft_delay.sv rtl/fft/fft_butterfly.sv \
    rtl/common/dsp_product.sv rtl/fft/fft_multiplier.sv rtl/fft/fft_twiddle.sv rtl/fft/fft_twiddle_rom.sv rtl/fft/fft_twiddle_lut.sv \
    rtl/fft/fft_pair.sv
  synth_ecp5 -top fft_pair -nowidelut -json $build/fft_pair.json
  tee -q -o $build/stat.txt stat
"

declare -A pids
for grade in 8 7; do
  for seed in "${seeds[@]}"; do
    nextpnr-ecp5 --out-of-context --85k --package CABGA756 --speed "$grade" --seed "$seed" --placer static \
      --json "$build/fft_pair.json" --freq "$frequency" --report "$build/report_${grade}_$seed.json" \
      --log "$build/nextpnr_${grade}_$seed.log" > /dev/null 2>&1 &
    pids[${grade}_$seed]=$!
  done
done

# the last frequency line is the routed one only when nextpnr succeeds
status=0
for grade in 8 7; do
  for seed in "${seeds[@]}"; do
    if wait "${pids[${grade}_$seed]}"; then
      line=$(grep -E "Max frequency for clock 'clk'" "$build/nextpnr_${grade}_$seed.log" | tail -1)
      echo "speed $grade seed $seed: ${line#*: }"
    else
      echo "speed $grade seed $seed: nextpnr failed, see $build/nextpnr_${grade}_$seed.log"
      status=1
    fi
  done
done
grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_DPR16X4|CCU2C|PFUMX|L6MUX21" "$build/stat.txt"
grep -A12 "Device utilisation" "$build/nextpnr_7_${seeds[0]}.log" | grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_RAMW" || true
exit $status
