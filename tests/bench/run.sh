#!/usr/bin/env bash
# ============================================================================
# run.sh : build the top-level testbench once and run every test
# ============================================================================
# Usage: tests/bench/run.sh [test ...]   (default: all runs)
#        BENCH_VARIANT=eco [ECO_RTL=folder] tests/bench/run.sh [test ...]
#        BENCH_TB=discards tests/bench/run.sh   (the discards bench, make discards-bench)
set -u
cd "$(dirname "$0")/../.."

variant=${BENCH_VARIANT:-base}
period_ns=9.708
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# The ECO design is the top RTL with the engine of the patched copy
case $variant in
  base)
    build=build/bench/verilator
    logs=build/bench/logs
    design=(rtl/common/*.sv rtl/engine/*.sv rtl/top/*.sv)
    ;;
  eco)
    build=build/bench/eco/verilator
    logs=build/bench/eco/logs
    eco_rtl=${ECO_RTL:-build/eco/rtl}
    if [ ! -f "$eco_rtl/engine/ext_scale.sv" ]; then
      echo "$eco_rtl is missing, run make eco-rtl"
      exit 1
    fi
    design=("$eco_rtl"/common/*.sv "$eco_rtl"/engine/*.sv rtl/top/*.sv)
    ;;
  lowpower)
    build=build/bench/lowpower/verilator
    logs=build/bench/lowpower/logs
    lowpower_rtl=${LOWPOWER_RTL:-build/lowpower/rtl}
    if [ ! -f "$lowpower_rtl/engine/ext_scale.sv" ]; then
      echo "$lowpower_rtl is missing, run make lowpower-rtl"
      exit 1
    fi
    design=("$lowpower_rtl"/common/*.sv "$lowpower_rtl"/engine/*.sv rtl/top/*.sv)
    ;;
  *)
    echo "unknown variant $variant"
    exit 1
    ;;
esac

# The discards bench replaces the testbench's top by its patched copy
top=lerma_fec_tb
bench=(tb/*.sv)
if [ "${BENCH_TB:-}" = discards ]; then
  if [ ! -f build/bench/discards/tb/lerma_fec_tb.sv ]; then
    echo "build/bench/discards is missing, run make discards-bench"
    exit 1
  fi
  top=lerma_fec_discards_tb
  build=$build/discards
  logs=$logs/discards
  bench=(tb/axi_lite_master.sv tb/dm_beat_driver.sv tb/fr_stream_checker.sv build/bench/discards/tb/lerma_fec_tb.sv)
  [ $# -eq 0 ] && set -- ingest_errors
fi
mkdir -p "$build" "$logs"

# Build
verilator --binary --timing -j 3 -Wno-fatal -DFUNCTIONAL \
  --top-module $top -Mdir "$build" -o $top \
  "${design[@]}" "${bench[@]}" tb/cells/sg13g2_slgcp_1.sv \
  "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_1024x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$logs/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 20 '%Error' "$logs/build.log"
  echo "build failed, see $logs/build.log"
  exit 1
fi

# Runs, each with the clock period appended last as the sign-off does
runs=("$@")
if [ ${#runs[@]} -eq 0 ] && [ "$variant" != base ]; then
  runs=("workload +variant=eco" single conv punct "backpressure +variant=eco" tables "reconfig +variant=eco"
        core_reset ctrl_reset registers ingest_errors full_region)
elif [ ${#runs[@]} -eq 0 ]; then
  runs=(workload single conv punct backpressure tables reconfig
        core_reset ctrl_reset registers ingest_errors full_region)
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  name=${run%% *}
  extra=""
  [ "$name" != "$run" ] && extra=${run#* }
  label=$(echo "$run" | sed 's/ +/,/g')
  log=$logs/$label.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/$top" +test=$name $extra +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  note=$(grep '^FIGURE' "$log" | tr '\n' ' ')
  [ $verdict = FAIL ] && note=$(grep -m 1 'BENCH FAIL' "$log" | cut -c 1-160)
  printf '%-4s %-26s %6.1f s  %s\n' "$verdict" "$label" "$seconds" "$note"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
