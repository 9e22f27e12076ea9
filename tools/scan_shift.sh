#!/usr/bin/env bash
# usage: tools/scan_shift.sh BUILD_DIR NETLIST STITCH_LOG
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -ne 3 ]; then
    echo "usage: tools/scan_shift.sh BUILD_DIR NETLIST STITCH_LOG" >&2
    exit 2
fi
mkdir -p "$1"
build=$(cd "$1" && pwd)
netlist=$(realpath "$2")
stitch_log=$3
source "$repo/tools/gate_models.sh"
chains=16

# chain lengths as the stitch reported them
sed -n 's/.*\[INFO FLW-0913\] chain \([0-9]*\) on \([a-z]*\): \([0-9]*\) flip-flops$/\1 \2 \3/p' "$stitch_log" > "$build/stitch.txt"
if [ "$(wc -l < "$build/stitch.txt")" -ne "$chains" ]; then
    echo "scan_shift: $stitch_log reports $(wc -l < "$build/stitch.txt") chains, $chains expected" >&2
    exit 1
fi

# The trace of the netlist gives the inverters along each chain. It also checks the structure,
# but the simulation runs whatever it finds, so that both verdicts are seen.
failed=0
rm -f "$build/chains.txt"
echo "== trace of $netlist"
python3 "$repo/tests/scan/scan_chains.py" "$netlist" "$build/stitch.txt" "$build/chains.txt" \
    > "$build/trace.txt" 2>&1 || failed=1
cat "$build/trace.txt"
if [ ! -s "$build/chains.txt" ]; then
    echo "scan_shift: no chain table written" >&2
    exit 1
fi

# shift simulation, four-state and zero-delay
{ gate_sources "$build" "$netlist"; echo "$repo/tests/scan/oed_scan_tb.sv"; } > "$build/scan.f"
start=$(date +%s)
status=0
(cd "$build" && timeout 1800 poppy sim -f scan.f --top oed_scan_tb --timescale 1ps/1ps \
    --threads 4 --build-threads 4 -nospecify +chains="$build/chains.txt") > "$build/scan.log" 2>&1 || status=$?
echo "== shift simulation, $(( $(date +%s) - start )) s"
grep -E '^(chain [0-9]+:|[0-9]+ shifts|SCAN )' "$build/scan.log" || true
# The simulator may print a summary of its warnings after the testbench's last line.
last=$(grep -v -e '^poppy: ' -e ': warning: ' "$build/scan.log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$last" != "SCAN PASS" ]; then
    grep -E '^(ERROR|FATAL)' "$build/scan.log" | grep -v oed_scan_tb.sv | sort | uniq -c | head -12 || true
    echo "scan_shift: simulation failed (exit $status), log in $build/scan.log"
    failed=1
fi

if [ "$failed" -ne 0 ]; then
    echo "SCAN SHIFT FAIL"
    exit 1
fi
echo "SCAN SHIFT PASS"
