#!/bin/bash
# Link side unit testbench: receivers, FIFOs, reset synchronizers and ingest
set -euo pipefail
cd "$(dirname "$0")/../../.."
build=${BUILD:-build/unit/ingest}
mkdir -p "$build"
sources="rtl/kft_pkg.sv rtl/kit/ihp/synchronizer.sv tests/models/ihp/sg13g2_dfrbp_1.v
  rtl/kit/ihp/clock_gate.sv tests/models/ihp/sg13g2_slgcp_1.v
  rtl/top/reset_synchronizer.sv rtl/top/link_fifo.sv rtl/top/link_receiver.sv
  rtl/top/map_control.sv rtl/top/hit_binning.sv rtl/top/config_stage.sv rtl/top/ingest.sv
  tests/unit/ingest/ingest_tb.sv"

echo "ingest: building"
verilator --binary --timing --assert --unroll-count 4 -j 4 -Wno-fatal --top-module ingest_tb -Mdir "$build/verilator" \
  $sources > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

failed=0
for run in "traffic 1" "traffic 2" "config 3" "config 4" "link_reset 5" "link_reset 6" \
           "stale 7" "stale 8" "core_reset 9" "core_reset 10"; do
  set -- $run
  log="$build/$1_$2.log"
  "$build/verilator/Vingest_tb" +test="$1" +seed="$2" > "$log" 2>&1 || true
  if grep -qx PASS "$log" && ! grep -q -E "ERROR|FAIL|Assertion failed" "$log"; then
    echo "ingest: $1 seed $2 passed ($(grep -m1 'maps checked' "$log" | sed 's/^ingest: //'))"
  else
    echo "ingest: $1 seed $2 FAILED, see $log"
    grep -m5 -E "ERROR|FAIL|Assertion" "$log" || tail -n 5 "$log"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "ingest: FAILED"
  exit 1
fi
echo "ingest: all runs passed"
