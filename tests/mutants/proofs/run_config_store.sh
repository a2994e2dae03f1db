#!/bin/bash
# Prove each configuration store mutant equal to the store where a candidate reads it
#   tests/mutants/proofs/run_config_store.sh [NAME ...]
# Fails unless every named proof ends in a pass.
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=$(realpath -m "${WORK:-build/mutants-proofs/config_store}")
quiet=${QUIET:-5}
mode=${MODE:-prove}
depth=${DEPTH:-100}
if [ "$mode" = prove ]; then engine="abc pdr"; else engine="abc bmc3"; fi
names=("$@")
if [ ${#names[@]} -eq 0 ]; then
  names=(square_valid_inverted square_multiply_inverted square_load_any_address square_load_inverted
         square_load_any_constant square_multiply_unreset wbus_valid_unreset)
fi

# Turn the gated clocks of a store or a pipeline register into enables
ungate() {
  sed -e 's/always_ff @(posedge entry_clk\[index\]) begin/always_ff @(posedge clk) if (entry_enable[index]) begin/' \
      -e 's/always_ff @(posedge square_clk) begin/always_ff @(posedge clk) if (square_enable) begin/' \
      -e 's/always_ff @(posedge gated_clk) begin/always_ff @(posedge clk) if (enable) begin/' "$1" > "$2"
  local left
  left=$(grep -c -E "posedge (entry_clk|square_clk|gated_clk)" "$2")
  if [ "$left" -ne 0 ] || ! grep -q -E "if \((entry_enable\[index\]|square_enable|enable)\) begin" "$2"; then
    echo "config store proof: $1 keeps a gated clock"
    failed=1
    return 1
  fi
}

failed=0
mkdir -p "$work"
ungate rtl/engine/config_store.sv "$work/config_store.sv" || exit 1
ungate rtl/engine/pipeline_register.sv "$work/pipeline_register.sv" || exit 1

for name in "${names[@]}"; do
  dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  echo "config store proof: $name, $mode"

  # Build the mutant's store from its patch
  cp -r rtl/. "$dir/rtl/"
  if ! patch -s -p1 -d "$dir" < "tests/cases/mutant_$name.patch"; then
    echo "config store proof: $name: the patch does not apply"
    failed=1
    continue
  fi
  # Clock each gated register on an enable instead, as the gate does with scan_en low
  ungate "$dir/rtl/engine/config_store.sv" "$dir/config_store_mutant.sv" || continue
  sed -i -e 's/^module config_store$/module config_store_mutant/' \
      -e "s/parameter bit MUTANT = 1'b0/parameter bit MUTANT = 1'b1/" "$dir/config_store_mutant.sv"
  pin_mutant=0
  if [ "$name" = wbus_valid_unreset ]; then
    pin_mutant=1
  elif cmp -s rtl/engine/config_store.sv "$dir/rtl/engine/config_store.sv"; then
    echo "config store proof: $name: the patch leaves the store as it is"
    failed=1
    continue
  fi

  # Write the job and run it
  files="$(realpath rtl/kft_pkg.sv)
$(realpath tests/mutants/proofs/clock_gate_stub.sv)
$work/pipeline_register.sv
$work/config_store.sv
$dir/config_store_mutant.sv
$(realpath tests/mutants/proofs/config_store_miter.sv)"
  awk -v files="$files" '{ if ($0 == "@FILES@") print files; else print }' tests/mutants/proofs/config_store.sby |
    sed -e "s/@PIN_MUTANT@/$pin_mutant/" -e "s/@QUIET@/$quiet/" -e "s/@INIT@/${INIT-setundef -zero -init}/" \
        -e "s/@MODE@/$mode/" -e "s/@DEPTH@/$depth/" -e "s/@ENGINE@/$engine/" > "$dir/job.sby"
  timeout "${LIMIT:-1800}" sby -f --abc "$(realpath tests/mutants/proofs/abc_scorr.sh)" -d "$dir/run" "$dir/job.sby" > "$dir/sby.log" 2>&1
  status=$(cat "$dir/run/status" 2>/dev/null)
  grep -E "summary|Assert failed|engine_0" "$dir/sby.log" | tail -4 | sed 's/^/    /'
  echo "config store proof: $name: ${status:-no status}"
  case $status in
    PASS*) ;;
    *) failed=1 ;;
  esac
done

if [ $failed -ne 0 ]; then
  echo "config store proof: FAILED"
  exit 1
fi
echo "config store proof: every mutant reads as the store does"
