#!/bin/bash
# ============================================================================
# run_tag_unit.sh  Build and run the tag unit testbench
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/arith/tag_unit_tb}
seed=${SEED:-1}
log=$build/run.log

# Sources
sources=(
  "$root/rtl/shp_pkg.sv"
  "$root/rtl/shp_prefix_add.sv"
  "$root/rtl/shp_booth_mul.sv"
  "$root/rtl/shp_tag_unit.sv"
  "$root/tests/unit/shp_tag_unit_tb.sv"
)

fail() {
  echo "FAIL run_tag_unit: $1"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
mkdir -p "$build" || fail "cannot create $build"

# Build
verilator --binary --timing --timescale 1ns/1ps -j 4 \
  --top-module shp_tag_unit_tb --Mdir "$build/obj" -o shp_tag_unit_tb \
  "${sources[@]}" > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  fail "build failed, see $build/build.log"
}

# Run
timeout 600 "$build/obj/shp_tag_unit_tb" "+verilator+seed+$seed" > "$log" 2>&1
status=$?
grep -E "^(MISMATCH|PASS|FAIL)" "$log" | head -25

if [ $status -ne 0 ]; then
  fail "simulation exited with status $status (seed $seed)"
fi
if ! grep -q "^PASS shp_tag_unit_tb" "$log"; then
  fail "no PASS line in $log"
fi
echo "PASS run_tag_unit (seed $seed)"
