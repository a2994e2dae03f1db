#!/bin/bash
# Scan shift of every chain of a stitched netlist
set -uo pipefail

if [ $# -lt 2 ] || [[ "$1" != engine && "$1" != tracker ]]; then
  echo "usage: SIMULATE='COMMAND' $0 engine|tracker NETLIST.v [ENGINE_NETLIST.v]" >&2
  exit 2
fi
: "${SIMULATE:?set SIMULATE to the simulator command, as tools/checks.mk does}"
level=$1
shift
netlists=()
for netlist in "$@"; do
  netlists+=("$(realpath "$netlist")")
done

cd "$(dirname "$0")/../.."
build=${BUILD:-build/scan/$level}
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# Trace each chain from its scan input to its scan output, with the spare
# flip-flops that a change in metal uses as ordinary registers
used=()
if [ -n "${SPARE_USED:-}" ]; then
  [ -f "$SPARE_USED" ] || { echo "scan $level: no list of used spare cells at $SPARE_USED"; exit 1; }
  used=(--used "$SPARE_USED")
  echo "scan $level: used spare cells from $SPARE_USED"
fi
echo "scan $level: tracing ${netlists[*]}"
python3 tests/scan/trace_chains.py --top "$level" --header "$build/chains.svh" "${used[@]}" "${netlists[@]}" \
  > "$build/trace.log" 2>&1
cat "$build/trace.log"

# List the sources, with the team's cell models below the shift models
{
  echo "+incdir+$build"
  [ "$level" = tracker ] && echo "+define+TRACKER_LEVEL"
  echo tests/scan/scan_cells.v
  echo "-v $cells/sg13g2_udp.v"
  echo "-v $cells/sg13g2_stdcell.v"
  printf '%s\n' "${netlists[@]}"
  echo tests/scan/scan_shift_tb.sv
} > "$build/sources.f"

# Shift the flush pattern through every chain
echo "scan $level: shifting"
$SIMULATE -f "$build/sources.f" --top scan_shift_tb 2>&1 | tee "$build/shift.log" \
  | grep --line-buffered -E '^(shift:|chain [0-9]+:)'
grep -m 5 -i -E '^error|: error' "$build/shift.log"

# Count a chain as passed when it traces whole and shifts the pattern
passed=0
failed=0
chains=$(grep -c "^trace $level chain " "$build/trace.log")
for ((chain = 0; chain < chains; chain++)); do
  if grep -q "^trace $level chain $chain: .*, ok$" "$build/trace.log" \
      && grep -q "^chain $chain: PASS" "$build/shift.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "scan $level: chain $chain FAILED"
  fi
done

# Count the registers that no chain reaches or that have no scan, and the
# spare flip-flops that a chain reaches
if [ "$chains" -eq 0 ] || grep -q -E "on no chain|without scan|spare flip-flops on a chain|missing from the netlist|no used spare" \
    "$build/trace.log"; then
  failed=$((failed + 1))
  echo "scan $level: registers FAILED"
elif [ -n "${SPARE_USED:-}" ]; then
  passed=$((passed + 1))
  echo "scan $level: every register on a chain, and no spare flip-flop but the used ones"
else
  passed=$((passed + 1))
  echo "scan $level: every register on a chain, and no spare flip-flop"
fi

# Lengths of the chains, for comparison with another layout
echo "scan $level: chain lengths $(sed -n 's/^localparam int CHAIN_LENGTH \[CHAINS\] = .{\(.*\)};$/\1/p' "$build/chains.svh" 2>/dev/null)"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
