#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
build=${TMPDIR:-/tmp}/engine_unit
engine_files=${ENGINE_FILES:-$(ls rtl/engine/*.sv)}
clock_gate=${CLOCK_GATE:-rtl/kit/ihp/clock_gate.sv}
echo "building the engine bench in $build"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module engine_tb --Mdir "$build" -o engine_tb \
  rtl/kft_pkg.sv "$clock_gate" rtl/kit/ihp/synchronizer.sv rtl/kit/ihp/sram_2port_256x32.sv \
  tests/models/ihp/sg13g2_slgcp_1.v tests/models/ihp/sg13g2_dfrbp_1.v \
  tests/models/ihp/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $engine_files tests/unit/engine/gate_monitor.sv tests/unit/engine/engine_tb.sv > "$build.log" 2>&1 || { cat "$build.log"; exit 1; }
echo "running"
"$build/engine_tb" | tee "$build.run.log"
grep -q "^BENCH PASS" "$build.run.log" && ! grep -q "BENCH FAIL" "$build.run.log"
