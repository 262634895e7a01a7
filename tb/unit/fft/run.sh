#!/usr/bin/env bash
# fft_pair against the fixed-point model in Verilator, then the same run with one expected bin
# corrupted, which must fail; ICARUS=1 adds a four-state run of the first two symbols in Icarus
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=build/fft/unit
rm -rf "$build"
mkdir -p "$build"

rtl=(rtl/fft/fft_delay.sv rtl/fft/fft_butterfly.sv rtl/common/dsp_product.sv rtl/fft/fft_multiplier.sv rtl/fft/fft_twiddle.sv
     rtl/fft/fft_twiddle_rom.sv rtl/fft/fft_twiddle_lut.sv rtl/fft/fft_pair.sv)
models=(tb/primitives/MULT18X18D.sv)

python3 tb/unit/fft/make_vectors.py "$build/vectors"
python3 tb/unit/fft/make_vectors.py "$build/planted" --plant > /dev/null
frames=$(cat "$build/vectors/frames.txt")

verilator --lint-only -Wall --top-module fft_pair rtl/common/common.vlt rtl/fft/fft.vlt "${models[@]}" "${rtl[@]}"

verilator --binary --timing -O2 --top-module fft_pair_tb -GFRAMES="$frames" -Mdir "$build/obj" \
  -o fft_pair_tb rtl/common/common.vlt rtl/fft/fft.vlt "${models[@]}" "${rtl[@]}" tb/unit/fft/fft_pair_tb.sv \
  > "$build/verilate.log" 2>&1 || { cat "$build/verilate.log"; exit 1; }

# the symbol period of the specification, then frames back to back, then a gap of four cycles
for period in 4608 4096 4100; do
  "$build/obj/fft_pair_tb" +vectors="$build/vectors" +period=$period | tee "$build/run_$period.log"
  grep -q '^PASS$' "$build/run_$period.log"
done

# the planted mismatch must be caught
if "$build/obj/fft_pair_tb" +vectors="$build/planted" > "$build/planted.log" 2>&1; then
  echo "planted mismatch not detected"
  exit 1
fi
grep -q 'frame 5 position 777' "$build/planted.log" || { echo "planted run failed for another reason"; cat "$build/planted.log"; exit 1; }
echo "planted mismatch detected"

if [[ ${ICARUS:-0} == 1 ]]; then
  iverilog -g2012 -o "$build/fft_pair_tb.vvp" -s fft_pair_tb -P fft_pair_tb.FRAMES=4 \
    "${models[@]}" "${rtl[@]}" tb/unit/fft/fft_pair_tb.sv
  vvp -n "$build/fft_pair_tb.vvp" +vectors="$build/vectors" | tee "$build/icarus.log"
  grep -q '^PASS$' "$build/icarus.log"
fi
