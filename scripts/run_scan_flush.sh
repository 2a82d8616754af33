#!/usr/bin/env bash
# ==========================================================================
# run_scan_flush.sh : scan chain flush simulation of the netlist
# ==========================================================================

# Usage: scripts/run_scan_flush.sh [netlist.v | database.odb]
# The netlist defaults to build/flow/6_final.v. A database is first written
# out as a netlist in the build folder.
#
# Environment:
#   BUILD_DIR      output folder, build/sims/scan_flush
#   SCAN_REPORT    stitching report, build/flow/reports/scan_chains.txt
#   SCAN_LENGTHS   nine expected chain lengths, replacing the report's
#   SCAN_RESETS    reset levels to hold, one run each, "1 0"
#   SCAN_SEED      pattern seed
#   SCAN_TIMEOUT   limit of each simulation in seconds, 1800

set -uo pipefail
cd "$(dirname "$0")/.." || exit 1

netlist=${1:-build/flow/6_final.v}
build=${BUILD_DIR:-build/sims/scan_flush}
report=${SCAN_REPORT:-build/flow/reports/scan_chains.txt}
resets=${SCAN_RESETS:-1 0}
seed=${SCAN_SEED:-305419896}
limit=${SCAN_TIMEOUT:-1800}
platform=/opt/orfs/flow/platforms/asap7
cells=$platform/verilog/stdcell

fail() {
    echo "scan_flush: FAIL ($1)"
    exit 1
}

mkdir -p "$build/cells" || fail "no build folder $build"
[ -f "$netlist" ] || fail "missing netlist $netlist"
[ -f "$report" ] || fail "missing report $report"

# ==========================================================================
# Netlist from a database
# ==========================================================================

if [[ $netlist == *.odb ]]; then
    database=$netlist
    netlist=$build/$(basename "${database%.odb}").v
    rm -f "$netlist"
    printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER*} %s\n' "$database" "$netlist" \
        > "$build/write_netlist.tcl"
    openroad -no_init -exit -threads 4 "$build/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 \
        || fail "openroad could not write $netlist, see $build/write_netlist.log"
    [ -s "$netlist" ] || fail "openroad wrote no $netlist"
fi
echo "scan_flush: netlist $netlist"

# ==========================================================================
# Cell models
# ==========================================================================

# The kit has RVT models only, so each model file is copied into the build
# folder once per threshold voltage and renamed, and the primitives stay in
# the RVT copy alone. The kit's dff.v is left out, as it redefines the RVT
# flops for another simulator.
#
# Flop and latch outputs switch 10 ps after the clock. In a zero-delay
# netlist a flop behind a deeper clock branch can otherwise take its
# neighbour's new value on the same edge. The gates that only form
# timing-check conditions are dropped, which halves the run time.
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
delayed=$(grep -c '^\sbuf #(0.01) (QN\?,' "$build"/cells/asap7sc7p5t_SEQ_*_R.v)
[ "$delayed" -gt 0 ] || fail "no flop output delay in the sequential models"

# ==========================================================================
# Chains in the netlist and in the report
# ==========================================================================

# Each chain is traced back from scan_out[i] through buffers and inverters
# to the QN of a scan flop, from its SI to the next one, and so on up to
# scan_in[i]. Tracing backwards follows one driver per net, so the
# functional loads of each QN do not matter.
python3 - "$netlist" "$report" "${SCAN_LENGTHS:-}" > "$build/chains.txt" <<'EOF'
import re
import sys

netlist, report, override = sys.argv[1:4]
CHAINS = 9
problems = []

# Statements of the netlist
text = open(netlist).read()
text = re.sub(r"//[^\n]*", "", text)
driver = {}
flops = {}
for statement in text.split(";"):
    statement = " ".join(statement.split())
    match = re.match(r"assign (\S+) = (\S+)$", statement)
    if match:
        driver[match.group(1)] = ("assign", None, match.group(2))
        continue
    match = re.match(r"(\w+) (\\\S+|\w+) \((.*)\)$", statement)
    if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
        continue
    cell, name, body = match.groups()
    pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
    if cell.startswith("SDF"):
        flops[name] = pins
        driver[pins.get("QN", "")] = ("flop", name, None)
    elif re.match(r"(BUF|HB\d)", cell) and "Y" in pins:
        driver[pins["Y"]] = ("buffer", name, pins.get("A"))
    elif re.match(r"(INV|CKINV)", cell) and "Y" in pins:
        driver[pins["Y"]] = ("inverter", name, pins.get("A"))
    else:
        for pin in ("Y", "H", "L", "QN", "Q", "GCLK"):
            if pin in pins:
                driver[pins[pin]] = ("other", name, cell)

def trace(chain):
    net = "scan_out[%d]" % chain
    count = inverters = buffers = 0
    seen = set()
    while net != "scan_in[%d]" % chain:
        if net not in driver:
            return count, inverters, buffers, "net %s has no driver" % net
        kind, name, source = driver[net]
        if kind == "flop":
            if name in seen:
                return count, inverters, buffers, "loop at %s" % name
            seen.add(name)
            count += 1
            net = flops[name].get("SI", "")
        elif kind in ("buffer", "assign"):
            buffers += kind == "buffer"
            net = source
        elif kind == "inverter":
            inverters += 1
            net = source
        else:
            return count, inverters, buffers, "net %s driven by %s %s" % (net, source, name)
    return count, inverters, buffers, ""

# Report of the stitching
listed = {}
for line in open(report):
    fields = line.split()
    if len(fields) >= 4 and fields[0].isdigit():
        listed[int(fields[0])] = (fields[1], int(fields[2]), fields[3])
for chain in range(CHAINS):
    if chain not in listed:
        problems.append("chain %d missing from the report" % chain)
        listed[chain] = ("?", 0, "?")

expected = [listed[chain][1] for chain in range(CHAINS)]
if override:
    expected = [int(value) for value in override.split()]
    if len(expected) != CHAINS:
        problems.append("SCAN_LENGTHS holds %d values, not %d" % (len(expected), CHAINS))
        expected = (expected + [0] * CHAINS)[:CHAINS]

print("report chain  netlist  inverters  buffers  report  report polarity  expected")
total = 0
for chain in range(CHAINS):
    count, inverters, buffers, broken = trace(chain)
    total += count
    clock, length, polarity = listed[chain]
    if broken:
        problems.append("chain %d broken after %d flops: %s" % (chain, count, broken))
        invert = expected[chain] % 2
    else:
        invert = (count + inverters) % 2
        if count != length:
            problems.append("chain %d has %d flops in the netlist, %d in the report"
                            % (chain, count, length))
        if ("inverted" if invert else "true") != polarity:
            problems.append("chain %d is %s in the netlist, %s in the report"
                            % (chain, "inverted" if invert else "true", polarity))
    print("report %-6d %7d  %9d  %7d  %6d  %-15s  %8d" % (chain, count, inverters, buffers,
                                                        length, polarity, expected[chain]))
    print("plusargs +length%d=%d +invert%d=%d" % (chain, expected[chain], chain, invert))

if total != len(flops):
    problems.append("%d scan flops in the netlist, %d on the chains" % (len(flops), total))
print("report scan flops in the netlist: %d, on the chains: %d" % (len(flops), total))
for problem in problems:
    print("problem " + problem)
EOF
[ $? -eq 0 ] || fail "chain trace did not complete"
sed -n 's/^report /scan_flush: /p; s/^problem /scan_flush: problem: /p' "$build/chains.txt"
problems=$(grep -c '^problem ' "$build/chains.txt")
plusargs=$(sed -n 's/^plusargs //p' "$build/chains.txt" | tr '\n' ' ')

# ==========================================================================
# Compile
# ==========================================================================

start=$SECONDS
sources=(tb/scan_flush_tb.sv "$netlist" rtl/sram/*.v "${models[@]}")
iverilog -g2012 -s scan_flush_tb -o "$build/scan_flush.vvp" "${sources[@]}" > "$build/compile.log" 2>&1
status=$?
# Icarus cannot keep the edge-sensitive ifnone paths of the clock gate
# models, and no delays are simulated anyway
grep -v 'sorry: ifnone with an edge-sensitive path' "$build/compile.log" \
    | grep -i -e error -e sorry -e warning | head -n 20
[ $status -eq 0 ] || fail "iverilog exit $status, see $build/compile.log"
echo "scan_flush: compiled in $((SECONDS - start)) s"

# ==========================================================================
# Simulate
# ==========================================================================

# One run for each reset level, side by side
start=$SECONDS
pids=()
for level in $resets; do
    # shellcheck disable=SC2086
    timeout "$limit" vvp -n "$build/scan_flush.vvp" $plusargs +seed="$seed" +reset_level="$level" \
        > "$build/run_reset$level.log" 2>&1 &
    pids+=($!)
done

failed=0
bits=0
index=0
for level in $resets; do
    wait "${pids[$index]}"
    status=$?
    index=$((index + 1))
    log=$build/run_reset$level.log
    grep '^scan_flush: ' "$log" | grep -v '^scan_flush: \(pass\|FAIL\)'
    verdict=$(grep '^scan_flush: \(pass\|FAIL\)' "$log" | tail -n 1)
    echo "${verdict:-scan_flush: no verdict in $log}, resets at $level"
    if [ $status -eq 124 ]; then
        echo "scan_flush: time-out after $limit s"
        failed=$((failed + 1))
    elif [ $status -ne 0 ] || [[ $verdict != "scan_flush: pass"* ]]; then
        failed=$((failed + 1))
    else
        bits=$((bits + $(sed -E 's/.*, ([0-9]+) bits\)$/\1/' <<< "$verdict")))
    fi
done
echo "scan_flush: simulated in $((SECONDS - start)) s"

runs=$(wc -w <<< "$resets")
if [ "$failed" -eq 0 ] && [ "$problems" -eq 0 ] && [ "$runs" -gt 0 ]; then
    echo "scan_flush: pass (9 chains, $bits bits)"
    exit 0
fi
echo "scan_flush: FAIL ($failed of $runs runs failed, $problems netlist problems)"
exit 1
