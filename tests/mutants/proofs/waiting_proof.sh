#!/bin/bash
# Prove waiting queue mutants equal to the issue schedule from reset
#   tests/mutants/proofs/waiting_proof.sh [TASK ...]
# Each task of waiting_queue.sby names the patch tests/cases/mutant_waiting_TASK.patch
# (without a suffix _deeper, which runs the same patch under a looser bound).
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=${WORK:-build/mutants/proofs}
tasks=("$@")
[ ${#tasks[@]} -eq 0 ] && tasks=(entry9_load entry9_issue_bit0 entry7_bit2)

# Give a copy of the unit ports for its queue
# The assertion on the result timing is left out, so that the results may
# come in any cycle.
view() {
  python3 - "$1" "$2" "$3" <<'PY'
import re, sys
source, target, name = sys.argv[1:]
text = open(source).read()
text = text.replace("module issue_schedule\n", "module %s\n" % name, 1)
text = text.replace("  output logic                    free_valid\n);",
  "  output logic                    free_valid,\n"
  "  output logic                    view_issue_new,\n"
  "  output logic [CONTEXTS-1:0][CONTEXT_BITS-1:0] view_waiting,\n"
  "  output logic [$clog2(CONTEXTS + 1)-1:0] view_waiting_count,\n"
  "  output logic [5:0]              view_cycle_count,\n"
  "  output logic [SLOTS-1:0]        view_slot_retry,\n"
  "  output logic [3:0]              view_returns\n);", 1)
text, removed = re.subn(r"\n  // Results come back only before the turns of busy slots\n  result_before_turn : assert property[^;]*;\n", "\n", text)
text = text.replace("\nendmodule", "\n  assign view_issue_new = issue_new;\n  assign view_waiting = waiting;\n"
  "  assign view_waiting_count = waiting_count;\n  assign view_cycle_count = cycle_count;\n"
  "  assign view_slot_retry = slot_retry;\n"
  "  assign view_returns = {return_step, return_pruned, return_finished, turn_retry};\n\nendmodule", 1)
if removed != 1 or "view_waiting_count = waiting_count" not in text or "view_issue_new," not in text:
    sys.exit("view: the unit's text was not as expected")
open(target, "w").write(text)
PY
}

status=0
for task in "${tasks[@]}"; do
  patch_file=tests/cases/mutant_waiting_${task%_deeper}.patch
  folder=$work/$task
  echo "waiting proof: $task"
  rm -rf "$folder"
  mkdir -p "$folder/mutant"
  cp -r rtl "$folder/mutant/rtl"
  if ! patch -s -p1 -d "$folder/mutant" < "$patch_file"; then
    echo "waiting proof: $patch_file does not apply"
    status=1
    continue
  fi

  # Collect the sources beside the job
  view rtl/engine/issue_schedule.sv "$folder/issue_schedule.sv" issue_schedule || { status=1; continue; }
  view "$folder/mutant/rtl/engine/issue_schedule.sv" "$folder/issue_schedule_mutant.sv" issue_schedule_mutant \
    || { status=1; continue; }
  cp rtl/kft_pkg.sv rtl/kit/ihp/clock_gate.sv tests/models/ihp/sg13g2_slgcp_1.v tests/mutants/proofs/waiting_miter.sv \
    tests/mutants/proofs/waiting_queue.sby "$folder/"

  # Run the task; only PASS counts
  (cd "$folder" && timeout 1800 sby -f waiting_queue.sby "$task" > sby.log 2>&1)
  result=$(grep -o "DONE ([A-Z]*" "$folder/sby.log" | tail -1 | cut -d'(' -f2)
  grep -E "summary: engine|failed assertion|Status" "$folder/sby.log" | tail -4
  echo "waiting proof: $task ${result:-gave no result}"
  [ "$result" = PASS ] || status=1
done
exit $status
