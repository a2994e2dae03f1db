#!/bin/bash
# See the bench fail on the table with bit 2 of offset entry 11 inverted
set -euo pipefail
cd "$(dirname "$0")/../../.."
build=${MUTANT_BUILD:-build/mutants}/reciprocal
mkdir -p "$build"

# Invert the bit in a copy of the table
sed 's/assign offset = OFFSETS\[index\];/assign offset = OFFSETS[index] ^ (index == 6'"'"'d11 ? 16'"'"'h0004 : 16'"'"'h0000);/' \
  rtl/engine/seed_table.sv > "$build/seed_table.sv"
if cmp -s rtl/engine/seed_table.sv "$build/seed_table.sv"; then
  echo "reciprocal mutant: the offset line was not found"
  exit 1
fi
diff rtl/engine/seed_table.sv "$build/seed_table.sv" || true

# Run the bench on the copy
files="rtl/engine/pipeline_register.sv rtl/engine/split_multiplier.sv $build/seed_table.sv
  rtl/engine/reciprocal_seed.sv rtl/engine/nearest_hit.sv rtl/engine/step_pipeline.sv"
if BUILD="$build/bench" ENGINE_FILES="$files" bash tests/unit/reciprocal/run.sh > "$build/bench.log" 2>&1; then
  echo "reciprocal mutant: SURVIVED, the bench passed on the mutated table"
  exit 1
fi
grep -E "^(ERROR|reciprocal: entry|BENCH)" "$build/bench.log" | head -8
echo "reciprocal mutant: killed"
