#!/bin/sh
# ============================================================================
# run_top_smoke.sh  Build and run the top-level smoke test
# ============================================================================
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/top/top_smoke_tb}
mkdir -p "$build"

# BANK_MODEL names another file in place of rtl/shp_bank.sv
sources="$root/rtl/shp_pkg.sv $root/sim/ICGx1_ASAP7_75t_R.sv $root/sim/fakeram_256x128.sv $root/sim/fakeregfile_128x64.sv"
for file in "$root"/rtl/*.sv; do
  case "$file" in
    */shp_pkg.sv) ;;
    */shp_bank.sv) [ -n "$BANK_MODEL" ] || sources="$sources $file" ;;
    *) sources="$sources $file" ;;
  esac
done
[ -z "$BANK_MODEL" ] || sources="$sources $BANK_MODEL"

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ps/1ps --top-module shp_top_smoke_tb --Mdir "$build" -o top_smoke_tb \
  $sources "$root/tests/unit/shp_top_smoke_tb.sv" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  exit 1
}

"$build/top_smoke_tb" | tee "$build/run.log"
grep -q '^ALL PASS$' "$build/run.log"
