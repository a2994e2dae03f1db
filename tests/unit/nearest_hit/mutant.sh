#!/bin/bash
# See the bench fail with bit 3 of bank 0 stuck at 1 in its equality with bank 2
set -euo pipefail
cd "$(dirname "$0")/../../.."
build=${MUTANT_BUILD:-build/mutants}/nearest_hit
mkdir -p "$build"

# Force the bit in a copy of the module
sed 's/equal\[bank\]\[other\] = magnitude\[bank\] == magnitude\[other\];/equal[bank][other] = (bank == 0 \&\& other == 2 ? magnitude[bank] | 16'"'"'h0008 : magnitude[bank]) == magnitude[other];/' \
  rtl/engine/nearest_hit.sv > "$build/nearest_hit.sv"
if cmp -s rtl/engine/nearest_hit.sv "$build/nearest_hit.sv"; then
  echo "nearest hit mutant: the equality line was not found"
  exit 1
fi
diff rtl/engine/nearest_hit.sv "$build/nearest_hit.sv" || true

# Run the bench on the copy
if BUILD="$build/bench" NEAREST_HIT="$build/nearest_hit.sv" bash tests/unit/nearest_hit/run.sh > "$build/bench.log" 2>&1; then
  echo "nearest hit mutant: SURVIVED, the bench passed on the mutated module"
  exit 1
fi
grep -E "^(ERROR|BENCH)" "$build/bench.log" | head -8
echo "nearest hit mutant: killed"
