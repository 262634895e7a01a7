#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/port_front/sim}
mkdir -p "$build"

rtl="$root/rtl/common/kinvara_pkg.sv $root/rtl/common/sync_bit.sv $root/rtl/common/reset_sync.sv
     $root/rtl/capture/capture_fifo.sv $root/rtl/capture/port_capture.sv
     $root/rtl/deframe/port_deframer.sv $root/rtl/deframe/symbol_window.sv
     $root/rtl/deframe/port_front.sv"
here="$root/tb/unit/port_front"

verilator --lint-only -Wall --timing --top-module tb_port_front \
  $here/lint.vlt $rtl $here/primitives_local.sv $here/tb_port_front.sv
verilator --lint-only -Wall --timing --top-module tb_port_front_4state \
  $here/lint.vlt $rtl $here/primitives_local.sv $here/tb_port_front_4state.sv

for port in 0 1; do
  verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -GPORT=$port \
    --top-module tb_port_front -Mdir "$build/obj$port" -o tb \
    $here/lint.vlt $rtl $here/primitives_local.sv $here/tb_port_front.sv > "$build/build$port.log" 2>&1 ||
    { cat "$build/build$port.log"; exit 1; }
done

status=0

# four-state run in Icarus: no unknown status after reset, one clean symbol
iverilog -g2012 -o "$build/four_state.vvp" $rtl $here/primitives_local.sv $here/tb_port_front_4state.sv \
  -s tb_port_front_4state 2> "$build/four_state_build.log" || { cat "$build/four_state_build.log"; exit 1; }
if timeout 900 vvp -n "$build/four_state.vvp" > "$build/four_state.log" 2>&1 && grep -q '^PASS' "$build/four_state.log"; then
  echo "pass  four_state"
else
  echo "FAIL  four_state (see $build/four_state.log)"; status=1
fi
if timeout 900 vvp -n "$build/four_state.vvp" +plant > "$build/four_state_planted.log" 2>&1; then
  echo "FAIL  four_state_planted (not caught)"; status=1
elif grep -q 'unknown status' "$build/four_state_planted.log"; then
  echo "pass  four_state_planted (unknown caught)"
else
  echo "FAIL  four_state_planted (see $build/four_state_planted.log)"; status=1
fi

run() {
  name=$1; port=$2; shift 2
  if timeout 600 "$build/obj$port/tb" "$@" > "$build/$name.log" 2>&1 && grep -q '^PASS' "$build/$name.log" &&
     ! grep -q '%Error' "$build/$name.log"; then
    echo "pass  $name"
  else
    echo "FAIL  $name (see $build/$name.log)"; status=1
  fi
}

run window64 0 +window=64 +symbols=6 +phase=1200 +skew1=700 +skew2=19800 +skew3=24000
run window0 1 +window=0 +symbols=6 +phase=300 +skew0=3000 +skew1=400 +skew2=1500 +skew3=39000 +seed=2
run window127 0 +window=127 +symbols=6 +phase=4000 +skew0=20000 +skew2=1000 +skew3=9000 +seed=3
run devicereset 0 +window=100 +symbols=9 +reset_symbol=3 +phase=2600 +skew0=800 +skew2=2400 +seed=5
run errors3 1 +window=64 +symbols=6 +error_symbol=3 +error_count=3 +error_spacing=20 +seed=6
run errors4 0 +window=64 +symbols=8 +error_symbol=3 +error_count=4 +error_spacing=21 +seed=7
run errorsapart 0 +window=64 +symbols=6 +error_symbol=3 +error_count=4 +error_spacing=22 +seed=8
run clockstop 1 +window=64 +symbols=14 +stop_symbol=4 +stop_length=3 +phase=2000 +restart_phase=700 +skew1=5000 +skew3=11000 +seed=4

# spread of clock phases, skews up to 1.8 slots and window offsets
for i in 11 12 13 14 15 16 17 18; do
  run sweep$i $((i % 2)) +window=$(( (i * 37) % 128 )) +symbols=5 +jitter=60 +seed=$i \
    +phase=$(( (i * 1777) % 4882 )) +skew0=$(( (i * 313) % 2441 )) +skew1=$(( (i * 977) % 9000 )) \
    +skew2=$(( (i * 4099) % 20000 )) +skew3=$(( (i * 7919) % 35000 ))
done

# the forwarded clock held low for whole framing periods: in a window, at the end of a
# window that a port A read overtakes, across a strobe, before a window and after the next
# strobe; every symbol from whose strobe to its decision point the gap lasts is spoiled
run gap64 0 +window=64 +symbols=6 +gap_symbol=3 +gap_offset=1500 +gap_slots=8 +seed=21
run gap127 0 +window=127 +symbols=6 +gap_symbol=3 +gap_offset=4000 +gap_slots=24 +phase=900 +seed=22
run gapstrobe 1 +window=0 +symbols=6 +gap_symbol=3 +gap_offset=4580 +gap_slots=16 +seed=23
run gapprefix 1 +window=127 +symbols=6 +gap_symbol=3 +gap_offset=200 +gap_slots=16 +seed=24
run gapnext 1 +window=127 +symbols=6 +gap_symbol=3 +gap_offset=4680 +gap_slots=24 +seed=25

# a forwarded clock far off its rate, so that its edges pass the core edges many times in
# the run; no symbol may be spoiled
run drift300 0 +window=64 +symbols=9 +ppm=300 +jitter=80 +phase=2400 +seed=41
run drift-300 1 +window=127 +symbols=9 +ppm=-300 +jitter=80 +phase=100 +seed=42

# relocks with the scheduler's strobe spacing: before, at and after the start of the port A
# read, with the port B read of the symbol before under way, and right after the strobe
run relock3 1 +window=0 +symbols=7 +relock_symbol=3 +relock_spacing=3 +seed=39
run relock194 1 +window=64 +symbols=7 +relock_symbol=3 +relock_spacing=194 +seed=32
run relock1001 0 +window=64 +symbols=7 +relock_symbol=3 +relock_spacing=1001 +seed=31
run relock2001 1 +window=100 +symbols=7 +relock_symbol=3 +relock_spacing=2001 +seed=34
run relock2721 1 +window=127 +symbols=7 +relock_symbol=3 +relock_spacing=2721 +seed=37
run relock3501 0 +window=127 +symbols=7 +relock_symbol=3 +relock_spacing=3501 +seed=33
run relock4001 1 +window=20 +symbols=7 +relock_symbol=3 +relock_spacing=4001 +seed=35

# a skew of three slots must never lock
if timeout 600 "$build/obj0/tb" +symbols=4 +skew3=58600 > "$build/overskew.log" 2>&1; then
  echo "FAIL  overskew (passed)"; status=1
elif grep -q 'never locked' "$build/overskew.log" && ! grep -q '^locked' "$build/overskew.log"; then
  echo "pass  overskew (no lock)"
else
  echo "FAIL  overskew (see $build/overskew.log)"; status=1
fi

# the testbench must catch one planted mismatch in the window data
if timeout 600 "$build/obj0/tb" +window=64 +symbols=5 +plant=1 > "$build/planted.log" 2>&1; then
  echo "FAIL  planted (mismatch not caught)"; status=1
elif grep -q 'address 100' "$build/planted.log"; then
  echo "pass  planted (mismatch caught)"
else
  echo "FAIL  planted (failed for another reason, see $build/planted.log)"; status=1
fi
# the buffer assertion must catch a read that runs ahead of the window write
if timeout 600 "$build/obj0/tb" +window=127 +symbols=5 +read_lead=64 > "$build/early_read.log" 2>&1; then
  echo "FAIL  early_read (not caught)"; status=1
elif grep -q 'read in symbol' "$build/early_read.log"; then
  echo "pass  early_read (assertion fired)"
else
  echo "FAIL  early_read (failed for another reason, see $build/early_read.log)"; status=1
fi
exit $status
