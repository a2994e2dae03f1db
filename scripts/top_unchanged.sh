#!/usr/bin/env bash
# Top level unchanged by an ECO: the same DEF and netlist as its start

set -uo pipefail
if [ $# -ne 4 ]; then
  echo "usage: $0 START.def FINAL.def START.v FINAL.v" >&2
  exit 2
fi

failed=0
for pair in "$1 $2 layout" "$3 $4 netlist"; do
  set -- $pair
  if [ ! -f "$1" ] || [ ! -f "$2" ]; then
    echo "top unchanged: FAIL, $3 missing ($1, $2)"
    failed=$((failed + 1))
    continue
  fi

  # Compare every line but the writer's version comment
  if diff -q <(grep -v '^# generated-by' "$1") <(grep -v '^# generated-by' "$2") > /dev/null; then
    echo "top unchanged: $3 equal to the start, $(grep -c . "$2") lines"
  else
    echo "top unchanged: FAIL, the $3 differs from the start in $(diff <(grep -v '^# generated-by' "$1") \
      <(grep -v '^# generated-by' "$2") | grep -c '^[<>]') lines, first:"
    diff <(grep -v '^# generated-by' "$1") <(grep -v '^# generated-by' "$2") | grep '^[<>]' | head -n 4
    failed=$((failed + 1))
  fi
done
[ "$failed" -eq 0 ] && echo "top unchanged: pass"
[ "$failed" -eq 0 ]
