#!/bin/bash
# Step pipeline against its own model of the step, dead layers included
set -euo pipefail
cd "$(dirname "$0")/../../.."
build=${BUILD:-build/unit/step_pipeline}
mkdir -p "$build"

echo "step pipeline: building in $build"
verilator --binary --timing --assert -j 4 -Wno-fatal --top-module step_pipeline_tb -Mdir "$build/verilator" \
  rtl/kft_pkg.sv rtl/kit/ihp/clock_gate.sv tests/models/ihp/sg13g2_slgcp_1.v rtl/engine/pipeline_register.sv \
  rtl/engine/split_multiplier.sv rtl/engine/seed_table.sv rtl/engine/reciprocal_seed.sv rtl/engine/nearest_hit.sv \
  rtl/engine/step_pipeline.sv tests/unit/step_pipeline/step_pipeline_tb.sv > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }

echo "step pipeline: running"
"$build/verilator/Vstep_pipeline_tb" +seed=1 | tee "$build/run.log"
grep -q "^BENCH PASS" "$build/run.log" && ! grep -q "BENCH FAIL" "$build/run.log"
