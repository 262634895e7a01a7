#!/usr/bin/env bash
# carry-chain comparator and masked adder against plain arithmetic: in Verilator and
# Icarus on the project's carry cell model, in Icarus on the Yosys cell model, and with
# each table planted wrong, which must fail
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=build/carry/unit
rm -rf "$build"
mkdir -p "$build"

rtl=(rtl/common/carry_le.sv rtl/common/carry_add.sv)
share=$(yosys-config --datdir)/ecp5

verilator --lint-only -Wall --top-module carry_tb rtl/common/common.vlt tb/primitives/CCU2C.sv "${rtl[@]}" \
  tb/unit/carry/carry_tb.sv
verilator --binary --timing -O1 --top-module carry_tb -Mdir "$build/obj" -o carry_tb rtl/common/common.vlt \
  tb/primitives/CCU2C.sv "${rtl[@]}" tb/unit/carry/carry_tb.sv > "$build/verilate.log" 2>&1 \
  || { cat "$build/verilate.log"; exit 1; }
"$build/obj/carry_tb" | tee "$build/verilator.log"
grep -q '^PASS$' "$build/verilator.log"

iverilog -g2012 -s carry_tb -o "$build/carry_tb.vvp" tb/primitives/CCU2C.sv "${rtl[@]}" tb/unit/carry/carry_tb.sv
vvp -n "$build/carry_tb.vvp" | tee "$build/icarus.log"
grep -q '^PASS$' "$build/icarus.log"

# the cell model that Yosys gives the gate-level run must agree with the project's
iverilog -g2012 -s carry_tb -o "$build/carry_yosys.vvp" -I "$share" "$share/common_sim.vh" "$share/ccu2c_sim.vh" \
  "${rtl[@]}" tb/unit/carry/carry_tb.sv
vvp -n "$build/carry_yosys.vvp" | tee "$build/yosys.log"
grep -q '^PASS$' "$build/yosys.log"

# one table bit wrong in each chain must be caught
for plant in "s/16'h9955/16'h9B55/ carry_le" "s/16'hC963/16'hC973/ carry_le" "s/16'hF0F0/16'hF0F1/ carry_le" \
             "s/16'h7888/16'h7988/ carry_add"; do
  set -- $plant
  mkdir -p "$build/planted"
  sed "$1" "rtl/common/$2.sv" > "$build/planted/$2.sv"
  cmp -s "rtl/common/$2.sv" "$build/planted/$2.sv" && { echo "plant $1 changed nothing"; exit 1; }
  others=()
  for file in "${rtl[@]}"; do [[ $file == rtl/common/$2.sv ]] || others+=("$file"); done
  iverilog -g2012 -s carry_tb -o "$build/planted.vvp" tb/primitives/CCU2C.sv "${others[@]}" "$build/planted/$2.sv" \
    tb/unit/carry/carry_tb.sv
  vvp -n "$build/planted.vvp" > "$build/planted.log"
  if grep -q '^PASS$' "$build/planted.log"; then
    echo "planted table $1 not detected"
    exit 1
  fi
  grep -q '^FAIL' "$build/planted.log" || { echo "planted run of $1 failed for another reason"; exit 1; }
  echo "planted table $1 detected"
done
echo "carry: every check passed"
