#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the Viterbi unit testbench
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_viterbi}
mkdir -p "$build"

verilator --binary --timing --timescale 1ns/1ps -j 2 --top-module viterbi_tb \
  -Mdir "$build/obj" -o viterbi_tb \
  "$root/tb/cells/sg13g2_slgcp_1.sv" \
  "$root/rtl/common/clock_gate.sv" \
  "$root"/rtl/top/viterbi_*.sv "$root/rtl/top/viterbi.sv" \
  "$root/tests/unit/viterbi/viterbi_tb.sv" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; exit 1; }

python3 "$root/tests/unit/viterbi/stress_cases.py" "$build/stress" > "$build/stress.log"

model_cases="+case0=$root/tests/cases/viterbi_r12 +case1=$root/tests/cases/viterbi_r23"
model_cases+=" +case2=$root/tests/cases/viterbi_r34"
stress_cases=""
index=0
for name in ties_p0 ties_p1 ties_p2 zero_p3 extreme_p0 extreme_p2; do
  stress_cases+=" +case$index=$build/stress/$name"
  index=$((index + 1))
done

# fixed latency and credits at once first, then gaps and late credits
runs=(
  "$model_cases +repeats=2 +latency=7"
  "$model_cases +repeats=3 +latency=3 +gap=30 +credit_delay=40 +desc_delay=5 +verilator+seed+11"
  "$model_cases +repeats=3 +latency=12 +gap=60 +credit_delay=300 +desc_delay=20 +verilator+seed+12"
  "$model_cases +repeats=2 +latency=1 +gap=85 +credit_delay=2 +verilator+seed+13"
  "$stress_cases +latency=7"
  "$stress_cases +latency=2 +gap=40 +credit_delay=60 +verilator+seed+14"
)

passed=0
failed=0
for index in "${!runs[@]}"; do
  log=$build/run$index.log
  # shellcheck disable=SC2086
  "$build/obj/viterbi_tb" ${runs[$index]} > "$log" 2>&1 || true
  grep -E "^(settings|cycles per block|gated clock|ERROR)" "$log" | head -20
  line=$(grep -E "^viterbi: [0-9]+ passed, [0-9]+ failed$" "$log" || true)
  if [[ -z $line ]]; then
    echo "run $index ended without a result, see $log"
    failed=$((failed + 1))
    continue
  fi
  echo "$line"
  read -r run_passed run_failed < <(echo "$line" | sed -E 's/viterbi: ([0-9]+) passed, ([0-9]+) failed/\1 \2/')
  passed=$((passed + run_passed))
  failed=$((failed + run_failed))
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
