#!/bin/bash
# words: [--edit SED] output folder, netlist (.odb or Verilog), stages folder of the synthesis, sources
set -euo pipefail

# A fault of this script exits 5, so that it never reads as a refuted proof (exit 1), which the failing
# case expects.
trap 'exit 5' ERR

edit=""
if [[ ${1:-} == --edit ]]; then
    edit=$(realpath -e "$2")
    shift 2
fi
if [[ $# -lt 4 ]]; then
    echo "equivalence.sh needs an output folder, a netlist, a stages folder and the sources" >&2
    exit 5
fi
netlist=$(realpath -e "$2")
stages=$(realpath -e "$3")
out_dir=$1
shift 3
sources=()
for source in "$@"; do sources+=("$(realpath -e "$source")"); done
threads=${THREADS:-4}
budget=${EQUIVALENCE_BUDGET:-600}

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in the
# resolved output folder with every input one folder below.
mkdir -p "$out_dir"
cd "$(realpath "$out_dir")"
rm -rf inputs report.json eqcheck.log equivalence.log summary.txt
mkdir inputs

# libraries
lib_dir=/opt/orfs/flow/platforms/asap7/lib/NLDM
libraries=()
for vt in LVT SLVT; do
    libraries+=(
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz)
done
for macro in fakeram7_256x256 fakeram7_64x256 fakeram_256x64 fakeram7_256x32; do
    libraries+=($lib_dir/$macro.lib)
done

# reference
# The RTL ties scan_out to zero and the stitched chains drive it, so the port is left out of both sides.
gatesyn ref --top oed --threads "$threads" $(printf -- '--lib %s ' "${libraries[@]}") \
    --remove-port scan_out --findings inputs/findings.txt -o inputs/ref.v "${sources[@]}" > reference.log 2>&1 \
    || { tail -20 reference.log; exit 5; }

# netlist
if [[ $netlist == *.odb ]]; then
    echo "read_db $netlist; write_verilog inputs/netlist_full.v" > inputs/write_netlist.tcl
    laypnr -exit -no_init -threads "$threads" inputs/write_netlist.tcl > netlist.log 2>&1 \
        || { tail -20 netlist.log; exit 5; }
else
    cp "$netlist" inputs/netlist_full.v
fi
perl -0pe 's/,\s*scan_out\);/);/; s/^ output (\[\d+:0\] )?scan_out;/ wire $1scan_out;/m' \
    inputs/netlist_full.v > inputs/netlist.v
if grep -q '^ output .*scan_out;' inputs/netlist.v; then
    echo "scan_out is still a port of inputs/netlist.v" >&2
    exit 5
fi

# changed copy for the failing case
if [[ -n $edit ]]; then
    mv inputs/netlist.v inputs/netlist_unchanged.v
    sed -f "$edit" inputs/netlist_unchanged.v > inputs/netlist.v
    if diff inputs/netlist_unchanged.v inputs/netlist.v > inputs/edit.diff; then
        echo "$edit changes nothing in the netlist" >&2
        exit 5
    fi
fi

# stages of the same synthesis, as hints
cp -r "$stages" inputs/stages

# job
# Both clocks are listed, so the rule against pulses on clocks and resets is off and the crossings
# between them go unchecked. scan_en is held low, so the proof covers the functional mode alone.
library_list=$(printf "'%s', " "${libraries[@]}")
cat > job.yaml <<EOF
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/netlist.v', 'inputs/ref.v.boxes']
verilog_design1_top: 'oed'
verilog_design2_top: 'oed'
liberty_files: [${library_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
hints: ['inputs/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# proof
start=$(date +%s)
status=0
eqcheck --config job.yaml > equivalence.log 2>&1 || status=$?
wall=$(( $(date +%s) - start ))

# summary
verdict=$(grep -o 'Verdict: .*' equivalence.log | tail -1 || true)
{
    echo "netlist   $netlist"
    [[ -n $edit ]] && echo "edit      $edit"
    echo "exit      $status"
    echo "wall      $wall s of $budget s, $threads threads"
    echo "${verdict:-Verdict: none (no verdict line in equivalence.log)}"
    grep -m1 -o 'Found difference for .*' equivalence.log || true
} > summary.txt
cat summary.txt

if [[ $status -eq 0 && $verdict != "Verdict: EQUIVALENT"* ]]; then
    echo "exit 0 without an EQUIVALENT verdict" >&2
    exit 5
fi
exit $status
