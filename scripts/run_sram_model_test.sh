#!/bin/sh
# ==========================================================================
# run_sram_model_test.sh : build and run the SRAM model test
# ==========================================================================

# Usage: scripts/run_sram_model_test.sh [model directory]
# The models default to rtl/sram. BUILD_DIR moves the Verilator output.

cd "$(dirname "$0")/.." || exit 1
models=${1:-rtl/sram}
build=${BUILD_DIR:-build/sram_model_test}
mkdir -p "$build"

verilator --binary --timing -Wno-fatal --top-module sram_model_tb -Mdir "$build" \
  tb/sram_model_tb.sv \
  "$models/fakeram_256x128.v" \
  "$models/fakeram_256x64.v" \
  "$models/fakeram7_256x32.v" > "$build/build.log" 2>&1 || { tail -n 20 "$build/build.log"; exit 1; }

"$build/Vsram_model_tb" | tee "$build/run.log"

grep -q "BENCH FAIL" "$build/run.log" && exit 1
grep -q "BENCH PASS" "$build/run.log" || exit 1
exit 0
