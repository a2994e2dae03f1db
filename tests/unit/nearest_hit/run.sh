#!/bin/bash
# Nearest hit selection against the reference model, ties included
set -euo pipefail
cd "$(dirname "$0")/../../.."
build=${BUILD:-build/unit/nearest_hit}
nearest_hit=${NEAREST_HIT:-rtl/engine/nearest_hit.sv}
mkdir -p "$build"

echo "nearest hit: building in $build"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module nearest_hit_tb \
  -Mdir "$build/verilator" rtl/kft_pkg.sv tb/kft_model_pkg.sv "$nearest_hit" \
  tests/unit/nearest_hit/nearest_hit_tb.sv > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

echo "nearest hit: running"
"$build/verilator/Vnearest_hit_tb" +verilator+seed+1 | tee "$build/run.log"
grep -q "^BENCH PASS" "$build/run.log" && ! grep -q "BENCH FAIL" "$build/run.log"
