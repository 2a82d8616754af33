#!/usr/bin/env bash
# ==========================================================================
# ci.sh : the test command, function and flow through placement
# ==========================================================================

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

# A verdict line of signoff is read, since PARTIAL also exits 0
signoff_step() {
    local log="$1"
    shift
    signoff "$@" 2>&1 | tee "$log"
    grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\)' "$log" && ! grep -q '^FAIL ' "$log"
}

mkdir -p build/ci

# Model and memories
step model-selftest python3 model/test_sru_model.py
step sram-models bash scripts/run_sram_model_test.sh rtl/sram

# The function checks run beside the flow through global placement, on
# the cores that the flow leaves: its stages run at the thread count that
# the Makefile pins (STAGE_THREADS), whatever NUM_THREADS says.
flow_threads=$(sed -n 's/^STAGE_THREADS := *//p' Makefile)
if ! [[ "$flow_threads" =~ ^[0-9]+$ ]]; then
    echo "ci: no STAGE_THREADS in the Makefile"
    exit 1
fi
spare=$(( $(nproc) > flow_threads + 1 ? $(nproc) - flow_threads : 1 ))
function_checks() {
    local config="$1" out="$2" cores="$3" name="$4"
    signoff_step "build/ci/$name.log" \
        run "$config" --only lock,design,bench,coverage,mutants \
        --out "$out" -j "$cores" > "build/ci/$name.out" 2>&1
    echo $? > "build/ci/$name.rc"
}
function_checks signoff/sru.toml build/signoff_ci_function "$spare" function &
function_job=$!

step flow-place make place
step signoff-early signoff_step build/ci/early.log \
    run signoff/sru.toml --early build/flow/4_place.odb --out build/signoff_ci_early
step floorplan-check make check NUM_THREADS="$threads"
step mutant-proof env PROVE_TASKS=prove bash scripts/prove_mutant_l3_newest.sh

wait "$function_job"
function_rc() { cat "build/ci/$1.out"; return "$(cat "build/ci/$1.rc" 2>/dev/null || echo 1)"; }
step signoff-function function_rc function

echo
if [ "$failed" -ne 0 ]; then
    echo "failed: ${names[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
