#!/bin/bash
# Prove the unreset end flag of link 1 changes nothing at the ingest's outputs
#   tests/mutants/proofs/run_ended.sh
# The proof is a k-induction. Three bad inputs must fail: the two flags
# compared directly, the flag of link 1 kept over a map start, and resets
# held for one cycle only, the last two on the outputs alone.
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=$(realpath -m "${WORK:-build/mutants-proofs/ended}")
failed=0

# Clock each gated register on its gate's enable, as the gate does with scan_en low
ungate() {
  python3 - "$1" "$2" <<'PY'
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
gates = re.findall(r"clock_gate\s+\w+\s*\((.*?)\);", text, re.S)
for body in gates:
    enable = re.search(r"^\s*\.enable\s*\((.*)\),\s*$", body, re.M).group(1)
    clock = re.search(r"\.gated_clk\s*\((\w+)\)", body).group(1)
    text, count = re.subn(r"always_ff @\(posedge %s\) begin" % clock,
                          "always_ff @(posedge clk) if (%s) begin" % enable.replace("\\", r"\\"), text)
    if count != 1 or re.search(r"posedge %s\b" % clock, text):
        sys.exit("ungate: %s: the gated clock %s is not clocking exactly one block" % (source, clock))
open(target, "w").write(text)
PY
}

mkdir -p "$work/src"
for unit in ingest map_control config_stage; do
  ungate "rtl/top/$unit.sv" "$work/src/$unit.sv" || exit 1
done

# Take the reset off link 1's end flag in a copy
# KEEP_ENDED also keeps the flag of link 1 over a map start, which must fail.
sed -e 's/^module ingest$/module ingest_mutant/' \
    -e '/^ *logic  *ended;$/a\    logic        ended_reset_n;\n    logic        ended_clear;\n\n    assign ended_reset_n = link_state_reset_n[link] || link == 1;\n`ifdef KEEP_ENDED\n    assign ended_clear = link == 0;\n`else\n    assign ended_clear = 1'"'"'b1;\n`endif' \
    -e '/Mark the end of the map/,/end else if (map_start) begin/{s/link_state_reset_n\[link\]/ended_reset_n/;s/(map_start)/(map_start \&\& ended_clear)/}' \
    "$work/src/ingest.sv" > "$work/src/ingest_mutant.sv"
if [ "$(grep -c 'ended_reset_n' "$work/src/ingest_mutant.sv")" -ne 4 ] ||
   [ "$(grep -c 'map_start && ended_clear' "$work/src/ingest_mutant.sv")" -ne 1 ] ||
   ! grep -q '^module ingest_mutant$' "$work/src/ingest_mutant.sv"; then
  echo "ended flag: the ingest's text was not as expected"
  exit 1
fi

files="$(realpath rtl/kft_pkg.sv)
$(realpath tests/mutants/proofs/clock_gate_stub.sv)
$(realpath tests/models/ihp/sg13g2_dfrbp_1.v)
$(realpath rtl/kit/ihp/synchronizer.sv)
$work/src/map_control.sv
$(realpath rtl/top/hit_binning.sv)
$work/src/config_stage.sv
$work/src/ingest.sv
$work/src/ingest_mutant.sv
$(realpath tests/mutants/proofs/ended_miter.sv)"

# Run one job: NAME DEFINES MODE DEPTH EXPECTED
run_job() {
  local name=$1 defines=$2 mode=$3 depth=$4 expected=$5
  local dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  awk -v files="$files" '{ if ($0 == "@FILES@") print files; else print }' tests/mutants/proofs/ended_flag.sby |
    sed -e "s/@DEFINES@/$defines/" -e "s/@MODE@/$mode/" -e "s/@DEPTH@/$depth/" -e "s/@ENGINE@/smtbmc yices/" \
    > "$dir/job.sby"
  echo "ended flag: $name, $mode to depth $depth, expecting $expected"
  local start=$SECONDS
  timeout "${LIMIT:-900}" sby -f -d "$dir/run" "$dir/job.sby" > "$dir/sby.log" 2>&1
  local status
  status=$(cut -d' ' -f1 "$dir/run/status" 2>/dev/null)
  grep -E "summary: (engine_0|successful|  failed)" "$dir/sby.log" | head -3 | sed 's/^.*summary: /    /'
  echo "ended flag: $name: ${status:-no status} in $((SECONDS - start)) s"
  [ "$status" = "$expected" ] || failed=1
}

run_job unreset "" prove 8 PASS
run_job flags_apart "-D COMPARE_FLAGS" bmc 4 FAIL
run_job kept_over_start "-D KEEP_ENDED -D OUTPUTS_ONLY" bmc 30 FAIL
run_job short_reset "-D SHORT_RESET -D OUTPUTS_ONLY" bmc 30 FAIL

if [ $failed -ne 0 ]; then
  echo "ended flag: FAILED"
  exit 1
fi
echo "ended flag: link 1's unreset end flag changes nothing at the ingest's outputs"
