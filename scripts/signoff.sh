#!/usr/bin/env bash
# ==========================================================================
# signoff.sh : whole sign-off run and the project's own checks
# ==========================================================================

# Usage: scripts/signoff.sh
# Runs on the final database of build/flow, which `make signoff` builds
# first. Each step prints its verdict, and the last line counts them.

set -uo pipefail
cd "$(dirname "$0")/.."

threads="${NUM_THREADS:-8}"
passed=0
failed=0
names=()

step() {
    local name="$1"
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        names+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# OPEN counts as a pass here, because every miss then stands on the
# pending list. Only PASS is signed off. RECORD=1 renews runs/signoff.csv.
signoff_whole() {
    local config="$1" out="$2"
    local record=()
    if [ "${RECORD:-0}" = 1 ]; then
        record=(--record)
    fi
    signoff run "$config" "${record[@]}" --out "$out" -j "$threads" > "$out.log" 2>&1
    cat "$out.log"
    grep -q '^SIGNOFF \(PASS\|OPEN\)' "$out.log"
}

openroad_check() {
    local script="$1"
    shift
    env "$@" openroad -exit -no_init -threads "$threads" "$script"
}

# The own checks of one level's final database
own_checks() {
    local level="$1" flow="$2" out="$3" scan_report="$4" rtl="$5"
    local final=$flow/6_final.odb
    local spef=$out/parasitics
    local checks=build/checks/$level
    mkdir -p "$checks"

    step "$level layout-check" openroad_check scripts/check_floorplan.tcl CHECK_DB="$final"
    step "$level clock-check" openroad_check scripts/check_clocks.tcl CHECK_DB="$final" \
        CHECK_SPEF_SS="$spef/SS.spef" CHECK_SPEF_FF="$spef/FF.spef" \
        CHECK_REPORT="$checks/clocks_final.txt" FLOW_BUILD="$checks" \
        FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" NUM_THREADS="$threads"
    step "$level xprop-rtl" env RTL_DIR="$rtl" BUILD_DIR="build/sims/$level/xprop" bash scripts/run_xprop.sh
    step "$level xprop-final" env RTL_DIR="$rtl" BUILD_DIR="build/sims/$level/xprop_final" \
        bash scripts/run_xprop.sh "$flow/6_final.v"
    step "$level scan-flush" env SCAN_REPORT="$scan_report" BUILD_DIR="build/sims/$level/scan_flush" \
        bash scripts/run_scan_flush.sh "$flow/6_final.v"
    step "$level bus-table" openroad_check scripts/bus_table.tcl TABLE_DB="$final" \
        TABLE_SPEF_SS="$spef/SS.spef" TABLE_SPEF_FF="$spef/FF.spef" \
        TABLE_OUT="$checks/bus_table.rst" FLOW_BUILD="$checks" \
        FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" NUM_THREADS="$threads"
    step "$level views" make views BUILD="$flow"
    step "$level view-check" make check-views BUILD="$flow"
}

mkdir -p build/checks

# ==========================================================================
# Sign-off
# ==========================================================================

step "signoff" signoff_whole signoff/sru.toml build/signoff

# ==========================================================================
# Own checks
# ==========================================================================

own_checks sru build/flow build/signoff build/flow/reports/scan_chains.txt rtl

echo
if [ "$failed" -ne 0 ]; then
    echo "failed: ${names[*]}"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
