set corner $::env(CORNER)
set platform /opt/orfs/flow/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
}
foreach memory {fakeram7_256x256 fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
    read_liberty $lib_dir/$memory.lib
}
read_db $::env(LAYOUT_ODB)
source $platform/setRC.tcl

# The parasitics come before the SDC, because its port budgets are placed at the clock arrivals that
# they give. Without a SPEF, as on a stage before routing, they are estimated from the placement.
if {$::env(LAYOUT_SPEF) ne ""} {
    read_spef $::env(LAYOUT_SPEF)
    report_parasitic_annotation
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
