#!/bin/bash
# See the clock gate check fail with every gate's test enable stuck at 1
set -euo pipefail
cd "$(dirname "$0")/../../.."
build=${MUTANT_BUILD:-build/mutants}/clock_gate
mkdir -p "$build"

# Tie the test enable high in a copy of the wrapper
sed 's/\.SCE  (test_enable),/.SCE  (1'"'"'b1),/' rtl/kit/ihp/clock_gate.sv > "$build/clock_gate.sv"
if cmp -s rtl/kit/ihp/clock_gate.sv "$build/clock_gate.sv"; then
  echo "clock gate mutant: the test enable pin was not found"
  exit 1
fi
diff rtl/kit/ihp/clock_gate.sv "$build/clock_gate.sv" || true

# Run the engine bench on the copy
if TMPDIR="$build" CLOCK_GATE="$build/clock_gate.sv" sh tests/unit/engine/run.sh > "$build/bench.log" 2>&1; then
  echo "clock gate mutant: SURVIVED, the engine bench passed with the test enable stuck"
  exit 1
fi
grep -E "^(ERROR|clock gates|BENCH)" "$build/bench.log" | head -8
echo "clock gate mutant: killed"
