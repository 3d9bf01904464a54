#!/bin/sh
# Accumulation unit test on Verilator (two sizes) and Icarus
set -e
cd "$(dirname "$0")/../../.."
build=build/unit_accumulate
mkdir -p "$build"

sources="rtl/spe_accumulate.sv rtl/spe_fetch.sv rtl/spe_lane.sv rtl/spe_bank_arbiter.sv rtl/spe_crossbar.sv
  rtl/spe_acc_bank.sv rtl/spe_clock_gate.sv tests/unit/accumulate/ICGx1_ASAP7_75t_L.v
  tests/unit/accumulate/accumulate_tb.sv"
status=0

check() {
  if grep -q "UNIT PASS" "$1" && ! grep -qE "%Error|ERROR|FAIL|Assertion" "$1"; then
    echo "$2: pass"
  else
    echo "$2: FAIL (see $1)"
    status=1
  fi
}

for size in 8 10; do
  echo "verilator, CHANNELS_PER_BANK=$size: building"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert --x-initial unique \
    -GCHANNELS_PER_BANK=$size --top-module accumulate_tb -Mdir "$build/verilator_$size" \
    -o accumulate_tb $sources > "$build/verilator_$size.build.log" 2>&1
  "$build/verilator_$size/accumulate_tb" +verilator+rand+reset+2 +verilator+seed+7 \
    > "$build/verilator_$size.log" 2>&1 || true
  grep -E "^case|accumulation cycles" "$build/verilator_$size.log"
  check "$build/verilator_$size.log" "verilator, CHANNELS_PER_BANK=$size"
done

echo "icarus, CHANNELS_PER_BANK=9: building"
iverilog -g2012 -Paccumulate_tb.CHANNELS_PER_BANK=9 -s accumulate_tb -o "$build/icarus.vvp" $sources
vvp -n "$build/icarus.vvp" > "$build/icarus.log" 2>&1 || true
grep -E "^case|accumulation cycles" "$build/icarus.log"
check "$build/icarus.log" "icarus, CHANNELS_PER_BANK=9"

exit $status
