#!/usr/bin/env bash
# Whole sign-off of both levels

set -uo pipefail
cd "$(dirname "$0")/.."

MAKE=${MAKE:-make}
BUILD=${BUILD:-build}
LEAVE_OUT=${LEAVE_OUT:-}
log_dir=$BUILD/signoff/steps
mkdir -p "$log_dir"

results=()
failed=0
layout_failed=0

# Run one step, keep its log and record its result. A step left out for a
# trial run counts as failed, so that such a run never reads as signed off,
# but it stops no later step.
step() {
  local name="$1"
  shift
  local start=$SECONDS
  if [[ " $LEAVE_OUT " == *" $name "* ]]; then
    failed=$((failed + 1))
    results+=("$name: FAIL (left out)")
    echo "signoff step ${results[-1]}"
    return 0
  fi
  echo "signoff step $name: running, log in $log_dir/$name.log"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    results+=("$name: PASS ($((SECONDS - start)) s)")
    echo "signoff step ${results[-1]}"
  else
    failed=$((failed + 1))
    results+=("$name: FAIL ($((SECONDS - start)) s)")
    tail -n 20 "$log_dir/$name.log" | sed 's/^/  | /'
    echo "signoff step ${results[-1]}"
    return 1
  fi
}

# Skip a step that needs a layout which failed to build
skip() {
  failed=$((failed + 1))
  results+=("$1: FAIL (not run, a layout failed)")
  echo "signoff step ${results[-1]}"
}

# Read the verdict of a level's last sign-off run
verdict() {
  python3 -c 'import json, sys; print("SIGNOFF " + json.load(open(sys.argv[1]))["verdict"])' \
    "$BUILD/signoff/$1/report.json" 2>/dev/null || echo "no verdict"
}

# Run a whole sign-off of one level; SIGNOFF OPEN and FAIL are not signed off
signoff_level() {
  local level=$1
  signoff run "signoff/$level.toml" --out "$BUILD/signoff/$level"
  local code=$?
  echo "$level: $(verdict "$level") (exit $code)"
  [ "$code" -eq 0 ] && [ "$(verdict "$level")" = "SIGNOFF PASS" ]
}

# Build both levels to GDS, the top on the engine's final views
step layout_engine "$MAKE" BUILD="$BUILD" finish-engine || layout_failed=1
step views_engine "$MAKE" BUILD="$BUILD" views-engine ENGINE_VIEW_STAGE=6_final || layout_failed=1
step layout_tracker "$MAKE" BUILD="$BUILD" finish-tracker ENGINE_VIEW_STAGE=6_final || layout_failed=1

# Sign off each level, the engine first, since the top's run reads its verdict
if [ "$layout_failed" -eq 0 ]; then
  step signoff_engine signoff_level engine
  step signoff_tracker signoff_level tracker
else
  skip signoff_engine
  skip signoff_tracker
fi

# Run the project's own checks
if [ "$layout_failed" -eq 0 ]; then
  step floorplan_engine "$MAKE" BUILD="$BUILD" check-floorplan-engine
  step floorplan_tracker "$MAKE" BUILD="$BUILD" check-floorplan-tracker
  step scan_engine "$MAKE" BUILD="$BUILD" scan-engine
  step scan_tracker "$MAKE" BUILD="$BUILD" scan-tracker
else
  skip floorplan_engine
  skip floorplan_tracker
  skip scan_engine
  skip scan_tracker
fi
step floorplan_fails "$MAKE" BUILD="$BUILD" check-floorplan-fails
step xstate "$MAKE" BUILD="$BUILD" xstate
step gates_sky130 env GATES_BUILD="$BUILD/gates/sky130" bash tests/gates/sky130/run.sh
if [ "$layout_failed" -eq 0 ]; then
  step flat_timing "$MAKE" BUILD="$BUILD" flat-timing
else
  skip flat_timing
fi
step ir_budget python3 scripts/ir_budget.py --engine "$BUILD/signoff/engine/report.json" \
  --tracker "$BUILD/signoff/tracker/report.json"

# Print the summary
echo
echo "Sign-off summary"
for line in "${results[@]}"; do
  echo "  $line"
done
for level in engine tracker; do
  if [ "$(verdict "$level")" = "SIGNOFF PASS" ]; then
    echo "  $level: SIGNOFF PASS"
  else
    echo "  $level: $(verdict "$level"), so $level is not signed off"
  fi
done
if [ "$failed" -eq 0 ]; then
  echo "SIGNED OFF: every step passed"
else
  echo "NOT SIGNED OFF: $failed of ${#results[@]} steps failed"
fi
[ "$failed" -eq 0 ]
