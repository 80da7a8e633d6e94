#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the top-level unit testbench
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_top}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# By default a stand-in engine replaces the partition and checks addressing
# and order; with ENGINE=real the partition itself decodes and every case is
# compared with the reference model. The Viterbi decoder is always real.
if [[ ${ENGINE:-stand-in} == real ]]; then
  engine_files=("$root"/rtl/engine/*.sv "$sram/RM_IHPSG13_1P_1024x16_c2_bm_bist.v"
                "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
  defines=()
  build=$build/real
else
  engine_files=("$root/tests/unit/top/fake/turbo_engine.sv")
  defines=(+define+STAND_IN_ENGINE)
fi
mkdir -p "$build"

verilator --binary --timing --timescale 1ns/1ps -j 3 --top-module lerma_fec_tb \
  -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL "${defines[@]}" \
  -Mdir "$build/obj" -o lerma_fec_tb \
  "$root/tb/cells/sg13g2_slgcp_1.sv" "$root"/rtl/common/*.sv "$root"/rtl/top/*.sv "${engine_files[@]}" \
  "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/tests/unit/top/lerma_fec_tb.sv" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; exit 1; }

cases=(single workload conv punct reconfig_a reconfig_b)
runs=()
if [[ ${ENGINE:-stand-in} == real ]]; then
  for name in "${cases[@]}"; do
    runs+=("+test=case +case=$root/tests/cases/$name +tables=1")
  done
  runs+=("+test=case +case=$root/tests/cases/workload +tables=1 +beat_gap=3 +fr_stall=30")
else
  for name in "${cases[@]}"; do
    python3 "$root/tests/unit/top/fake_expect.py" "$root/tests/cases/$name" "$build/cases/$name"
  done
  runs+=("+test=regs" "+test=rules")
  for name in "${cases[@]}"; do
    common="+test=case +case=$root/tests/cases/$name +expect=$build/cases/$name"
    runs+=("$common")
    runs+=("$common +beat_gap=3 +fr_stall=30 +fetch_gap=20 +verilator+seed+21")
    runs+=("$common +beat_gap=1 +fr_stall=70 +decode_cycles=20 +verilator+seed+22")
  done
  runs+=("+test=case +case=$root/tests/cases/workload +expect=$build/cases/workload +tables=1")
  runs+=("+test=reset +case=$root/tests/cases/workload +expect=$build/cases/workload")
fi

passed=0
failed=0
for index in "${!runs[@]}"; do
  log=$build/run$index.log
  # shellcheck disable=SC2086
  "$build/obj/lerma_fec_tb" ${runs[$index]} > "$log" 2>&1 || true
  line=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -1 || true)
  if [[ -z $line ]]; then
    echo "run $index ended without a result, see $log"
    failed=$((failed + 1))
    continue
  fi
  grep -E "^ERROR" "$log" | head -5 || true
  echo "run $index ($(sed -e "s#[^ ]*/##g" <<< "${runs[$index]}")): $line"
  if [[ $line =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]] && [[ ${BASH_REMATCH[2]} == 0 ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "top: $passed passed, $failed failed"
[[ $failed == 0 ]]
