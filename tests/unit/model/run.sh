#!/bin/bash
# Reference model self-test in Verilator and in the four-state simulator
set -euo pipefail
cd "$(dirname "$0")/../../.."
build=${BUILD:-build/unit/model}
mkdir -p "$build"
sources="rtl/kft_pkg.sv tb/kft_model_pkg.sv tests/unit/model/model_test.sv"

echo "model: building in Verilator"
verilator --binary --timing -j 4 -Wno-fatal --top-module model_test -Mdir "$build/verilator" $sources > "$build/verilator.log" 2>&1
"$build/verilator/Vmodel_test" | tee "$build/verilator_run.log"
grep -q " 0 failed" "$build/verilator_run.log"

echo "model: running in the four-state simulator"
make --no-print-directory sim-model

echo "model: self-test passed"
