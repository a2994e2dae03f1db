#!/usr/bin/env bash
# Checks run on every landing

set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/checks
mkdir -p "$log_dir"
names=()

# Run one check, keep its log and leave its result for the count
run_check() {
  local name="$1"
  shift
  local start=$SECONDS
  if "$@" >"$log_dir/$name.log" 2>&1; then
    echo pass > "$log_dir/$name.result"
    echo "check $name: PASS ($((SECONDS - start)) s)"
  else
    echo fail > "$log_dir/$name.result"
    printf '%s\n%s\n' "check $name: FAIL ($((SECONDS - start)) s)" \
      "$(tail -n 30 "$log_dir/$name.log" | sed 's/^/  | /')"
  fi
}

# Run a check now
check() {
  names+=("$1")
  rm -f "$log_dir/$1.result"
  echo "check $1: running"
  run_check "$@"
}

# Start a check beside the others. Only checks that share no build folder
# may run side by side, since two makes of one target would race.
check_beside() {
  names+=("$1")
  rm -f "$log_dir/$1.result"
  echo "check $1: running beside the others, log in $log_dir/$1.log"
  run_check "$@" &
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

# function of both levels in both grades, each in its own folder
only=lock,design,bench,coverage,mutants
check_beside signoff_engine_function signoff_partial build/signoff/ci-engine signoff/engine.toml --only $only
check_beside signoff_tracker_function signoff_partial build/signoff/ci-tracker signoff/tracker.toml --only $only
check_beside signoff_engine150_function signoff_partial build/grade150/signoff/ci-engine150 signoff/engine150.toml \
  --only $only
check_beside signoff_tracker150_function signoff_partial build/grade150/signoff/ci-tracker150 signoff/tracker150.toml \
  --only $only

# unit benches
for script in tests/unit/*/run.sh; do
  check "unit_$(basename "$(dirname "$script")")" bash "$script"
done

# the memory wrappers' bench seen to fail on a read data gate that opens a cycle early
check unit_sram_wrapper_fails bash tests/unit/sram_wrapper/mutant.sh

# the engine bench seen to fail on output registers that miss the core reset
check unit_engine_reset_fails bash tests/unit/engine/reset_mutant.sh

# engine through global placement, its equivalence and the floorplan targets
check place_engine make place-engine
check equiv_engine make equiv-engine
check floorplan_engine make check-floorplan-engine
check floorplan_check_fails make check-floorplan-fails
check spares_check_fails make check-spares-fails

# early sign-off of both levels in both grades, each grade on its own placement and synthesis
check early_engine make early-engine
check early_tracker make early-tracker
check early_engine150 make GRADE=150 early-engine
check early_tracker150 make GRADE=150 early-tracker

# Count every check, where one that left no result failed
wait
passed=0
failed=0
failures=()
for name in "${names[@]}"; do
  result=$(cat "$log_dir/$name.result" 2>/dev/null)
  if [ "$result" = pass ]; then
    passed=$((passed + 1))
  else
    [ "$result" = fail ] || echo "check $name: FAIL (ended with no result)"
    failed=$((failed + 1))
    failures+=("$name")
  fi
done
echo "checks failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
