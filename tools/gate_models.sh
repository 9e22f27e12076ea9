# gate_sources BUILD_DIR NETLIST
# Prints the netlist, the SRAM models and the cell models for a zero-delay simulation, one a line.
# The PDK has cell models for RVT only, so the LVT and SLVT cells are mapped onto them by wrappers
# that tests/xcheck/cell_map.py writes into the build folder.
gate_sources() {
    local build=$1 netlist=$2
    local repo cells
    repo=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
    cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
    local models=("$cells"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v "$cells"/empty.v)
    python3 "$repo/tests/xcheck/cell_map.py" "$netlist" "${models[@]}" > "$build/cell_map.v" || return 1
    echo "$netlist"
    ls "$repo"/rtl/mem/models/*.sv
    printf '%s\n' "${models[@]}"
    echo "$build/cell_map.v"
}
