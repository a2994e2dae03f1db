#!/bin/bash
# Reciprocal table and Newton step against the reference model
set -euo pipefail
cd "$(dirname "$0")/../../.."
build=${BUILD:-build/unit/reciprocal}
engine_files=${ENGINE_FILES:-rtl/engine/pipeline_register.sv rtl/engine/split_multiplier.sv rtl/engine/seed_table.sv
  rtl/engine/reciprocal_seed.sv rtl/engine/nearest_hit.sv rtl/engine/step_pipeline.sv}
mkdir -p "$build"

echo "reciprocal: building in $build"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module reciprocal_tb \
  -Mdir "$build/verilator" rtl/kft_pkg.sv tb/kft_model_pkg.sv rtl/kit/ihp/clock_gate.sv \
  tests/models/ihp/sg13g2_slgcp_1.v $engine_files tests/unit/reciprocal/reciprocal_tb.sv \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

echo "reciprocal: running"
"$build/verilator/Vreciprocal_tb" | tee "$build/run.log"
grep -q "^BENCH PASS" "$build/run.log" && ! grep -q "BENCH FAIL" "$build/run.log"
