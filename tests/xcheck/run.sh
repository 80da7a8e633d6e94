#!/usr/bin/env bash
# ============================================================================
# run.sh : four-state reset check of lerma_fec under Icarus
# ============================================================================
# Usage: tests/xcheck/run.sh [file ...]
# A file given here replaces the RTL file of the same name.
set -u
cd "$(dirname "$0")/../.."

build=${XCHECK_BUILD:-build/bench/xcheck}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

files=()
for file in rtl/common/*.sv rtl/engine/*.sv rtl/top/*.sv; do
  for replacement in "$@"; do
    [ "$(basename "$replacement")" = "$(basename "$file")" ] && file=$replacement
  done
  files+=("$file")
done

iverilog -g2012 -DFUNCTIONAL -s lerma_fec_xcheck_tb -o "$build/xcheck.vvp" \
  "${files[@]}" tb/cells/sg13g2_slgcp_1.sv \
  "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_1024x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  tests/xcheck/lerma_fec_xcheck_tb.sv > "$build/compile.log" 2>&1 || {
  cat "$build/compile.log"
  echo "XCHECK FAIL: compile"
  exit 1
}

vvp -n "$build/xcheck.vvp" > "$build/xcheck.log" 2>&1
grep -E '^XCHECK' "$build/xcheck.log"
grep -q '^XCHECK PASS' "$build/xcheck.log"
