#!/bin/bash
# Prove the waiting queue's load_valid mutant equal to the issue schedule
set -euo pipefail
cd "$(dirname "$0")/../.."
work=${WORK:-build/equiv/waiting}
library=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export TMPDIR=/tmp
rm -rf "$work"
mkdir -p "$work/in"
cp "$library" "$work/in/"

# Hold load_valid at 1 for the last entry, in a copy of the module
sed 's/waiting_next\[entry\] = load_valid && waiting_count == COUNT_BITS'"'"'(entry) ? load_context : waiting\[entry\];/waiting_next[entry] = (load_valid || entry == CONTEXTS - 1) \&\& waiting_count == COUNT_BITS'"'"'(entry) ? load_context : waiting[entry];/' \
  rtl/engine/issue_schedule.sv > "$work/issue_schedule.sv"
if cmp -s rtl/engine/issue_schedule.sv "$work/issue_schedule.sv"; then
  echo "waiting proof: the waiting entry line was not found"
  exit 1
fi
diff rtl/engine/issue_schedule.sv "$work/issue_schedule.sv" || true

# Write both as references
# The view masks issue_context outside an issue, as the step pipeline's first register does.
echo "waiting proof: writing the references"
gatesyn ref --top issue_schedule_view --lib "$library" --findings "$work/in/golden.findings" -o "$work/in/golden.v" \
  rtl/kft_pkg.sv rtl/kit/ihp/clock_gate.sv rtl/engine/issue_schedule.sv tools/eqcheck/issue_schedule_view.sv \
  > "$work/golden.log" 2>&1 || { tail "$work/golden.log"; exit 1; }
gatesyn ref --top issue_schedule_view --lib "$library" --json "$work/mutant.json" -o "$work/mutant_ref.v" \
  rtl/kft_pkg.sv rtl/kit/ihp/clock_gate.sv "$work/issue_schedule.sv" tools/eqcheck/issue_schedule_view.sv \
  > "$work/mutant.log" 2>&1 || { tail "$work/mutant.log"; exit 1; }

# Map the mutant to gates, since the checker takes no word cells in the candidate
# The one x of the reference is a case default that no input reaches, and is set to 0.
yosys -q -l "$work/gates.log" -p "read_liberty -lib $work/in/$(basename "$library"); read_json $work/mutant.json;
  hierarchy -top issue_schedule_view; techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $work/in/mutant.v" \
  > /dev/null

# Run the proof; only exit 0 passes
echo "waiting proof: running the equivalence checker"
cp tools/eqcheck/waiting_job.yaml "$work/job.yaml"
cd "$(realpath "$work")"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E "Verdict|why" eqcheck.out || tail -5 eqcheck.out
if [ "$status" -ne 0 ]; then
  echo "waiting proof: FAILED (exit $status)"
  exit 1
fi
echo "waiting proof: the mutant equals the issue schedule"
