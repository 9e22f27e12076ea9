# setup recovery on the routed design
# The hold repair at global route times every data input 14 ps early and reads the wires from their
# estimate, so it leaves delay buffers that extraction shows are not needed. On the worst SS paths each
# such buffer is taken out while every FF hold path through it keeps the repair's margin and a guard for
# the changed wire, and only the nets whose pins change are routed again. Filler and decap cells make
# room and are put back.
source [file join [file dirname [info script]] .. scripts read_corner.tcl]
# The shift paths into the scan inputs are timed as well, since a hold buffer may serve them.
unset_case_analysis [get_ports scan_en]
set rules $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
source [file join [file dirname [info script]] fastroute.tcl]

set block [ord::get_db_block]
set target $::env(RECOVERY_SETUP_TARGET)
set hold_floor [expr {$::env(RECOVERY_HOLD_MARGIN) + $::env(RECOVERY_HOLD_GUARD)}]

proc worst {delay} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { utl::error FLW 950 "no $delay path to time" }
    get_property [lindex $paths 0] slack
}
set setup_before [worst max]
set hold_before [worst min]

# largest delay of a buffer over both edges, late (SS) or early (FF)
proc buffer_delay {name side} {
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    set delay 0.0
    foreach edge {rise fall} {
        set step [expr {[get_property $output arrival_${side}_$edge] - [get_property $input arrival_${side}_$edge]}]
        set delay [expr {max($delay, $step)}]
    }
    return $delay
}

# hold buffers on the worst paths
# A path's buffers are tried from its endpoint back. A removal lowers the FF hold slack of every
# endpoint behind the buffer by the buffer's early delay, counted with the removals already chosen.
set loss [dict create]
set chosen [dict create]
set report [open $::env(RECOVERY_REPORT_DIR)/setup_recovery.txt w]
set paths [find_timing_paths -path_delay max -slack_max $target -group_path_count 100000 -endpoint_path_count 1]
foreach path $paths {
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    set buffers {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst [get_property $pin instance]
        if {$inst eq "" || [get_property $pin direction] ne "output"} continue
        set name [get_full_name $inst]
        if {![string match hold* $name] || ![string match BUF* [get_property $inst ref_name]]} continue
        set buffers [linsert $buffers 0 $name]
    }
    set gain 0.0
    foreach name $buffers {
        if {$slack + $gain >= $target} break
        if {[dict exists $chosen $name]} {
            set gain [expr {$gain + [dict get $chosen $name]}]
            continue
        }
        set early [buffer_delay $name min]
        set late [buffer_delay $name max]
        # A path over the reach keeps more than the floor whatever the removals already made take.
        set lost_most [expr {[dict size $loss] ? [tcl::mathfunc::max {*}[dict values $loss]] : 0.0}]
        set reach [expr {$hold_floor + $early + $lost_most + 10.0}]
        set holds [find_timing_paths -through [get_pins $name/Y] -path_delay min -slack_max $reach \
            -group_path_count 10000 -endpoint_path_count 1]
        set least [expr {$reach - $early - $lost_most}]
        foreach hold $holds {
            set end [get_full_name [get_property $hold endpoint]]
            set lost [expr {[dict exists $loss $end] ? [dict get $loss $end] : 0.0}]
            set least [expr {min($least, [get_property $hold slack] - $lost - $early)}]
        }
        if {$least < $hold_floor} {
            puts $report [format "%s kept on %s: FF hold %.1f ps or less after removal" $name $endpoint $least]
            continue
        }
        foreach hold $holds {
            set end [get_full_name [get_property $hold endpoint]]
            dict set loss $end [expr {([dict exists $loss $end] ? [dict get $loss $end] : 0.0) + $early}]
        }
        dict set chosen $name $late
        set gain [expr {$gain + $late}]
        puts $report [format "%s removed on %s: SS setup %.1f ps, %.1f ps gained, FF hold %.1f ps or more after removal" \
            $name $endpoint $slack $late $least]
    }
}
close $report

# removal and routing of the touched nets
set names [dict keys $chosen]
if {[llength $names]} {
    set fillers {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match FILLER* $master] || [string match DECAP* $master]} {
            dict set fillers $master 1
            odb::dbInst_destroy $inst
        }
    }
    set touched {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { utl::error FLW 951 "hold buffer $name not found" }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend touched [$net getName] }
        }
    }
    global_route -start_incremental
    # An empty list would strip every buffer, so the names were checked above.
    remove_buffers [get_cells $names]
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(RECOVERY_REPORT_DIR)/setup_recovery_drc.rpt -droute_end_iter 64 -verbose 0
    extract_parasitics -for_timing -ext_model_file $rules
    filler_placement [dict keys $fillers]
    global_connect
}
set setup_after [worst max]
set hold_after [worst min]
utl::info FLW 949 [format "setup at SS from %.1f to %.1f ps, hold at FF from %.1f to %.1f ps, %d hold buffers removed" \
    $setup_before $setup_after $hold_before $hold_after [llength $names]]
if {$hold_after < $::env(RECOVERY_HOLD_MARGIN) && $hold_after < $hold_before} {
    utl::error FLW 952 [format "hold at FF fell under the margin of %.1f ps" $::env(RECOVERY_HOLD_MARGIN)]
}
write_db $::env(ECO_ODB)
