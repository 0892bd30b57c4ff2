#!/bin/bash
# ============================================================================
# run_bank.sh  Build and run the bank testbench at each bucket count
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build_root=${BUILD_DIR:-$root/build/bank/bank_tb}
seed=${SEED:-1}
bucket_counts=${BUCKET_COUNTS:-"256 512 1024"}

# Sources
sources=(
  "$root/rtl/shp_pkg.sv"
  "$root/rtl/shp_prefix_add.sv"
  "$root/rtl/shp_booth_mul.sv"
  "$root/rtl/shp_tag_unit.sv"
  "$root/sim/ICGx1_ASAP7_75t_R.sv"
  "$root/rtl/shp_clock_gate.sv"
  "$root/sim/fakeram_256x128.sv"
  "$root/sim/fakeregfile_128x64.sv"
  "$root/rtl/shp_sram_sp_256x128.sv"
  "$root/rtl/shp_sram_tp_128x64.sv"
  "$root/rtl/shp_bank_intake.sv"
  "$root/rtl/shp_wheel.sv"
  "$root/rtl/shp_candidate.sv"
  "$root/rtl/shp_bank_ctrl.sv"
  "$root/rtl/shp_bank.sv"
  "$root/tests/unit/shp_bank_tb.sv"
)

fail() {
  echo "FAIL run_bank: $1"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"

status=0
for buckets in $bucket_counts; do
  build=$build_root/b$buckets
  log=$build/run.log
  mkdir -p "$build" || fail "cannot create $build"

  # Build
  verilator --binary --timing --assert --timescale 1ns/1ps -j 4 \
    -Wno-fatal -Wno-lint -Wno-style \
    -GBUCKETS=$buckets --top-module shp_bank_tb --Mdir "$build/obj" -o shp_bank_tb \
    "${sources[@]}" > "$build/build.log" 2>&1 || {
    tail -20 "$build/build.log"
    fail "build failed at BUCKETS=$buckets, see $build/build.log"
  }

  # Run
  timeout 1200 "$build/obj/shp_bank_tb" "+verilator+seed+$seed" "+mix_seed=$seed" > "$log" 2>&1
  run_status=$?
  grep -E "^(ERROR|ORDER|INFO|PASS|FAIL|commit_loop_cycles)|Assertion" "$log" | head -60

  if [ $run_status -ne 0 ]; then
    echo "FAIL run_bank: simulation exited with status $run_status at BUCKETS=$buckets (seed $seed)"
    status=1
  elif ! grep -q "^PASS shp_bank_tb" "$log"; then
    echo "FAIL run_bank: no PASS line at BUCKETS=$buckets, see $log"
    status=1
  fi
done

[ $status -eq 0 ] || exit 1
echo "PASS run_bank (seed $seed, BUCKETS $bucket_counts)"
