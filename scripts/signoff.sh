#!/usr/bin/env bash
# Whole sign-off of both levels in each grade

set -uo pipefail
cd "$(dirname "$0")/.."

MAKE=${MAKE:-make}
GRADES=${GRADES:-137.5 150}
LEAVE_OUT=${LEAVE_OUT:-}

results=()
failed=0

# Run one step of a grade, keep its log and record its result. A step left
# out for a trial run counts as failed, so that such a run never reads as
# signed off, but it stops no later step.
step() {
  local name="$1"
  shift
  local start=$SECONDS
  if [[ " $LEAVE_OUT " == *" $name "* || " $LEAVE_OUT " == *" $grade:$name "* ]]; then
    failed=$((failed + 1))
    results+=("$grade $name: FAIL (left out)")
    echo "signoff step ${results[-1]}"
    return 0
  fi
  echo "signoff step $grade $name: running, log in $log_dir/$name.log"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    results+=("$grade $name: PASS ($((SECONDS - start)) s)")
    echo "signoff step ${results[-1]}"
  else
    failed=$((failed + 1))
    results+=("$grade $name: FAIL ($((SECONDS - start)) s)")
    tail -n 20 "$log_dir/$name.log" | sed 's/^/  | /'
    echo "signoff step ${results[-1]}"
    return 1
  fi
}

# Skip a step that needs a layout which failed to build
skip() {
  failed=$((failed + 1))
  results+=("$grade $1: FAIL (not run, a layout failed)")
  echo "signoff step ${results[-1]}"
}

# Read the verdict of a configuration's last sign-off run
verdict() {
  python3 -c 'import json, sys; print("SIGNOFF " + json.load(open(sys.argv[1]))["verdict"])' \
    "$build/signoff/$1/report.json" 2>/dev/null || echo "no verdict"
}

# Run a whole sign-off of one configuration; SIGNOFF OPEN and FAIL are not signed off
signoff_level() {
  local config=$1
  signed_this_run+=" $config "
  signoff run "signoff/$config.toml" --out "$build/signoff/$config"
  local code=$?
  echo "$config: $(verdict "$config") (exit $code)"
  [ "$code" -eq 0 ] && [ "$(verdict "$config")" = "SIGNOFF PASS" ]
}

# Build, sign off and check one grade in its own build folder
run_grade() {
  grade=$1
  name=${grade/137.5/}
  build=build${name:+/grade$name}
  log_dir=$build/signoff/steps
  mkdir -p "$log_dir"
  local make=("$MAKE" GRADE="$grade")
  local layout_failed=0

  # Build both levels to GDS, the top on the engine's final views
  step layout_engine "${make[@]}" finish-engine || layout_failed=1
  step views_engine "${make[@]}" views-engine ENGINE_VIEW_STAGE=6_final || layout_failed=1
  step layout_tracker "${make[@]}" finish-tracker ENGINE_VIEW_STAGE=6_final || layout_failed=1

  # Sign off each level, the engine first, since the top's run reads its verdict
  if [ "$layout_failed" -eq 0 ]; then
    step signoff_engine signoff_level "engine$name"
    step signoff_tracker signoff_level "tracker$name"
  else
    skip signoff_engine
    skip signoff_tracker
  fi

  # Run the project's own checks on the grade's layout
  if [ "$layout_failed" -eq 0 ]; then
    step floorplan_engine "${make[@]}" check-floorplan-engine
    step floorplan_tracker "${make[@]}" check-floorplan-tracker
    step floorplan_final_engine "${make[@]}" check-floorplan-final-engine
    step floorplan_final_tracker "${make[@]}" check-floorplan-final-tracker
    step scan_engine "${make[@]}" scan-engine
    step scan_tracker "${make[@]}" scan-tracker
    step flat_timing "${make[@]}" flat-timing
    step hold_census_engine "${make[@]}" hold-census-engine
    step hold_census_tracker "${make[@]}" hold-census-tracker
    step layout_hashes bash scripts/layout_hashes.sh check "$grade"
  else
    for item in floorplan_engine floorplan_tracker floorplan_final_engine floorplan_final_tracker scan_engine \
        scan_tracker flat_timing hold_census_engine hold_census_tracker layout_hashes; do
      skip $item
    done
  fi
  step floorplan_fails "${make[@]}" check-floorplan-fails
  step spares_fails "${make[@]}" check-spares-fails
  step ir_budget python3 scripts/ir_budget.py --engine "$build/signoff/engine$name/report.json" \
    --tracker "$build/signoff/tracker$name/report.json"

  # Checks of the RTL and of the sky130 netlist, which are the same for every grade
  if [ "$grade" = 137.5 ]; then
    step layout_hashes_fails bash scripts/layout_hashes.sh fails
    step xstate "${make[@]}" xstate
    step gates_sky130 env GATES_BUILD="$build/gates/sky130" bash tests/gates/sky130/run.sh
  fi

  # Read each verdict, where a report left from an earlier run counts as none
  for config in engine$name tracker$name; do
    if [[ $signed_this_run != *" $config "* ]]; then
      verdicts+=("$grade MHz $config: not signed off, its sign-off did not run")
    elif [ "$(verdict "$config")" = "SIGNOFF PASS" ]; then
      verdicts+=("$grade MHz $config: SIGNOFF PASS")
    else
      verdicts+=("$grade MHz $config: $(verdict "$config"), so it is not signed off")
      while read -r row; do
        verdicts+=("    pending: $row")
      done < <(grep -E "^$config:" signoff/pending | cut -c1-160)
    fi
  done
}

verdicts=()
signed_this_run=" "
for grade in $GRADES; do
  run_grade "$grade"
done

# Print the summary
echo
echo "Sign-off summary"
for line in "${results[@]}"; do
  echo "  $line"
done
for line in "${verdicts[@]}"; do
  echo "  $line"
done

# List the pending rows of the project's own checks, whose keys have no colon
while read -r row; do
  echo "  pending, own check: $row"
done < <(grep -E '^[^:[:space:]]+[[:space:]]' signoff/pending | cut -c1-160)
if [ "$failed" -eq 0 ]; then
  echo "SIGNED OFF: every step passed"
else
  echo "NOT SIGNED OFF: $failed of ${#results[@]} steps failed"
fi
[ "$failed" -eq 0 ]
