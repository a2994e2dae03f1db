#!/bin/bash
# See the bench fail on wrappers whose read data gate takes the read enable unregistered
set -euo pipefail
cd "$(dirname "$0")/../../.."
build=${MUTANT_BUILD:-build/mutants}/sram_wrapper
patch_file=tests/cases/sram_wrapper_early_gate.patch
rm -rf "$build"
mkdir -p "$build/copy/rtl"

# Patch a copy of the kit wrappers
cp -r rtl/kit "$build/copy/rtl/kit"
patch -s -p1 -d "$build/copy" < "$patch_file"
for kit in ihp sky130; do
  if cmp -s rtl/kit/$kit/sram_2port_256x32.sv "$build/copy/rtl/kit/$kit/sram_2port_256x32.sv"; then
    echo "sram wrapper mutant: the patch left the $kit wrapper unchanged"
    exit 1
  fi
done

# Run the bench on each patched wrapper
survived=0
for kit in ihp sky130; do
  if BUILD="$build/bench" KITS=$kit WRAPPER_DIR="$build/copy/rtl/kit" bash tests/unit/sram_wrapper/run.sh \
      > "$build/$kit.log" 2>&1; then
    echo "sram wrapper mutant: SURVIVED, the bench passed the patched $kit wrapper"
    survived=1
  else
    grep -E "^(ERROR|BENCH|sram wrapper: $kit)" "$build/$kit.log" | head -6 || true
    echo "sram wrapper mutant: $kit killed"
  fi
done
exit $survived
