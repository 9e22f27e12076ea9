# words: output folder, SDC, sources
lassign $argv out_dir sdc
set sources [lrange $argv 2 end]
file mkdir $out_dir

# The netlist is the same at any thread count, so make's THREADS sets it.
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# libraries
# LVT comes first and sets the units, SLVT may be chosen where it pays, the memories come last.
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty [lmap macro {fakeram7_256x256 fakeram7_64x256 fakeram_256x64 fakeram7_256x32} { string cat $lib_dir/$macro.lib }]
read_lef -tech /opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef /opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef /opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# cells left out
# Flip-flops without a scan twin of the same output are barred, because every functional flip-flop is
# swapped for SDFH after the floorplan. The scan flip-flops themselves come in only by that swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* DHLx* DLLx*}

# registers
# Registers keep their names and their polarity, so the reference check and the scan swap see every one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top oed {*}$sources
read_sdc -read_dir /opt/signoff $sdc
# The inner stages guide the equivalence check and leave the netlist as it is. The high build is made
# from two seeds: with one, under the specification's port drivers, the medium build stood by 0.1% of
# the estimate, and its HD issue loop placed 400 ps late (route 77).
synthesize -effort high -tries 2 -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_wns > $out_dir/wns.rpt
write_netlist $out_dir/oed.v
