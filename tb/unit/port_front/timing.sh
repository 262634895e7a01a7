#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/port_front/timing}
here="$root/tb/unit/port_front"
mkdir -p "$build"

rtl="$root/rtl/common/kinvara_pkg.sv $root/rtl/common/sync_bit.sv $root/rtl/common/reset_sync.sv
     $root/rtl/capture/capture_fifo.sv $root/rtl/capture/port_capture.sv
     $root/rtl/deframe/port_deframer.sv $root/rtl/deframe/symbol_window.sv
     $root/rtl/deframe/port_front.sv"

yosys -q -l "$build/synth.log" -p "read_slang $here/timing_primitives.sv $(echo $rtl) --top port_front; synth_ecp5 -nowidelut -top port_front -json $build/port_front.json; stat"

for speed in 8 7; do
  nextpnr-ecp5 --out-of-context --85k --package CABGA756 --speed $speed --seed 1 \
    --json "$build/port_front.json" --pre-pack "$here/timing_clocks.py" \
    --report "$build/report$speed.json" > "$build/pnr$speed.log" 2>&1 &
done
wait

grep -E '^ +[0-9]+ +(LUT4|CCU2C|DP16KD|TRELLIS_DPR16X4|TRELLIS_FF)$' "$build/synth.log" | tail -5
status=0
for speed in 8 7; do
  grep -q 'Max frequency' "$build/pnr$speed.log" || { echo "speed $speed: no timing report"; status=1; continue; }
  echo "speed $speed:"
  # the placer's estimates fail now and then; only the routed figures count
  grep 'Max frequency' "$build/pnr$speed.log" | tail -2
  grep 'Max frequency' "$build/pnr$speed.log" | tail -2 | grep -q 'FAIL' && status=1
done
exit $status
