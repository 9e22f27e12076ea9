# hold repair at FF on the trimmed design
# The clock trim moves late register groups up the tree, which makes every path that such a group
# launches earlier. The paths that it leaves under the hold margin of the flow's repair get delay buffers
# here, with FF alone loaded, and only the nets whose pins change are routed again. Filler and decap
# cells make room and are put back.
source [file join [file dirname [info script]] .. scripts read_corner.tcl]
set rules $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
source [file join [file dirname [info script]] fastroute.tcl]
set_dont_use [get_lib_cells $::env(HOLD_REPAIR_DONT_USE)]

set block [ord::get_db_block]
set margin $::env(HOLD_REPAIR_MARGIN)
proc worst_hold {} {
    set paths [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { utl::error FLW 947 "no hold path to time" }
    get_property [lindex $paths 0] slack
}
set before [worst_hold]

set fillers {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
        dict set fillers $name 1
        odb::dbInst_destroy $inst
    }
}
set existing [dict create]
foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }

global_route -start_incremental
repair_timing -hold -hold_margin $margin -skip_pin_swap -verbose

# new buffers and the nets they touch
set added {}
set touched [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]]} continue
    lappend added $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $added $inst] >= 0} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
global_connect
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
if {[llength $added]} {
    detailed_route -output_drc $::env(HOLD_REPAIR_REPORT_DIR)/hold_repair_drc.rpt -droute_end_iter 64 -verbose 0
}
extract_parasitics -for_timing -ext_model_file $rules
set after [worst_hold]

filler_placement [dict keys $fillers]
global_connect
utl::info FLW 948 [format "hold at FF from %.1f to %.1f ps with %d buffers on %d nets, margin %.1f ps" \
    $before $after [llength $added] [dict size $touched] $margin]
write_db $::env(ECO_ODB)
