#!/bin/sh
# Run the control path unit bench on Icarus over a few seeds
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_control"
mkdir -p "$build"

echo "compiling the control bench"
iverilog -g2012 -o "$build/control_tb.vvp" \
  "$root/tests/unit/control/control_tb.sv" \
  "$root/tests/unit/control/../../../tb/models/kit_cells.v" \
  "$root/rtl/spe_dma_port.sv" "$root/rtl/spe_act_port.sv" \
  "$root/rtl/spe_weight_buffer.sv" "$root/rtl/spe_param_buffer.sv" \
  "$root/rtl/spe_act_buffer.sv" "$root/rtl/spe_sequencer.sv" \
  "$root/rtl/spe_error_status.sv" "$root/rtl/spe_clock_gate.sv" \
  "$root/rtl/spe_sram_256x64.sv" "$root/rtl/spe_sram_256x32.sv"

status=0
for seed in 1 2 3 4; do
  echo "running seed $seed"
  vvp -n "$build/control_tb.vvp" +seed=$seed > "$build/seed$seed.log" 2>&1 || true
  grep -E "FAIL|PASS|ERROR|layer" "$build/seed$seed.log" | head -20
  if ! grep -q "^BENCH PASS" "$build/seed$seed.log" \
     || grep -q -E "FAIL|^ERROR" "$build/seed$seed.log"; then
    status=1
  fi
done

if [ $status -eq 0 ]; then echo "control bench: all seeds pass"; else echo "control bench: FAILED"; fi
exit $status
