#!/bin/sh
# ============================================================================
# run_selector.sh  Build and run the selector unit testbench
# ============================================================================
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/top/selector_tb}
mkdir -p "$build"

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module shp_selector_tb --Mdir "$build" -o selector_tb \
  "$root/rtl/shp_pkg.sv" \
  "$root/sim/ICGx1_ASAP7_75t_R.sv" \
  "$root/rtl/shp_clock_gate.sv" \
  "$root/rtl/shp_outstanding.sv" \
  "$root/rtl/shp_departure_queue.sv" \
  "$root/rtl/shp_selector.sv" \
  "$root/tests/unit/shp_selector_tb.sv" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  exit 1
}

"$build/selector_tb" | tee "$build/run.log"
grep -q '^ALL PASS$' "$build/run.log"
