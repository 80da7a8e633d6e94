#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the turbo_engine unit testbench
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_engine}
window=${WINDOW:-20}
case_root=${CASE_ROOT:-$root/tests/cases}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

sources=(
  "$root/tests/unit/engine/lint.vlt"
  "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_1024x16_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$root/tb/cells/sg13g2_slgcp_1.sv"
  "$root"/rtl/common/*.sv
  "$root"/rtl/engine/*.sv
)

# lint of the RTL, then the testbench build
verilator --lint-only -Wall -GWINDOW="$window" --top-module turbo_engine +define+FUNCTIONAL \
  "${sources[@]}" > "$build/lint.log" 2>&1 \
  || { cat "$build/lint.log"; exit 1; }

verilator --binary --timing --timescale 1ns/1ps -j 3 --top-module turbo_engine_tb \
  -GWINDOW="$window" +define+FUNCTIONAL -Mdir "$build/obj" -o turbo_engine_tb \
  "${sources[@]}" "$root/tests/unit/engine/turbo_engine_tb.sv" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; exit 1; }

cases=""
index=0
for name in engine_clean engine_r13 engine_r12 engine_r23; do
  cases="$cases +case$index=$case_root/$name"
  index=$((index + 1))
done

# fixed latency and credits at once; then gaps and late credits
runs=(
  "+latency=5 +expect_latency=9 +repeats=2"
  "+latency=5 +gap=40 +credit_delay=60 +desc_delay=7 +busy_table=1 +verilator+seed+21"
  "+latency=9 +gap=15 +credit_delay=400 +desc_delay=3 +extrinsics=0 +verilator+seed+22"
)

passed=0
failed=0
for index in "${!runs[@]}"; do
  log=$build/run$index.log
  # shellcheck disable=SC2086
  "$build/obj/turbo_engine_tb" $cases ${runs[$index]} > "$log" 2>&1 || true
  grep -E "^(settings|block|ERROR)" "$log" | head -40
  line=$(grep -E "^turbo_engine: [0-9]+ passed, [0-9]+ failed$" "$log" || true)
  if [[ -z $line ]]; then
    echo "run $index ended without a result, see $log"
    failed=$((failed + 1))
    continue
  fi
  echo "$line"
  read -r run_passed run_failed < <(echo "$line" | sed -E 's/turbo_engine: ([0-9]+) passed, ([0-9]+) failed/\1 \2/')
  passed=$((passed + run_passed))
  failed=$((failed + run_failed))
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
