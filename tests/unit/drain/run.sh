#!/bin/sh
# Drain, requantizer and East port unit tests

cd "$(dirname "$0")/../../.." || exit 1
RTL_DIR=${RTL_DIR:-rtl}
BUILD=${BUILD:-build/unit_drain}
SOURCES="$RTL_DIR/spe_drain.sv $RTL_DIR/spe_requant.sv $RTL_DIR/spe_out_port.sv"
VERILATOR_FLAGS="--binary --timing --assert -Wno-fatal -j 4"
mkdir -p "$BUILD"
failures=0

# Pass a run only if it ends in PASS and reports no failure or error
check() {
  name=$1
  log=$2
  if grep -E '_tb: ' "$log" | tail -n 1 | grep -q ': PASS' && ! grep -qE 'FAIL|%Error|ERROR|[Aa]ssert' "$log"; then
    echo "PASS  $name"
  else
    echo "FAIL  $name (see $log)"
    failures=$((failures + 1))
  fi
}

# Run the requantizer bench on both simulators
echo "requantizer, Icarus"
iverilog -g2012 -o "$BUILD/requant.vvp" tests/unit/drain/requant_tb.sv "$RTL_DIR/spe_requant.sv" \
  > "$BUILD/requant_icarus.log" 2>&1 && vvp -n "$BUILD/requant.vvp" >> "$BUILD/requant_icarus.log" 2>&1
check "requantizer, Icarus" "$BUILD/requant_icarus.log"

echo "requantizer, Verilator"
verilator $VERILATOR_FLAGS --top-module requant_tb -Mdir "$BUILD/requant_obj" \
  tests/unit/drain/requant_tb.sv "$RTL_DIR/spe_requant.sv" > "$BUILD/requant_build.log" 2>&1 \
  && "$BUILD/requant_obj/Vrequant_tb" > "$BUILD/requant_verilator.log" 2>&1 \
  || echo "build or run error" >> "$BUILD/requant_verilator.log"
check "requantizer, Verilator" "$BUILD/requant_verilator.log"

# Run the drain bench at several bank sizes
for channels in 6 8 9 10 12; do
  echo "drain, Icarus, C=$channels"
  log="$BUILD/drain_icarus_$channels.log"
  iverilog -g2012 -Pdrain_tb.CHANNELS_PER_BANK=$channels -o "$BUILD/drain_$channels.vvp" \
    tests/unit/drain/drain_tb.sv $SOURCES > "$log" 2>&1 && vvp -n "$BUILD/drain_$channels.vvp" >> "$log" 2>&1
  check "drain, Icarus, C=$channels" "$log"
done

for channels in 8 10; do
  echo "drain, Verilator, C=$channels"
  log="$BUILD/drain_verilator_$channels.log"
  verilator $VERILATOR_FLAGS --top-module drain_tb -GCHANNELS_PER_BANK=$channels -Mdir "$BUILD/drain_obj_$channels" \
    tests/unit/drain/drain_tb.sv $SOURCES > "$BUILD/drain_build_$channels.log" 2>&1 \
    && "$BUILD/drain_obj_$channels/Vdrain_tb" > "$log" 2>&1 \
    || echo "build or run error" >> "$log"
  check "drain, Verilator, C=$channels" "$log"
done

if [ "$failures" -eq 0 ]; then
  echo "unit tests PASS"
else
  echo "unit tests FAIL ($failures runs)"
  exit 1
fi
