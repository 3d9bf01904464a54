#!/bin/sh
# Control unit test on Icarus and Verilator
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${WORK_DIR:-$root/build/unit_ring}
bench=$root/tests/unit/control_ring/spe_control_tb.sv
sources="$rtl/spe_sync2.sv $rtl/spe_reset_sync.sv $rtl/spe_ring_node.sv $rtl/spe_register_file.sv
  $rtl/spe_cdc_start.sv $rtl/spe_cdc_pulse.sv $rtl/spe_cdc_value.sv $rtl/spe_control.sv"
mkdir -p "$work"

echo "lint"
verilator --lint-only -Wall --top-module spe_control $sources

echo "icarus"
iverilog -g2012 -o "$work/tb.vvp" $sources "$bench"
vvp -n "$work/tb.vvp" | tee "$work/icarus.log"
grep -q "^UNIT PASS" "$work/icarus.log"

echo "verilator"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module spe_control_tb \
  -Mdir "$work/verilator" $sources "$bench" > "$work/verilator_build.log" 2>&1
"$work/verilator/Vspe_control_tb" | tee "$work/verilator.log"
grep -q "^UNIT PASS" "$work/verilator.log"

echo "control unit test passed"
