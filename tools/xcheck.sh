#!/usr/bin/env bash
# usage: tools/xcheck.sh BUILD_DIR [NETLIST] [--patch FILE]
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}

build=""
netlist=""
patch_file=""
while [ $# -gt 0 ]; do
    case $1 in
        --patch) patch_file=$(realpath "$2"); shift 2 ;;
        -*) echo "xcheck: unknown option $1" >&2; exit 2 ;;
        *)
            if [ -z "$build" ]; then build=$1
            elif [ -z "$netlist" ]; then netlist=$(realpath "$1")
            else echo "xcheck: too many arguments" >&2; exit 2
            fi
            shift ;;
    esac
done
if [ -z "$build" ]; then
    echo "usage: tools/xcheck.sh BUILD_DIR [NETLIST] [--patch FILE]" >&2
    exit 2
fi
mkdir -p "$build"
build=$(cd "$build" && pwd)
bench=$repo/tests/xcheck/oed_xcheck_tb.sv

# one simulation, judged by its exit code and the bench's closing line
failed=0
run_bench() {
    local name=$1 list=$2
    shift 2
    local log=$build/$name.log
    local status=0
    (cd "$build" && poppy sim -f "$list" --top oed_xcheck_tb --timescale 1ps/1ps \
        --threads 4 --build-threads 4 "$@") > "$log" 2>&1 || status=$?
    echo "== $name"
    grep -E '^(s_axis_tready rose|checked|failures of|first failure|XCHECK)' "$log" || true
    grep -E '^(ERROR|FATAL)' "$log" | grep -v oed_xcheck_tb.sv | sort | uniq -c | sort -rn | head -12 || true
    if [ "$status" -ne 0 ] || ! grep -q '^XCHECK PASS' "$log"; then
        echo "xcheck $name: failed (simulator exit $status), log in $log"
        failed=1
    else
        echo "xcheck $name: passed, log in $log"
    fi
}

# netlist with the PDK's cell models and timing off
# The PDK has cell models for RVT only, so the LVT and SLVT cells of the netlist are mapped
# onto them by wrapper modules written into the build folder.
if [ -n "$netlist" ]; then
    cells=$flow_home/platforms/asap7/verilog/stdcell
    models=("$cells"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v "$cells"/empty.v)
    python3 "$repo/tests/xcheck/cell_map.py" "$netlist" "${models[@]}" > "$build/cell_map.v"
    {
        echo "$netlist"
        ls "$repo"/rtl/mem/models/*.sv
        printf '%s\n' "${models[@]}"
        echo "$build/cell_map.v"
        echo "$bench"
    } > "$build/netlist.f"
    run_bench netlist "$build/netlist.f" -nospecify
    exit $failed
fi

# RTL, patched in a copy of rtl/ when a patch is given
source_root=$repo
if [ -n "$patch_file" ]; then
    source_root=$build/patched
    rm -rf "$source_root"
    mkdir -p "$source_root/tb"
    cp -r "$repo/rtl" "$source_root/rtl"
    cp -r "$repo/tb/cells" "$source_root/tb/cells"
    patch -p1 --batch --forward --directory "$source_root" < "$patch_file"
fi
ls "$source_root"/rtl/mem/models/*.sv "$source_root"/rtl/mem/*.sv "$source_root"/rtl/*.sv > "$build/rtl_sources.f"

# The RTL runs once with the project's clock-gate model and once with the bench's own,
# which holds the gated clock low while its enable is unknown.
{ cat "$build/rtl_sources.f"; ls "$source_root"/tb/cells/*.sv; echo "$bench"; } > "$build/rtl.f"
{ cat "$build/rtl_sources.f"; ls "$repo"/tests/xcheck/cells/*.sv; echo "$bench"; } > "$build/rtl_strict_gate.f"
run_bench rtl "$build/rtl.f"
run_bench rtl_strict_gate "$build/rtl_strict_gate.f"
exit $failed
