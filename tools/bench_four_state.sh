#!/usr/bin/env bash
# Every sign-off run of the bench in four states, in Poppy

set -uo pipefail
cd "$(dirname "$0")/.."
build=${BENCH_DIR:-build/bench4}
threads=${BENCH_THREADS:-4}
period=${BENCH_PERIOD:-7.27}
design=${DESIGN_FILE:-design.json}
start_time=$SECONDS
mkdir -p "$build"

if ! command -v poppy > /dev/null; then
  echo "bench four-state: the simulator (poppy) is not installed"
  exit 1
fi

# List the RTL, the memory and cell models and the bench
{ ls tests/models/ihp/*.v; sed -e 's/#.*//' -e '/^[[:space:]]*$/d' rtl/ihp.f
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design"; } > "$build/files.f"
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
if [ ${#runs[@]} -eq 0 ]; then
  echo "bench four-state: no runs in $design"
  exit 1
fi

# Run each entry, and judge it as sign-off judges the bench
failed=0
for entry in "${runs[@]}"; do
  read -r -a plusargs <<< "$entry"
  name=$(echo "$entry" | sed -e 's/^+//' -e 's/ +/,/g')
  log=$build/$name.log
  echo "bench four-state: running $name"
  code=0
  timeout 900 poppy sim -f "$build/files.f" -Itb --top tracker_tb --timescale 1ns/1ps --seed 1 --threads 1 \
    --build-threads "$threads" "${plusargs[@]}" +period_ns=$period > "$log" 2>&1 || code=$?
  if [ "$code" -eq 0 ] && ! grep -q 'BENCH FAIL\|%Error\|^ERROR\|Assertion failed' "$log" \
      && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "bench four-state: $name PASS"
  else
    echo "bench four-state: $name FAILED (exit $code), see $log"
    grep -m 3 'BENCH FAIL\|%Error\|^ERROR\|Assertion failed' "$log"
    failed=$((failed + 1))
  fi
done

echo "bench four-state: $((${#runs[@]} - failed)) of ${#runs[@]} runs passed in $((SECONDS - start_time)) s"
[ "$failed" -eq 0 ]
