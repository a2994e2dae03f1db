#!/bin/bash
# Outputs of the step pipeline that a constant of one step can reach
#   tests/mutants/proofs/noise_cone.sh [FIELD]
# FIELD is a field of layer_constants_t (noise by default). The pipeline is
# synthesized to gates and flattened, so the cone is followed bit by bit
# through every register. The noise must reach result_state[44:29] (c11) alone
# among the outputs (result_* and bank_read_*).
set -uo pipefail
cd "$(dirname "$0")/../../.."
field=${1:-noise}
work=${WORK:-build/mutants/proofs}/cone_$field
mkdir -p "$work"

# Find the field's bits in the packed constants
case $field in
  spacing) low=80 ;;
  spacing_square) low=64 ;;
  noise) low=48 ;;
  resolution) low=32 ;;
  window) low=16 ;;
  cut) low=0 ;;
  *) echo "noise cone: unknown field $field"; exit 2 ;;
esac
bits="w:issue_constants_$low"
for bit in $(seq $((low + 1)) $((low + 15))); do bits="$bits w:issue_constants_$bit %u"; done

echo "noise cone: synthesizing the step pipeline"
cat > "$work/cone.ys" <<YS
plugin -i slang
read_slang rtl/kft_pkg.sv tests/models/ihp/sg13g2_slgcp_1.v rtl/kit/ihp/clock_gate.sv rtl/engine/pipeline_register.sv rtl/engine/split_multiplier.sv rtl/engine/seed_table.sv rtl/engine/reciprocal_seed.sv rtl/engine/nearest_hit.sv rtl/engine/step_pipeline.sv --top step_pipeline
synth -flatten -top step_pipeline
splitnets -ports -format _
tee -q -o $work/inputs.txt select -list $bits
tee -q -o $work/reached.txt select -list $bits %co* w:result_* w:bank_read_* %u %i
YS
yosys -q -l "$work/yosys.log" -s "$work/cone.ys" > /dev/null 2>&1 || { tail -5 "$work/yosys.log"; exit 1; }
inputs=$(wc -l < "$work/inputs.txt")
[ "$inputs" -eq 16 ] || { echo "noise cone: found $inputs of the 16 input bits"; exit 1; }

# Compare the outputs reached with the c11 field of the result
sed 's#.*/##' "$work/reached.txt" | sort > "$work/reached_names.txt"
for bit in $(seq 29 44); do echo "result_state_$bit"; done | sort > "$work/c11_names.txt"
echo "noise cone: $field reaches $(wc -l < "$work/reached_names.txt") output bits:"
tr '\n' ' ' < "$work/reached_names.txt" | fold -w 120
echo
if cmp -s "$work/reached_names.txt" "$work/c11_names.txt"; then
  echo "noise cone: $field reaches the result's c11 alone"
  exit 0
fi
echo "noise cone: $field reaches more than the result's c11"
exit 1
