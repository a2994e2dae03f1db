#!/bin/bash
# Memory wrappers of both kits against a reference array, with their macro and clock gate models
set -euo pipefail
cd "$(dirname "$0")/../../.."
build=${BUILD:-build/unit/sram_wrapper}
wrapper_dir=${WRAPPER_DIR:-rtl/kit}
kits=${KITS:-ihp sky130}
mkdir -p "$build"

if ! command -v verilator > /dev/null; then
  echo "sram wrapper: the simulator (verilator) is not installed"
  exit 1
fi

failed=0
for kit in $kits; do
  echo "sram wrapper: building the $kit wrapper in $build/$kit"
  rm -rf "$build/$kit"
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --x-assign unique --x-initial unique --top-module sram_wrapper_tb -Mdir "$build/$kit" \
      rtl/kit/$kit/clock_gate.sv "$wrapper_dir/$kit/sram_2port_256x32.sv" tests/models/$kit/*.v \
      tests/unit/sram_wrapper/sram_wrapper_tb.sv > "$build/$kit.build.log" 2>&1; then
    tail -20 "$build/$kit.build.log"
    echo "sram wrapper: $kit FAILED to build"
    failed=1
    continue
  fi

  # Start every register and the memory contents at random values
  for seed in 1 2 3; do
    log="$build/${kit}_$seed.log"
    echo "sram wrapper: running $kit seed $seed"
    status=0
    "$build/$kit/Vsram_wrapper_tb" +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2 > "$log" 2>&1 \
      || status=$?
    grep -E "^(sram wrapper|ERROR|BENCH)" "$log" | head -30 || true
    if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$log" || grep -q -E "BENCH FAIL|Assertion failed" "$log"; then
      echo "sram wrapper: $kit seed $seed FAILED (exit $status), see $log"
      failed=1
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "sram wrapper: FAILED"
  exit 1
fi
echo "sram wrapper: all runs passed"
