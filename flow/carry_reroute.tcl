# carry reads and writebacks routed again over the macros
# A carry read or writeback bit whose global route found M6 over its column full in one gcell climbs
# into the spine and crosses there, which the bus plan gives to the message and address buses (route 75:
# 37 read bits of pair B, 1.1% of its wire across bank 2). Such nets are routed again with the spines
# closed on M6, and only they change.
source [file join [file dirname [info script]] .. scripts read_corner.tcl]
set rules $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
source [file join [file dirname [info script]] fastroute.tcl]

set block [ord::get_db_block]

proc worst {delay} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { utl::error FLW 971 "no $delay path to time" }
    get_property [lindex $paths 0] slack
}
set setup_before [worst max]
set hold_before [worst min]

# spines of the carry columns, by query
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
    set box [$inst getBBox]
    dict lappend columns [$box xMin] [list [$box yMin] [$box yMax] [$box xMax]]
}
set spines {}
dict for {left macros} $columns {
    set macros [lsort -integer -index 0 $macros]
    lappend spines [list $left [lindex $macros 0 1] [lindex $macros 0 2] [lindex $macros end 0]]
}

# nets on a carry macro's data pins whose M6 guide crosses a spine from one side to the other
set nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^(rd_out|wd_in)} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getName] ne "M6"} continue
            set box [$guide getBox]
            foreach spine $spines {
                lassign $spine left bottom right top
                if {[$box xMin] <= $left && [$box xMax] >= $right && [$box yMin] >= $bottom && [$box yMax] <= $top} {
                    dict set nets [$net getName] 1
                }
            }
        }
    }
}

if {[dict size $nets]} {
    foreach spine $spines {
        lassign $spine left bottom right top
        set_global_routing_region_adjustment [list [ord::dbu_to_microns $left] [ord::dbu_to_microns $bottom] \
            [ord::dbu_to_microns $right] [ord::dbu_to_microns $top]] -layer M6 -adjustment 1.0
    }
    global_route -start_incremental
    foreach name [dict keys $nets] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REROUTE_REPORT_DIR)/carry_reroute_drc.rpt -droute_end_iter 64 -verbose 0
    extract_parasitics -for_timing -ext_model_file $rules
}

set setup_after [worst max]
set hold_after [worst min]
set report [open $::env(REROUTE_REPORT_DIR)/carry_reroute_nets.txt w]
foreach name [lsort [dict keys $nets]] { puts $report $name }
close $report
utl::info FLW 972 [format "%d carry nets through a spine routed again, setup at SS from %.1f to %.1f ps, hold at FF from %.1f to %.1f ps" \
    [dict size $nets] $setup_before $setup_after $hold_before $hold_after]
if {$setup_after < $::env(REROUTE_SETUP_MARGIN) && $setup_after < $setup_before} {
    utl::error FLW 973 [format "setup at SS fell under the margin of %.1f ps" $::env(REROUTE_SETUP_MARGIN)]
}
if {$hold_after < $::env(REROUTE_HOLD_MARGIN) && $hold_after < $hold_before} {
    utl::error FLW 974 [format "hold at FF fell under the margin of %.1f ps" $::env(REROUTE_HOLD_MARGIN)]
}
write_db $::env(ECO_ODB)
