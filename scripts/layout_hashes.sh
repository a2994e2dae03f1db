#!/usr/bin/env bash
# Hashes of the release's netlists and DEFs
#   scripts/layout_hashes.sh write            write runs/layout_hashes.txt from the build folders
#   scripts/layout_hashes.sh check GRADE      compare one grade's files with the list
#   scripts/layout_hashes.sh fails            check that a changed DEF is caught
# ROOT (default .) is the folder that holds build/, and LIST the list.

set -uo pipefail
cd "$(dirname "$0")/.."
root=${ROOT:-.}
list=${LIST:-runs/layout_hashes.txt}
action=${1:?usage: scripts/layout_hashes.sh write | check GRADE | fails}

# List the files of one grade
grade_files() {
  local folder=build
  [ "$1" = 150 ] && folder=build/grade150
  echo "$folder/synth/engine/engine.v"
  echo "$folder/synth/tracker/tracker.v"
  echo "$folder/flow/engine/results/ihp-sg13g2/engine/base/6_final.def"
  echo "$folder/flow/tracker/results/ihp-sg13g2/tracker/base/6_final.def"
}

case $action in
  write)
    label=${LABEL:-commit $(git rev-parse --short HEAD)}
    {
      echo "# SHA-256 of the synthesized netlists and routed DEFs of both grades"
      echo "# Written by scripts/layout_hashes.sh write from the build of $label"
      for grade in 137.5 150; do
        while read -r file; do
          if [ ! -f "$root/$file" ]; then
            echo "layout hashes: $root/$file is missing" >&2
            exit 1
          fi
          echo "$(sha256sum "$root/$file" | cut -d' ' -f1)  $file"
        done < <(grade_files $grade)
      done
    } > "$list.new" && mv "$list.new" "$list"
    echo "layout hashes: wrote $list"
    ;;

  check)
    grade=${2:?grade}
    failed=0
    checked=0
    while read -r file; do
      expected=$(awk -v f="$file" '$2 == f { print $1 }' "$list")
      if [ -z "$expected" ]; then
        echo "layout hashes: $file has no line in $list"
        failed=1
        continue
      fi
      if [ ! -f "$root/$file" ]; then
        echo "layout hashes: $root/$file is missing"
        failed=1
        continue
      fi
      actual=$(sha256sum "$root/$file" | cut -d' ' -f1)
      checked=$((checked + 1))
      if [ "$actual" = "$expected" ]; then
        echo "layout hashes: $file equals the list"
      else
        echo "layout hashes: $file differs from the list ($actual, listed $expected)"
        failed=1
      fi
    done < <(grade_files "$grade")
    if [ $failed -ne 0 ] || [ $checked -ne 4 ]; then
      echo "layout hashes: FAILED for grade $grade"
      exit 1
    fi
    echo "layout hashes: all 4 files of grade $grade equal the list"
    ;;

  fails)
    # Copy the 137.5 MHz files, change one byte of the engine's DEF, and expect the check to fail
    work=$root/build/layout_hashes_fails
    rm -rf "$work"
    while read -r file; do
      mkdir -p "$work/$(dirname "$file")"
      cp "$root/$file" "$work/$file" || exit 1
    done < <(grade_files 137.5)
    engine_def=$work/build/flow/engine/results/ihp-sg13g2/engine/base/6_final.def
    sed -i '0,/^DESIGN /s/^DESIGN \(.*\) ;/DESIGN \1x ;/' "$engine_def"
    if ROOT=$work LIST=$list "$0" check 137.5; then
      echo "layout hashes fails: the check passed a changed DEF"
      exit 1
    fi
    echo "layout hashes fails: the check rejects the changed DEF"
    rm -rf "$work"
    ;;

  *)
    echo "layout hashes: unknown action $action"
    exit 2
    ;;
esac
