#!/usr/bin/env bash
# Checks run on every landing

set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
log_dir=build/checks
mkdir -p "$log_dir"

# run one check and keep its log
check() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "check $name: running"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "check $name: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "check $name: FAIL ($((SECONDS - start)) s)"
    tail -n 30 "$log_dir/$name.log" | sed 's/^/  | /'
  fi
}

# verdict of a partial sign-off run: PARTIAL or OPEN passes, anything else fails
signoff_partial() {
  local out="$1"
  mkdir -p "$(dirname "$out")"
  shift
  signoff run "$@" --out "$out" | tee "$out.log"
  local code=${PIPESTATUS[0]}
  [ "$code" -eq 0 ] && tail -n 1 "$out.log" | grep -Eq 'SIGNOFF (PARTIAL|OPEN)'
}

# unit benches
for script in tests/unit/*/run.sh; do
  check "unit_$(basename "$(dirname "$script")")" bash "$script"
done

# function at both levels
check signoff_tracker_function signoff_partial build/signoff/ci-tracker signoff/tracker.toml --only lock,design,bench,coverage,mutants
check signoff_engine_function signoff_partial build/signoff/ci-engine signoff/engine.toml --only lock,design,bench,coverage,mutants

# engine through global placement, its equivalence and the floorplan targets
check place_engine make place-engine
check equiv_engine make equiv-engine
check floorplan_engine make check-floorplan-engine
check floorplan_check_fails make check-floorplan-fails

# early sign-off of every level
check early_engine make early-engine
check early_tracker make early-tracker

# the 150 MHz grade: configurations, and early sign-off of both levels on its own placement and synthesis
check signoff_engine150_design signoff_partial build/grade150/signoff/ci-engine150 signoff/engine150.toml --only lock,design
check signoff_tracker150_design signoff_partial build/grade150/signoff/ci-tracker150 signoff/tracker150.toml --only lock,design
check early_engine150 make GRADE=150 early-engine
check early_tracker150 make GRADE=150 early-tracker

# ECO 1: the patched copy, its step pipeline unit bench, the bench of both
# ECO levels on it, and the configurations of the 150 MHz ECO levels
check eco1_sources make eco-sources
check eco1_unit_step_pipeline make unit-eco1
check signoff_engine_eco1_function signoff_partial build/signoff/ci-engine_eco1 signoff/engine_eco1.toml --only lock,design,bench
check signoff_tracker_eco1_function signoff_partial build/signoff/ci-tracker_eco1 signoff/tracker_eco1.toml --only lock,design,bench
check signoff_engine150_eco1_design signoff_partial build/grade150/signoff/ci-engine150_eco1 signoff/engine150_eco1.toml --only lock,design
check signoff_tracker150_eco1_design signoff_partial build/grade150/signoff/ci-tracker150_eco1 signoff/tracker150_eco1.toml --only lock,design

echo "checks failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
