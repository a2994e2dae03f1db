#!/bin/bash
# Prove the unreset pin registers change nothing behind them
#   tests/mutants/proofs/run_reset_pins.sh
# Each proof also runs once on a bad input that must fail: the close pin left
# free during reset, a status pin whose D is free during reset, and the
# release of the other buffer.
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=$(realpath -m "${WORK:-build/mutants-proofs/reset_pins}")
cd tests/mutants/proofs
failed=0

# Run one job: NAME JOB DEFINES EXPECTED
run_job() {
  local name=$1 job=$2 defines=$3 expected=$4
  local dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  sed "s/@DEFINES@/$defines/" "$job" > "$dir/job.sby"
  cp "$dir/job.sby" "./.$name.sby"
  echo "reset pins: $name, expecting $expected"
  timeout "${LIMIT:-900}" sby -f -d "$dir/run" "./.$name.sby" > "$dir/sby.log" 2>&1
  rm -f "./.$name.sby"
  local status
  status=$(cut -d' ' -f1 "$dir/run/status" 2>/dev/null)
  grep -E "Assert failed" "$dir/sby.log" | head -1 | sed 's/^/    /'
  echo "reset pins: $name: ${status:-no status}"
  [ "$status" = "$expected" ] || failed=1
}

run_job release release_pin.sby "" PASS
run_job release_wrong_buffer release_pin.sby "-D WRONG_BUFFER" FAIL
run_job status status_pin.sby "" PASS
run_job status_d_free status_pin.sby "-D D_FREE" FAIL
run_job close close_pin.sby "" PASS
run_job close_pin_free close_pin.sby "-D PIN_FREE" FAIL

if [ $failed -ne 0 ]; then
  echo "reset pins: FAILED"
  exit 1
fi
echo "reset pins: the unreset release, close and status registers change nothing behind them"
