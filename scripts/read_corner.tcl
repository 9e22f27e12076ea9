# one corner a session, as sign-off times it, or several named corners together (the clock trim's SS FF)
set corner $::env(CORNER)
set platform /opt/orfs/flow/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner_option {}
if {[llength $corner] > 1} {
    define_corners {*}$corner
}
foreach name $corner {
    if {[llength $corner] > 1} { set corner_option [list -corner $name] }
    foreach vt {LVT SLVT} {
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${vt}_${name}_nldm_220123.lib
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_INVBUF_${vt}_${name}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_${group}_${vt}_${name}_nldm_211120.lib.gz
        }
    }
    foreach memory {fakeram7_256x256 fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
        read_liberty {*}$corner_option $lib_dir/$memory.lib
    }
}
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Parasitics come from the SPEF where one is given, else from the global route's guides, else from the
# placement with clock wires on M5.
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
    read_spef $::env(LAYOUT_SPEF)
} elseif {[info exists ::env(LAYOUT_GUIDES)] && $::env(LAYOUT_GUIDES) ne ""} {
    read_guides $::env(LAYOUT_GUIDES)
    estimate_parasitics -global_routing
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
