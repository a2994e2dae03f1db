#!/usr/bin/env bash
# Bench sweeps over noise hits and context counts

set -uo pipefail
cd "$(dirname "$0")/.."
sweep=${1:?usage: tools/bench_sweep.sh noise|contexts}
simulator=${BENCH_SIMULATOR:-poppy}
threads=${BENCH_THREADS:-4}
seeds=${BENCH_SEEDS:-1 2 3 4 5 6 7 8}
build=${BENCH_DIR:-build/h2/bench}/$sweep/$simulator
period=7.27
start_time=$SECONDS
mkdir -p "$build"

case $sweep in
  noise)
    points=${NOISE_HITS:-0 8 16 20 24 28 32 40 48 64 96 128 166}
    figure=noise_candidate_interval_cycles
    ;;
  contexts)
    points=${CONTEXT_COUNTS:-8 9 10}
    figure=candidate_interval_cycles
    ;;
  *)
    echo "bench: unknown sweep $sweep"
    exit 2
    ;;
esac
bench_files="tb/kft_model_pkg.sv tb/event_ledger.sv tb/event_source.sv tb/tracker_tb.sv"
rtl_files=$(sed -e 's/#.*//' -e '/^[[:space:]]*$/d' rtl/ihp.f)

# Write the file list of one variant, with its own copy of the package
# The package copy is the only change, so the RTL in rtl/ is simulated as committed.
write_variant() {
  local folder=$1 contexts=$2
  mkdir -p "$folder"
  sed -e "s/^\( *parameter int CONTEXTS = \)10;/\1$contexts;/" rtl/kft_pkg.sv > "$folder/kft_pkg.sv"
  if ! grep -q "parameter int CONTEXTS = $contexts;" "$folder/kft_pkg.sv"; then
    echo "bench: CONTEXTS = $contexts was not set in $folder/kft_pkg.sv"
    return 1
  fi
  { ls tests/models/ihp/*.v; echo "$rtl_files" | sed "s#^rtl/kft_pkg.sv\$#$folder/kft_pkg.sv#"; echo "$bench_files" | tr ' ' '\n'; } \
    > "$folder/files.f"
}

# Build a variant's bench once; Poppy compiles at each run
build_variant() {
  local folder=$1
  [ "$simulator" = poppy ] && return 0
  echo "bench: building $folder"
  verilator --binary --timing --assert -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -Itb --top-module tracker_tb --Mdir "$folder/obj" -o tracker_tb \
    $(cat "$folder/files.f") > "$folder/build.log" 2>&1 || { tail -n 20 "$folder/build.log"; return 1; }
}

# Run one seed of one variant
# Verilator stops at the first failed assertion unless its error limit is raised, so the figure is still
# printed and the assertion is counted from the log.
run_variant() {
  local folder=$1 log=$2
  shift 2
  if [ "$simulator" = poppy ]; then
    timeout 600 poppy sim -f "$folder/files.f" -Itb --top tracker_tb --timescale 1ns/1ps --seed 1 --threads 1 \
      --build-threads "$threads" "$@" +period_ns=$period > "$log" 2>&1
  else
    timeout 600 "$folder/obj/tracker_tb" "$@" +period_ns=$period +verilator+error+limit+1000 > "$log" 2>&1
  fi
}

# Check a run's log: exit code, no failure or failed assertion, BENCH PASS last, the figure printed
verdict() {
  local code=$1 log=$2
  [ "$code" -eq 0 ] && ! grep -q 'BENCH FAIL\|%Error\|^ERROR\|Assertion failed' "$log" \
    && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && grep -q "^FIGURE $figure " "$log"
}

table=$build/runs.txt
printf "%-8s %-5s %-10s %-6s %-10s %s\n" point seed interval step assertions verdict > "$table"
passed=0
failed=0

# Build the noise sweep's one variant, and each context count's own
if [ "$sweep" = noise ]; then
  folder=$build/base
  write_variant "$folder" 10 && build_variant "$folder" || exit 1
fi
for point in $points; do
  if [ "$sweep" = contexts ]; then
    folder=$build/contexts_$point
    write_variant "$folder" "$point" && build_variant "$folder" || exit 1
    arguments=(+test=workload)
  else
    arguments=(+test=noise +noise=$point)
  fi
  for seed in $seeds; do
    log=$folder/${point}_seed$seed.log
    run_variant "$folder" "$log" "${arguments[@]}" +seed=$seed
    code=$?
    interval=$(awk -v name="$figure" '$1 == "FIGURE" && $2 == name { print $3 }' "$log")
    step=$(awk '$1 == "FIGURE" && $2 == "step_cycles" { print $3 }' "$log")
    assertions=$(grep -c 'ProcAssertFail\|Assertion failed' "$log")
    state=FAIL
    verdict $code "$log" && state=PASS
    if [ $state = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
    printf "%-8s %-5s %-10s %-6s %-10s %s\n" "$point" "$seed" "${interval:-none}" "${step:-none}" "$assertions" "$state" \
      | tee -a "$table"
  done
done

# Sum up each point
echo "bench: $sweep sweep in $simulator, $((SECONDS - start_time)) s, runs in $table"
awk 'NR > 1 { if (!($1 in low) || $3 < low[$1]) low[$1] = $3; if (!($1 in high) || $3 > high[$1]) high[$1] = $3;
       runs[$1]++; if ($6 == "PASS") good[$1]++; if ($3 == "4.000") even[$1]++; if ($5 > 0) asserted[$1]++;
       if (!($1 in seen)) { seen[$1] = 1; order[++count] = $1 } }
     END { printf "%-8s %-10s %-10s %-14s %-12s %s\n", "point", "lowest", "highest", "runs at 4.000", "asserted", "passed";
       for (i = 1; i <= count; i++) { p = order[i];
         printf "%-8s %-10s %-10s %-14s %-12s %s\n", p, low[p], high[p], even[p] + 0 " of " runs[p], asserted[p] + 0,
           good[p] + 0 " of " runs[p] } }' "$table" | tee "$build/summary.txt"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
