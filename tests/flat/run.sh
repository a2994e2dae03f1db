#!/usr/bin/env bash
# Flat timing across both levels

set -uo pipefail
cd "$(dirname "$0")/../.."

TIMER=${TIMER:-sta -no_init -exit}
BUILD=${BUILD:-build}
OUT=${OUT:-$BUILD/flat}
CORNERS=${CORNERS:-slow fast}
MODES=${MODES:-func shift capture}
JOBS=${JOBS:-2}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}

# The variant of each level's layout: ECO 2 changes the top alone
VARIANT=${VARIANT:-base}
ENGINE_VARIANT=${ENGINE_VARIANT:-$VARIANT}
variant() { if [ "$1" = engine ]; then echo "$ENGINE_VARIANT"; else echo "$VARIANT"; fi; }
results() { echo "$BUILD/flow/$1/results/ihp-sg13g2/$1/$(variant "$1")"; }
TOP_NETLIST=${TOP_NETLIST:-$(results tracker)/6_final.v}
ENGINE_NETLIST=${ENGINE_NETLIST:-$(results engine)/6_final.v}

declare -A corner_name=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
declare -A sram_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m55C)

# Pick a level's SPEF for a corner: sign-off's extraction when it is newer
# than the routed netlist, else the flow's own. The 150 MHz grade's
# sign-off folders carry the grade in their names, and an ECO's its name.
grade=${CORE_GRADE:?set CORE_GRADE to the grade, 137.5 or 150}
spef() {
  local level=$1 corner=$2
  local eco=$(variant "$level")
  eco=${eco/base/}
  local signoff=$BUILD/signoff/$level${grade/137.5/}${eco:+_$eco}/parasitics/${corner_name[$corner]}.spef
  local netlist=$(results "$level")/6_final.v
  if [ -f "$signoff" ] && [ "$signoff" -nt "$netlist" ]; then
    echo "$signoff"
  else
    echo "$(results "$level")/6_final.spef"
  fi
}

# Time one corner in one mode, in a session of its own
session() {
  local corner=$1 mode=$2
  local dir=$OUT/${corner}_$mode
  local top_spef=${TOP_SPEF:-$(spef tracker "$corner")}
  local engine_spef=${ENGINE_SPEF:-$(spef engine "$corner")}
  rm -rf "$dir"
  mkdir -p "$dir"
  {
    echo "top netlist: $TOP_NETLIST"
    echo "engine netlist: $ENGINE_NETLIST"
    echo "top parasitics: $top_spef"
    echo "engine parasitics: $engine_spef"
  } > "$dir/inputs.txt"
  FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_OUT=$dir \
    FLAT_LIBS="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner_name[$corner]}.lib \
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_${sram_corner[$corner]}.lib" \
    FLAT_TOP_NETLIST=$TOP_NETLIST FLAT_ENGINE_NETLIST=$ENGINE_NETLIST \
    FLAT_TOP_SPEF=$top_spef FLAT_ENGINE_SPEF=$engine_spef FLAT_SDC=constraints/tracker_$mode.sdc \
    FLAT_THROUGH=${THROUGH:-} \
    $TIMER tests/flat/flat_timing.tcl 2>&1 | tee "$dir/session.log" | grep --line-buffered "^flat $corner $mode: "
  if ! grep -q "^flat timing $corner $mode: " "$dir/session.log"; then
    echo "flat timing $corner $mode: FAIL; the session ended without a verdict" | tee -a "$dir/session.log"
  fi
}

mkdir -p "$OUT"
echo "flat timing: $TIMER, sessions in $OUT, $JOBS at a time"
for corner in $CORNERS; do
  echo "flat timing: $corner corner, parasitics ${TOP_SPEF:-$(spef tracker "$corner")} and ${ENGINE_SPEF:-$(spef engine "$corner")}"
done

# Run the sessions side by side
running=0
for corner in $CORNERS; do
  for mode in $MODES; do
    if [ "$running" -ge "$JOBS" ]; then
      wait -n
      running=$((running - 1))
    fi
    session "$corner" "$mode" &
    running=$((running + 1))
  done
done
wait

# Collect the verdicts
passed=0
failed=0
for corner in $CORNERS; do
  for mode in $MODES; do
    line=$(grep "^flat timing $corner $mode: " "$OUT/${corner}_$mode/session.log" | tail -n 1)
    echo "$line"
    case "$line" in
      *": PASS"*) passed=$((passed + 1)) ;;
      *) failed=$((failed + 1)) ;;
    esac
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
