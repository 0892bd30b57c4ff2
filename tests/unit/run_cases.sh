#!/bin/bash
# ============================================================================
# run_cases.sh  Build and run the bank and top case benches
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build_root=${BUILD_DIR:-$root/build/unit/cases}
jobs=${JOBS:-2}

rtl=(
  "$root/rtl/shp_pkg.sv"
  "$root/sim/ICGx1_ASAP7_75t_R.sv"
  "$root/rtl/shp_clock_gate.sv"
  "$root/sim/fakeram_256x128.sv"
  "$root/sim/fakeregfile_128x64.sv"
  "$root/rtl/shp_sram_sp_256x128.sv"
  "$root/rtl/shp_sram_tp_128x64.sv"
  "$root/rtl/shp_prefix_add.sv"
  "$root/rtl/shp_booth_mul.sv"
  "$root/rtl/shp_tag_unit.sv"
  "$root/rtl/shp_wheel.sv"
  "$root/rtl/shp_bank_intake.sv"
  "$root/rtl/shp_bank_ctrl.sv"
  "$root/rtl/shp_candidate.sv"
  "$root/rtl/shp_bank.sv"
)
top_rtl=(
  "$root/rtl/shp_outstanding.sv"
  "$root/rtl/shp_departure_queue.sv"
  "$root/rtl/shp_selector.sv"
  "$root/rtl/shp_sync_2ff.sv"
  "$root/rtl/shp_reset_ctrl.sv"
  "$root/rtl/shp_qm_if.sv"
  "$root/rtl/shp_crossbar.sv"
  "$root/rtl/shp_event_queue.sv"
  "$root/rtl/shp_reg_frontend.sv"
  "$root/rtl/shp_reg_block.sv"
  "$root/rtl/shp_top.sv"
)

# Bench, its sources and its runs
bank_runs=("+test=directed +seed=1" "+test=edges +jump_bound" "+test=shaping +seed=1" "+test=drains" "+test=crossings" "+test=coarse_wrap" "+test=directed +seed=1 +jump_bound" "+test=shaping +seed=1 +jump_bound" "+test=fast_bounds" "+test=fast_bounds +jump_bound" "+test=releases")
top_runs=("+test=order" "+test=linked_write" "+test=waiting_activation" "+test=bucket_carry")

status=0

run_bench() {
  local name=$1
  local top=$2
  shift 2
  local build=$build_root/$name
  mkdir -p "$build"

  verilator --binary --timing --assert --timescale 1ns/1ps -j "$jobs" \
    -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" --Mdir "$build/obj" -o bench \
    "$@" > "$build/build.log" 2>&1 || {
    tail -20 "$build/build.log"
    echo "FAIL run_cases: build of $top failed, see $build/build.log"
    status=1
    return
  }
}

run_one() {
  local name=$1
  local arguments=$2
  local log=$build_root/$name/$(echo "$arguments" | tr -d '+' | tr ' =' '_-').log
  # shellcheck disable=SC2086
  timeout 600 "$build_root/$name/obj/bench" $arguments +period_ns=0.833 > "$log" 2>&1
  if ! grep -q "^BENCH PASS" "$log" || grep -q "^BENCH FAIL" "$log"; then
    echo "FAIL $name $arguments, see $log"
    grep -m 3 "CHECK FAIL" "$log"
    status=1
  else
    echo "PASS $name $arguments"
  fi
}

run_bench bank shp_bank_cases_tb "${rtl[@]}" "$root/tests/unit/shp_bank_cases_tb.sv"
for arguments in "${bank_runs[@]}"; do
  run_one bank "$arguments"
done

run_bench top shp_top_cases_tb "${rtl[@]}" "${top_rtl[@]}" "$root/tests/unit/shp_top_cases_tb.sv"
for arguments in "${top_runs[@]}"; do
  run_one top "$arguments"
done

[ $status -eq 0 ] || exit 1
echo "PASS run_cases"
