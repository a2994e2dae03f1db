#!/bin/bash
# Reference model self-test in Verilator and in the simulator
set -euo pipefail
cd "$(dirname "$0")/../../.."
build=${BUILD:-build/unit/model}
mkdir -p "$build"
sources="rtl/kft_pkg.sv tb/kft_model_pkg.sv tests/unit/model/model_test.sv"

echo "model: building in Verilator"
verilator --binary --timing -j 4 -Wno-fatal --top-module model_test -Mdir "$build/verilator" $sources > "$build/verilator.log" 2>&1
"$build/verilator/Vmodel_test" | tee "$build/verilator_run.log"
grep -q " 0 failed" "$build/verilator_run.log"

if command -v poppy > /dev/null; then
  echo "model: running in the simulator"
  poppy sim $sources --top model_test --seed 1 | tee "$build/simulator_run.log"
  grep -q " 0 failed" "$build/simulator_run.log"
fi
echo "model: self-test passed"
