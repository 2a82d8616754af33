#!/usr/bin/env bash
# ==========================================================================
# run_xprop.sh : four-state reset simulation of sru
# ==========================================================================

# Usage: scripts/run_xprop.sh [netlist.v]
# Without an argument the RTL of design.json is simulated, since Icarus
# Verilog reads it with -g2012. A netlist given as argument (for example
# build/flow/1_synth.v) is simulated in its place with the kit's cell
# models, which shows the X that an RTL "if" hides by taking its else
# branch.
#
# Environment:
#   RTL_DIR         replaces rtl/, for the design files and rtl/sram models
#   BUILD_DIR       output folder, build/sims/xprop
#   XPROP_TIMEOUT   simulation limit in seconds, 600
#
# Every register starts at X, which is the Icarus default.

set -uo pipefail
cd "$(dirname "$0")/.." || exit 1

netlist=${1:-}
rtl=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/sims/xprop}
limit=${XPROP_TIMEOUT:-600}
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell

fail() {
    echo "xprop: FAIL ($1)"
    exit 1
}

mkdir -p "$build/cells" || fail "no build folder $build"

# ==========================================================================
# Cell models
# ==========================================================================

# The RTL instantiates the LVT clock gate, and netlists use RVT, LVT and
# SLVT cells, while the kit has RVT models only. Each model file is copied
# into the build folder once per threshold voltage and renamed, and the
# primitives stay in the RVT copy alone. The kit's dff.v is left out, as it
# redefines the RVT flops for another simulator.
#
# Flop and latch outputs switch 10 ps after the clock. In a zero-delay
# netlist a flop behind a deeper clock branch can otherwise take its
# neighbour's new value on the same edge. The gates that only form
# timing-check conditions are dropped to save run time.
models=()
for file in "$cells"/asap7sc7p5t_*.v "$cells"/empty.v; do
    [ -f "$file" ] || fail "missing cell model $file"
    for vt in R L SL; do
        copy=$build/cells/$(basename "${file%.v}")_$vt.v
        primitives=
        [ $vt = R ] || primitives='/^primitive /,/^endprimitive/d'
        sed -E -e "$primitives" \
            -e '/\/\/ Additional timing gates/,/^\tspecify/{/^\tspecify/!d}' \
            -e 's/^\tbuf \((QN?), (int_fwire_IQN?)\);/\tbuf #(0.01) (\1, \2);/' \
            -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$copy" || fail "cannot write $copy"
        models+=("$copy")
    done
done
[ ${#models[@]} -eq 18 ] || fail "expected 6 kit model files, found $((${#models[@]} / 3))"

# ==========================================================================
# Compile
# ==========================================================================

if [ -n "$netlist" ]; then
    design=$netlist
    echo "xprop: netlist $netlist"
else
    design=$(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + name[len("rtl"):] if name.startswith("rtl/") else name)
' "$rtl") || fail "cannot read design.json"
    echo "xprop: RTL of design.json from $rtl"
fi

# shellcheck disable=SC2206
sources=(tb/xprop_tb.sv $design "$rtl"/sram/*.v "${models[@]}")
for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "missing source $file"
done

start=$SECONDS
iverilog -g2012 -s xprop_tb -o "$build/xprop.vvp" "${sources[@]}" > "$build/compile.log" 2>&1
status=$?
# Icarus notes the clock gate's edge-sensitive ifnone paths, which it
# cannot keep, and always_comb blocks that it makes sensitive to whole
# vectors. Neither changes the function.
grep -v -e 'sorry: constant selects in always_' -e 'sorry: ifnone with an edge-sensitive path' \
    "$build/compile.log" | grep -i -e error -e sorry -e warning
[ $status -eq 0 ] || fail "iverilog exit $status, see $build/compile.log"

# ==========================================================================
# Simulate
# ==========================================================================

timeout "$limit" vvp -n "$build/xprop.vvp" > "$build/run.log" 2>&1
status=$?
grep '^xprop: ' "$build/run.log" | grep -v '^xprop: \(pass\|FAIL\)'
echo "xprop: run time $((SECONDS - start)) s, log $build/run.log"
[ $status -eq 124 ] && fail "time-out after $limit s"
[ $status -eq 0 ] || fail "vvp exit $status"

verdict=$(grep '^xprop: \(pass\|FAIL\)' "$build/run.log" | tail -n 1)
[ -n "$verdict" ] || fail "no verdict in $build/run.log"
echo "$verdict"
[[ $verdict == "xprop: pass"* ]]
