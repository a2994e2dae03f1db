#!/bin/bash
# Check that the hit map clears every row group within eight releases of its buffer
#   tests/mutants/proofs/run_clear_age.sh
# The RTL and the select mutant must pass; the bit 0 mutant must fail within
# sixteen releases, since its tags then repeat over a stale word.
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=$(realpath -m "${WORK:-build/mutants-proofs/clear_age}")
failed=0

# Prove or refute one hit map: NAME PATCH LIMIT EXPECTED
check() {
  local name=$1 patch_name=$2 limit=$3 expected=$4
  local dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp -r rtl/. "$dir/rtl/"
  if [ -n "$patch_name" ] && ! patch -s -p1 -d "$dir" < "tests/cases/mutant_$patch_name.patch"; then
    echo "clear age: $name: the patch does not apply"
    failed=1
    return
  fi
  sed -e 's/^module hit_map /module hit_map_mutant /' \
      -e "s/parameter bit MUTANT = 1'b0/parameter bit MUTANT = 1'b1/" \
      "$dir/rtl/engine/hit_map.sv" > "$dir/hit_map_mutant.sv"
  files="$(realpath tests/mutants/proofs/sram_stub.sv)
$(realpath rtl/engine/hit_map.sv)
$dir/hit_map_mutant.sv
$(realpath tests/mutants/proofs/clear_age_check.sv)"
  awk -v files="$files" '{ if ($0 == "@FILES@") print files; else print }' tests/mutants/proofs/clear_age.sby |
    sed -e "s/@HIT_MAP@/hit_map_mutant/" -e "s/@LIMIT@/$limit/" > "$dir/job.sby"
  echo "clear age: $name, limit $limit releases, expecting $expected"
  timeout "${LIMIT:-1200}" sby -f -d "$dir/run" "$dir/job.sby" > "$dir/sby.log" 2>&1
  local status
  status=$(cut -d' ' -f1 "$dir/run/status" 2>/dev/null)
  grep -E "Assert failed|summary: (engine|counter)" "$dir/sby.log" | head -3 | sed 's/^/    /'
  echo "clear age: $name: ${status:-no status}"
  [ "$status" = "$expected" ] || failed=1
}

check original "" 8 PASS
check clear_pointer_select clear_pointer_select 8 PASS
check clear_pointer_bit0 clear_pointer_bit0 15 FAIL

if [ $failed -ne 0 ]; then
  echo "clear age: FAILED"
  exit 1
fi
echo "clear age: the RTL and the select mutant clear every group in time, the bit 0 mutant does not"
