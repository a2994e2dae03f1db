#!/bin/bash
# Run the bench on the RTL and on one mutant, and find where their traces part
#   tests/mutants/compare.sh patch NAME [RUN ...]
#   tests/mutants/compare.sh draw FOLDER NUMBER [RUN ...]
# A patch mutant is tests/cases/mutant_NAME.patch, applied to a copy of rtl/.
# A draw mutant is mutant NUMBER of a sign-off run whose output folder is
# FOLDER; its mutated design is built once, and the RTL run is the same build
# with no mutant chosen. A run is one plusargs entry of the design file with
# commas for spaces ("test=resets,seed=2"); the default is every entry.
# PROBE names extra files that bind traces of inner signals into the design;
# their lines start with "I", the port trace's with "P".
set -uo pipefail
cd "$(dirname "$0")/../.."
kind=${1:?usage: tests/mutants/compare.sh patch NAME [RUN ...] | draw FOLDER NUMBER [RUN ...]}
shift
build=${BUILD:-build/mutants}
period=${PERIOD_NS:-7.27}
random_reset=${RANDOM_RESET:-1}
design=${DESIGN:-design.json}
read -r -a probes <<< "${PROBE:-}"

# Build a bench from a file list
build_bench() {
  local out=$1
  shift
  echo "compare: building $out"
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    --x-assign unique --x-initial unique --timescale 1ns/1ps --top-module tracker_tb -DFUNCTIONAL -DUNIT_DELAY= \
    -Itb -Mdir "$out" -o bench "$@" tb/kft_model_pkg.sv tb/event_ledger.sv tb/event_source.sv tb/tracker_tb.sv \
    tests/mutants/port_probe.sv "${probes[@]}" > "$out.build.log" 2>&1 || { tail -20 "$out.build.log"; return 1; }
}

case $kind in
  patch)
    name=${1:?patch name}
    shift
    patch_file=tests/cases/mutant_$name.patch
    work=$build/$name
    [ -f "$patch_file" ] || { echo "compare: $patch_file does not exist"; exit 1; }
    mkdir -p "$work"
    rm -rf "$work/rtl"
    cp -r rtl "$work/rtl"
    patch -s -p1 -d "$work" < "$patch_file" || { echo "compare: $patch_file does not apply"; exit 1; }
    if diff -rq rtl "$work/rtl" > /dev/null; then
      echo "compare: $patch_file changes nothing"
      exit 1
    fi
    rtl_files() { sed -e 's/#.*//' -e '/^[[:space:]]*$/d' -e "s#^rtl/#$1/#" rtl/ihp.f; }
    models=(tests/models/ihp/RM_IHPSG13_2P_256x32_c2_bm_bist.v tests/models/ihp/sg13g2_*.v)
    mapfile -t original_files < <(rtl_files rtl)
    mapfile -t mutant_files < <(rtl_files "$work/rtl")
    build_bench "$work/original" -Irtl "${models[@]}" "${original_files[@]}" || exit 1
    build_bench "$work/mutant" -I"$work/rtl" "${models[@]}" "${mutant_files[@]}" || exit 1
    original_bench=("$work/original/bench")
    mutant_bench=("$work/mutant/bench")
    ;;
  draw)
    folder=${1:?sign-off folder}
    number=${2:?mutant number}
    shift 2
    name=$(basename "$folder")_$number
    work=$build/$name
    command_file=$folder/mutants/bench0/build.log.cmd
    [ -f "$command_file" ] || { echo "compare: $command_file does not exist"; exit 1; }
    mkdir -p "$work"
    # Take the design's files and include folders from sign-off's own build command
    mapfile -t design_files < <(tr ' ' '\n' < "$command_file" | grep -E '^(-I|.*\.s?v$)' | grep -v -E '/tb/|/tb$|^-Itb$')
    build_bench "$work/bench" "${design_files[@]}" || exit 1
    original_bench=("$work/bench/bench")
    mutant_bench=("$work/bench/bench" "+signoff_mutant=$number")
    ;;
  *)
    echo "compare: unknown kind $kind"
    exit 2
    ;;
esac

if [ $# -eq 0 ]; then
  mapfile -t runs < <(python3 -c 'import json, sys; [print(p.lstrip("+").replace(" +", ",")) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' "$design")
else
  runs=("$@")
fi

# Run both and compare the traces
for run in "${runs[@]}"; do
  read -r -a plusargs <<< "$(echo "+$run" | sed 's/,/ +/g')"
  timeout 300 "${original_bench[@]}" +verilator+seed+1 +verilator+rand+reset+$random_reset "${plusargs[@]}" \
    +period_ns=$period > "$work/original.$run.log" 2>&1
  timeout 300 "${mutant_bench[0]}" +verilator+seed+1 +verilator+rand+reset+$random_reset "${plusargs[@]}" \
    "${mutant_bench[@]:1}" +period_ns=$period > "$work/mutant.$run.log" 2>&1
  original_verdict=$(grep -E "^\[.*\] BENCH (PASS|FAIL)|^BENCH (PASS|FAIL)" "$work/original.$run.log" | head -1)
  verdict=$(grep -E "BENCH (PASS|FAIL)" "$work/mutant.$run.log" | head -1)
  for trace in P I; do
    grep "^$trace " "$work/original.$run.log" > "$work/original.$run.$trace"
    grep "^$trace " "$work/mutant.$run.log" > "$work/mutant.$run.$trace"
    lines=$(wc -l < "$work/mutant.$run.$trace")
    differing=$(diff "$work/original.$run.$trace" "$work/mutant.$run.$trace" | grep -c "^>")
    if [ "$differing" -eq 0 ]; then
      echo "compare: $name $run: $trace lines equal ($lines lines)"
    else
      echo "compare: $name $run: $trace lines differ in $differing of $lines, first:"
      diff "$work/original.$run.$trace" "$work/mutant.$run.$trace" | head -4 | sed 's/^/    /'
    fi
  done
  echo "compare: $name $run: RTL ${original_verdict:-gave no verdict}; mutant ${verdict:-gave no verdict}"
done
