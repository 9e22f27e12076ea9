#!/usr/bin/env bash
# usage: tools/gate_latency.sh BUILD_DIR NETLIST
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -ne 2 ]; then
    echo "usage: tools/gate_latency.sh BUILD_DIR NETLIST" >&2
    exit 2
fi
mkdir -p "$1"
build=$(cd "$1" && pwd)
netlist=$(realpath "$2")
source "$repo/tools/gate_models.sh"
result=$build/workload.txt
rm -f "$result"

# the locked limits, or another file of goals for the bad-input case
limits=${LATENCY_LIMITS:-$repo/signoff/oed.limits.toml}
limit=$(python3 -c '
import sys, tomllib
goals = tomllib.load(open(sys.argv[1], "rb")).get("goal", [])
print(*[goal["max"] for goal in goals if goal.get("figure") == "bench_latency_max_cycles"])
' "$limits")
if ! [[ $limit =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
    echo "gate_latency: no single latency bound in $limits" >&2
    exit 1
fi

# the testbench's sustained workload on the netlist, four-state and zero-delay
{ echo "$repo/tb/oed_tb_pkg.sv"; echo "$repo/tb/oed_tb.sv"; gate_sources "$build" "$netlist"; } > "$build/workload.f"
start=$(date +%s)
status=0
(cd "$build" && timeout 3600 poppy sim -f workload.f --top oed_tb --timescale 1ps/1ps \
    --threads 4 --build-threads 4 -nospecify +test=workload) > "$build/workload.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

# The simulator may print a summary of its warnings after the testbench's last line.
last=$(grep -v -e '^- ' -e '^poppy: ' -e ': warning: ' "$build/workload.log" | tail -n 1)
latency=$(sed -n 's/^FIGURE latency_max_cycles \([0-9][0-9]*\)$/\1/p' "$build/workload.log")
{
    echo "netlist $netlist"
    echo "run test=workload, simulator exit $status, $seconds s"
    grep '^FIGURE ' "$build/workload.log" || true
    echo "$last"
} > "$result.new"

verdict=pass
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$build/workload.log"; then
    verdict="fail: the run did not end with BENCH PASS"
elif [ "$(echo "$latency" | wc -w)" -ne 1 ]; then
    verdict="fail: no single latency_max_cycles figure"
elif awk -v value="$latency" -v bound="$limit" 'BEGIN { exit !(value > bound) }'; then
    verdict="fail: latency_max_cycles $latency over the bound of $limit"
fi
echo "latency bound $limit cycles, $verdict" >> "$result.new"
mv "$result.new" "$result"
cat "$result"
if [ "$verdict" != pass ]; then
    grep -m 5 '^ERROR' "$build/workload.log" || true
    echo "gate_latency: log in $build/workload.log"
    exit 1
fi
