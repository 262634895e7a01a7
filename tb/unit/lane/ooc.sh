#!/usr/bin/env bash
# out-of-context synthesis and place and route of the lane unit under build/lane
set -euo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
out="${OUT:-$root/build/lane/ooc}"
mkdir -p "$out"
cd "$root"

# the DP16KD black box alone, out of Yosys's simulation library
{ echo '(* blackbox *)'; awk '/^module DP16KD\(/ { on = 1 } on && !/MUX = |WID = / { print } on && /^endmodule/ { exit }' \
  "$(yosys-config --datdir)/ecp5/cells_sim.v"; } > "$out/DP16KD_bb.v"

yosys -q -l "$out/synth.log" -p "
  read_slang -D SYNTHESIS $(yosys-config --datdir)/ecp5/cells_bb.v $out/DP16KD_bb.v flow/CCU2C_bb.v rtl/common/kinvara_pkg.sv \
    rtl/common/sync_bit.sv rtl/common/pulse_sync.sv rtl/common/dsp_product.sv rtl/common/carry_le.sv rtl/common/carry_add.sv \
    rtl/lane/lane_delay.sv rtl/lane/lane_delay_ram.sv rtl/lane/lane_rom.sv rtl/lane/lane_log.sv rtl/lane/lane_reorder.sv \
    rtl/lane/lane_fifo.sv rtl/lane/lane_unit.sv rtl/lane/lane_report.sv rtl/lane/lane_top.sv --top lane_top
  synth_ecp5 -top lane_top -json $out/lane_top.json
  tee -o $out/utilization.txt stat
"

for speed in ${SPEEDS:-8 7}; do
  nextpnr-ecp5 --out-of-context --85k --package CABGA756 --speed "$speed" \
    --json "$out/lane_top.json" --pre-pack tb/unit/lane/clocks.py \
    --seed "${SEED:-1}" --timing-allow-fail --report "$out/report_$speed.json" \
    -l "$out/pnr_$speed.log" > /dev/null 2>&1 &
done
wait

# the routed figures are the last report in each log; any clock below its target fails the run
status=0
for speed in ${SPEEDS:-8 7}; do
  log="$out/pnr_$speed.log"
  echo "speed $speed"
  grep -q "Program finished normally" "$log" || { echo "nextpnr did not finish"; status=1; continue; }
  grep "Max frequency for clock" "$log" | tail -2
  grep -m 4 -E "^Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D):" "$log"
  grep "Max frequency for clock" "$log" | tail -2 | grep -q FAIL && status=1
done
exit $status
