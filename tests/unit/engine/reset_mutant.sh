#!/bin/bash
# See the engine bench fail on output registers that miss the core reset
# Each of the four control outputs in turn has its reset line replaced by an
# empty statement, so the register holds its value through a reset. The
# patch tests/cases/mutant_ready_unreset.patch is sign-off's form of the same
# fault for evt_ready: a register whose reset never asserts, clocked in reset.
set -uo pipefail
cd "$(dirname "$0")/../../.."
build=${MUTANT_BUILD:-build/mutants}/engine_reset
rm -rf "$build"
mkdir -p "$build"
survived=0

# Run the engine bench on a changed copy of rtl/engine in folder $1
run_copy() {
  local name=$1
  local copy=$build/$name/rtl
  if diff -rq rtl/engine "$copy/engine" > /dev/null; then
    echo "engine reset mutant $name: the copy is unchanged"
    survived=1
    return
  fi
  diff rtl/engine/engine.sv "$copy/engine/engine.sv" | sed 's/^/  /'
  if TMPDIR="$build/$name" ENGINE_FILES="$(ls "$copy"/engine/*.sv)" sh tests/unit/engine/run.sh \
      > "$build/$name/bench.log" 2>&1; then
    echo "engine reset mutant $name: SURVIVED, the engine bench passed"
    survived=1
  else
    grep -E "^(ERROR|BENCH)|Assertion failed" "$build/$name/bench.log" | head -4 | sed 's/^/  /'
    # A failed check or an assertion of the RTL kills it; a bench that was
    # not built or ended with neither does not
    if grep -q "^running" "$build/$name/bench.log" \
        && grep -Eq "^BENCH FAIL|Assertion failed" "$build/$name/bench.log"; then
      echo "engine reset mutant $name: killed"
    else
      echo "engine reset mutant $name: the bench ended without a verdict"
      survived=1
    fi
  fi
}

# The reset line of each output register, emptied
for output in evt_ready evt_free track_valid track_end; do
  mkdir -p "$build/$output/rtl"
  cp -r rtl/engine "$build/$output/rtl/engine"
  sed -i "s/^\( *\)$output <= 1'b0;\$/\1;/" "$build/$output/rtl/engine/engine.sv"
  run_copy "$output"
done

# Sign-off's form: evt_ready's reset never asserts
mkdir -p "$build/ready_unreset"
cp -r rtl "$build/ready_unreset/rtl"
if patch -s -p1 -d "$build/ready_unreset" < tests/cases/mutant_ready_unreset.patch; then
  run_copy ready_unreset
else
  echo "engine reset mutant ready_unreset: the patch does not apply"
  survived=1
fi

exit $survived
