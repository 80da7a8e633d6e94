#!/usr/bin/env bash
# ============================================================================
# run.sh : four-state reset check of lerma_fec under Icarus
# ============================================================================
# Usage: tests/xcheck/run.sh [file ...]
#        tests/xcheck/run.sh --gate [top_netlist [engine_netlist]]
# A file given here replaces the RTL file of the same name. With --gate the
# final netlists are simulated instead, by default the top's eco4 and the
# partition's eco_hold database. XCHECK_BUILD sets the work folder and
# XCHECK_TIMEOUT the limit of each step in seconds (900).
set -u
cd "$(dirname "$0")/../.."

limit=${XCHECK_TIMEOUT:-900}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Design files
if [ "${1:-}" = --gate ]; then
  top=${2:-build/flow/lerma_fec/results/ihp-sg13g2/lerma_fec/eco4/6_final.v}
  engine=${3:-build/flow/turbo_engine/results/ihp-sg13g2/turbo_engine/eco_hold/6_final.v}
  build=${XCHECK_BUILD:-build/bench/xcheck_gate}
  mkdir -p "$build"
  for netlist in "$top" "$engine"; do
    [ -s "$netlist" ] || { echo "XCHECK FAIL: no netlist $netlist"; exit 1; }
  done
  echo "netlists: $top $engine"

  # The kit's models have no delay, so a flop behind a deeper branch of the
  # clock tree would take the new Q of a flop on a shorter branch. A derived
  # copy gives every flop and latch output 100 ps, which puts Q after all
  # clock edges of the same instant.
  sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' \
    "$cells/sg13g2_stdcell.v" > "$build/sg13g2_stdcell_qdelay.v"
  delayed=$(grep -c 'buf #0.1 (Q' "$build/sg13g2_stdcell_qdelay.v")
  [ "$delayed" -gt 0 ] || { echo "XCHECK FAIL: no flop output found in the cell models"; exit 1; }
  design=("$top" "$engine" "$build/sg13g2_stdcell_qdelay.v" "$cells/sg13g2_udp.v")
else
  build=${XCHECK_BUILD:-build/bench/xcheck}
  mkdir -p "$build"
  design=()
  for file in rtl/common/*.sv rtl/engine/*.sv rtl/top/*.sv; do
    for replacement in "$@"; do
      [ "$(basename "$replacement")" = "$(basename "$file")" ] && file=$replacement
    done
    design+=("$file")
  done
  design+=(tb/cells/sg13g2_slgcp_1.sv)
fi

# Compile
start=$SECONDS
timeout "$limit" iverilog -g2012 -DFUNCTIONAL -s lerma_fec_xcheck_tb -o "$build/xcheck.vvp" \
  "${design[@]}" \
  "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_1024x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  tests/xcheck/lerma_fec_xcheck_tb.sv > "$build/compile.log" 2>&1
status=$?
compiled=$((SECONDS - start))
if [ "$status" -ne 0 ]; then
  grep -v 'sorry: ifnone with an edge-sensitive path' "$build/compile.log" | tail -20
  [ "$status" -eq 124 ] && echo "XCHECK FAIL: compile not done within $limit s" || echo "XCHECK FAIL: compile"
  exit 1
fi

# Simulate
start=$SECONDS
timeout "$limit" vvp -n "$build/xcheck.vvp" > "$build/xcheck.log" 2>&1
status=$?
echo "compile ${compiled} s, simulation $((SECONDS - start)) s"
grep -E '^XCHECK' "$build/xcheck.log"
if [ "$status" -eq 124 ]; then
  echo "XCHECK FAIL: no result within $limit s"
  exit 1
elif [ "$status" -ne 0 ]; then
  echo "XCHECK FAIL: vvp exit status $status, see $build/xcheck.log"
  exit 1
fi
if ! grep -q '^XCHECK' "$build/xcheck.log"; then
  echo "XCHECK FAIL: no verdict in $build/xcheck.log"
  exit 1
fi
grep -q '^XCHECK PASS' "$build/xcheck.log" && ! grep -q '^XCHECK FAIL' "$build/xcheck.log"
