#!/bin/bash
# Seed and track side bench: builds the top with engine and ingest stand-ins
# (KIT=sky130 selects the other kit wrappers)
set -e
cd "$(dirname "$0")/../../.."
kit=${KIT:-ihp}
build=${TMPDIR:-/tmp}/track_side_bench_$kit
mkdir -p "$build"
echo "track side: building with the $kit kit"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module track_side_tb --Mdir "$build" -o track_side_tb \
  rtl/kft_pkg.sv rtl/kit/$kit/*.sv tests/models/$kit/*.v \
  rtl/top/reset_synchronizer.sv rtl/top/link_fifo.sv rtl/top/link_receiver.sv \
  rtl/top/word_fifo.sv rtl/top/ram_fifo.sv rtl/top/seed_path.sv rtl/top/dispatcher.sv \
  rtl/top/merge_buffer.sv rtl/top/merge.sv rtl/top/track_path.sv rtl/top/tracker.sv \
  tests/unit/track_side/track_side_pkg.sv tests/unit/track_side/engine_stub.sv \
  tests/unit/track_side/ingest_stub.sv tests/unit/track_side/track_side_tb.sv > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }
status=0
run() {
  echo "track side: run $*"
  "$build/track_side_tb" "$@" | grep -v '^- ' | tee "$build/run.log"
  grep -q '^BENCH PASS' "$build/run.log" || status=1
}
run +latency=1
run +seed=1
run +seed=2 +ready=20 +gap=70
run +seed=3 +ready=95 +gap=0 +spread=0 +prune=0
run +seed=4 +ready=100 +spread=120 +prune=50
run +seed=5 +ready=5 +events=40
if [ $status -eq 0 ]; then echo "track side: all runs passed"; else echo "track side: FAILED"; fi
exit $status
