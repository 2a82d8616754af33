#!/bin/sh
# ==========================================================================
# run_long_bench.sh : a bench run too long for the sign-off list
# ==========================================================================

# Usage: scripts/run_long_bench.sh DESIGN_JSON PLUSARGS...
# Builds the design file's bench over its RTL, the macro models of
# rtl/sram and a model of the kit's clock gate, and runs it once with the
# given plusargs and the first clock's period. BUILD_DIR moves the output.

cd "$(dirname "$0")/.." || exit 1
design=$1
shift
build=${BUILD_DIR:-build/long_bench}
mkdir -p "$build"

sources=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join(design["files"] + design["bench"]["files"]))
print(design["bench"]["top"])
print(design["clocks"][0]["period_ns"])' "$design") || { echo "long_bench: FAIL (cannot read $design)"; exit 1; }
files=$(echo "$sources" | sed -n 1p)
top=$(echo "$sources" | sed -n 2p)
period=$(echo "$sources" | sed -n 3p)

verilator --binary --timing -Wno-fatal --top-module "$top" -Mdir "$build" -j 4 \
  tb/icg_model.v rtl/sram/fakeram_256x128.v rtl/sram/fakeram_256x64.v rtl/sram/fakeram7_256x32.v \
  $files > "$build/build.log" 2>&1 || { tail -n 20 "$build/build.log"; echo "long_bench: FAIL (build)"; exit 1; }

"$build/V$top" "$@" "+period_ns=$period" > "$build/run.log" 2>&1
status=$?
tail -n 5 "$build/run.log"

[ $status -eq 0 ] || { echo "long_bench: FAIL (exit $status)"; exit 1; }
grep -q "BENCH FAIL" "$build/run.log" && { echo "long_bench: FAIL"; exit 1; }
# Verilator's own report lines begin with a dash and follow the bench's last line
last=$(grep -v '^- ' "$build/run.log" | tail -n 1)
[ "$last" = "BENCH PASS" ] || { echo "long_bench: FAIL (no BENCH PASS at the end)"; exit 1; }
echo "long_bench: PASS"
