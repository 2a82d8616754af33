#!/usr/bin/env bash
# ==========================================================================
# signoff.sh : whole sign-off run and the project's own checks
# ==========================================================================

# Usage: scripts/signoff.sh [v1.0] [frame_count]
# Runs on the final databases of build/flow (v1.0) and of the frame
# counter ECO, which `make signoff` builds first, both unless the levels
# are named. Each step prints its verdict, and the last line counts them.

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

# The levels to run, both by default: v1.0 and frame_count
levels="${*:-v1.0 frame_count}"
run_level() {
    [[ " $levels " == *" $1 "* ]]
}

# DONE's wrap takes 65,536 frames, too long for the sign-off bench, so the
# ECO level's bench runs it here, beside the sign-off runs.
done_wrap() {
    env BUILD_DIR=build/long_bench_frame_count bash scripts/run_long_bench.sh \
        eco/frame_count/design.json +test=done_wrap > build/checks/done_wrap.log 2>&1
}
if run_level frame_count; then
    done_wrap &
    done_wrap_job=$!
fi

# The levels run side by side, each with half the threads
whole_threads=$threads
level_count=$(wc -w <<< "$levels")
threads=$(( whole_threads / level_count > 1 ? whole_threads / level_count : 1 ))
if run_level v1.0; then
    signoff_whole signoff/sru.toml build/signoff > /dev/null 2>&1 &
    base_job=$!
fi
if run_level frame_count; then
    signoff_whole signoff/sru_frame_count.toml build/signoff_frame_count > /dev/null 2>&1 &
    eco_job=$!
fi
level_result() {
    cat "$2.log" 2>/dev/null
    wait "$1"
}
if run_level v1.0; then
    step "v1.0 signoff" level_result "$base_job" build/signoff
fi
if run_level frame_count; then
    step "frame_count signoff" level_result "$eco_job" build/signoff_frame_count
fi
threads=$whole_threads

# ==========================================================================
# Own checks
# ==========================================================================

if run_level v1.0; then
    own_checks v1.0 build/flow build/signoff build/flow/reports/scan_chains.txt rtl
fi
if run_level frame_count; then
    own_checks frame_count build/frame_count/repair build/signoff_frame_count \
        build/frame_count/flow/reports/scan_chains.txt build/frame_count/src/rtl
    job_result() {
        cat "$2"
        wait "$1"
    }
    step "frame_count done-wrap" job_result "$done_wrap_job" build/checks/done_wrap.log
fi

echo
if [ "$failed" -ne 0 ]; then
    echo "failed: ${names[*]}"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
