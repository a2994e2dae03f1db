#!/usr/bin/env bash
# Gate-level bench of the sky130 netlist

set -uo pipefail
cd "$(dirname "$0")/../../.."
here=tests/gates/sky130
start_time=$SECONDS

threads=${THREADS:-8}
period=12.5
build=${GATES_BUILD:-build/gates/sky130}
mkdir -p "$build"

# Sources: the project's own, or a patched copy of rtl/ and tb/ with its design file
source_root=${SOURCE_ROOT:-.}
design_file=${DESIGN_FILE:-design.json}

# Synthesize, unless a netlist is given
if [ -z "${NETLIST:-}" ]; then
  echo "gates: synthesizing the sky130 netlist"
  make synth-sky130 > "$build/synth.log" 2>&1 || { tail -n 30 "$build/synth.log"; echo "gates: synthesis failed"; exit 1; }
  NETLIST=build/synth/sky130/tracker.v
fi
echo "gates: netlist $NETLIST, $(grep -c '^ *sky130_fd_sc_hd__' "$NETLIST") cells"

# Quiet the memory models
# The kit's memory model prints every access unless VERBOSE is 0, and only the netlist can set it.
sram_model=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
sed -e 's/^\( *sky130_sram_1kbyte_1rw1r_32x256_8\) /\1 #(.VERBOSE(0)) /' "$NETLIST" > "$build/tracker.v"
echo "gates: $(grep -c 'VERBOSE(0)' "$build/tracker.v") memories"

# Read the bench from design.json
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design_file")
mapfile -t run_args < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design_file")

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
rtl_files=$(sed -e 's/#.*//' -e '/^[[:space:]]*$/d' -e "s#^#$source_root/#" "$source_root/rtl/sky130.f")
verilator_options=(--binary --timing --assert -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
  --x-assign unique --x-initial unique -I"$source_root/tb" --top-module tracker_tb -o tracker_tb)

# Build one bench, again only when its inputs change
build_bench() {
  local name=$1
  shift
  local folder=$build/$name
  mkdir -p "$folder"
  local files=()
  for item in "$@"; do [ -f "$item" ] && files+=("$item"); done
  { verilator --version; echo "${verilator_options[*]} $*"; sha256sum "${files[@]}"; } > "$folder/inputs.new"
  if [ -x "$folder/obj/tracker_tb" ] && cmp -s "$folder/inputs.new" "$folder/inputs.sha256"; then
    rm "$folder/inputs.new"
    echo "gates: $name bench is up to date"
    return 0
  fi
  echo "gates: building the $name bench"
  local build_start=$SECONDS
  rm -f "$folder/inputs.sha256"
  if ! verilator "${verilator_options[@]}" --Mdir "$folder/obj" "$@" > "$folder/build.log" 2>&1; then
    tail -n 30 "$folder/build.log"
    echo "gates: the $name bench did not build"
    return 1
  fi
  mv "$folder/inputs.new" "$folder/inputs.sha256"
  echo "gates: $name bench built in $((SECONDS - build_start)) s"
}

build_bench rtl tests/models/sky130/*.v $rtl_files $bench_files || exit 1
build_bench netlist -DFUNCTIONAL -DUNIT_DELAY= -Wno-MODDUP \
  $here/flop_primitives.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram_model" \
  "$build/tracker.v" "$source_root/rtl/kft_pkg.sv" $bench_files || exit 1

# Run one bench with one set of plusargs
run_bench() {
  local name=$1 log=$2
  shift 2
  timeout 7200 "$build/$name/obj/tracker_tb" "$@" +period_ns=$period > "$log" 2>&1
}

# Check a run's log: exit code, clock period taken, no failure and BENCH PASS last
verdict() {
  local code=$1 log=$2
  [ "$code" -eq 0 ] && grep -q "clk_core $(printf '%.3f' $period) ns" "$log" \
    && ! grep -q 'BENCH FAIL\|%Error' "$log" && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]
}

figures() {
  grep '^FIGURE ' "$1" | sed 's/^FIGURE //' | sort
}

passed=0
failed=0
index=0
for args in "${run_args[@]}"; do
  index=$((index + 1))
  tag=$(echo "$args" | tr -d '+' | tr ' =' '_-')
  rtl_log=$build/rtl/$tag.log
  gates_log=$build/netlist/$tag.log
  echo "gates: run $index of ${#run_args[@]}, $args"

  # RTL first, for its figures
  # The RTL starts from zero, because its assertions fire at the first edge from a random state.
  run_bench rtl "$rtl_log" $args
  rtl_code=$?
  rtl_state=FAIL
  verdict $rtl_code "$rtl_log" && rtl_state=PASS

  run_start=$SECONDS
  # Start the netlist's flops and memories from random values, as the chip does
  run_bench netlist "$gates_log" $args +verilator+rand+reset+2 +verilator+seed+$index
  gates_code=$?
  gates_state=FAIL
  verdict $gates_code "$gates_log" && gates_state=PASS

  # Compare the figures with the RTL's
  same=yes
  [ "$(figures "$rtl_log")" = "$(figures "$gates_log")" ] || same=no
  state=PASS
  [ "$rtl_state" = PASS ] && [ "$gates_state" = PASS ] && [ $same = yes ] || state=FAIL
  echo "$state $args: netlist $gates_state in $((SECONDS - run_start)) s, RTL $rtl_state, figures $(
    [ $same = yes ] && echo same || echo differ)"
  echo "  netlist: $(figures "$gates_log" | paste -sd, - | sed 's/,/, /g')"
  echo "  RTL:     $(figures "$rtl_log" | paste -sd, - | sed 's/,/, /g')"
  if [ $state = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep -h 'BENCH FAIL\|%Error' "$rtl_log" "$gates_log" | head -n 5 | sed 's/^/  | /'
  fi
done

echo "gates: $((SECONDS - start_time)) s in all, logs in $build"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
