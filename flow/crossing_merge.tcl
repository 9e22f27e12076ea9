# one wire a signal across each carry column
# The timing repair isolates loads with buffer and inverter chains that it places by the driver, so a
# signal whose loads lie beyond a carry column can cross it on several nets, each a copy of the same
# signal. Here the far loads of every other copy move to one buffer, or an inverter for a copy of the
# other polarity, placed at the column's far edge and fed from the copy nearest the signal's source, and
# the chains left without loads are taken out. Only the nets whose pins change are routed again.
source [file join [file dirname [info script]] .. scripts read_corner.tcl]
set rules $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
source [file join [file dirname [info script]] fastroute.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

proc worst {delay} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { utl::error FLW 953 "no $delay path to time" }
    get_property [lindex $paths 0] slack
}
set setup_before [worst max]
set hold_before [worst min]

# carry columns, by query
set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
    set box [$inst getBBox]
    dict set spans [$box xMin] [$box xMax]
}
set columns {}
dict for {left right} $spans { lappend columns [list $left $right] }
set columns [lsort -integer -index 0 $columns]

proc pin_x {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$iterm getBBox]
    } else {
        set box [$inst getBBox]
    }
    expr {([$box xMin] + [$box xMax]) / 2}
}

# Buffers and inverters of one input and one output are followed back to the signal that they copy.
proc repeater_input {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $name]} { return "" }
    return [$inst findITerm A]
}
proc copy_of {net} {
    set parity 0
    set path [list [$net getName]]
    for {set step 0} {$step < 64} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set input [repeater_input [$driver getInst]]
        if {$input eq "" || [$input getNet] eq "NULL"} break
        if {[string match INV* [[[$driver getInst] getMaster] getName]]} { set parity [expr {1 - $parity}] }
        set net [$input getNet]
        lappend path [$net getName]
    }
    list [$net getName] $parity $path
}

# copies of one signal across one column, from the same side
set groups [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads {}
    set clocked 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clocked 1 }
        lappend loads $iterm
    }
    if {$clocked || ![llength $loads]} continue
    set x [pin_x $driver]
    set index 0
    foreach column $columns {
        lassign $column left right
        set side [expr {$x < $left ? "west" : ($x > $right ? "east" : "")}]
        if {$side ne ""} {
            set far {}
            foreach iterm $loads {
                set load_x [pin_x $iterm]
                if {($side eq "west" && $load_x > $right) || ($side eq "east" && $load_x < $left)} { lappend far $iterm }
            }
            if {[llength $far]} {
                lassign [copy_of $net] signal parity path
                dict lappend groups [list $index $side $signal] [list $net $parity $far $path]
            }
        }
        incr index
    }
}

# far loads of each further copy onto a buffer or inverter fed from the nearest copy
set buffer_master [$db findMaster $::env(CROSSING_BUFFER)]
set inverter_master [$db findMaster $::env(CROSSING_INVERTER)]
set report [open $::env(CROSSING_REPORT_DIR)/crossing_merge.txt w]
set added {}
set touched [dict create]
set moved 0
set merged 0
set count 0
# A signal that crosses several columns is taken at the farthest column first, so that a new cell
# crosses no column that its copy crossed.
set order [lsort -command {apply {{a b} {
    set east [expr {[lindex $a 1] eq "east" ? 1 : -1}]
    expr {$east * ([lindex $a 0] - [lindex $b 0])}
}}} [dict keys $groups]]
set margin [ord::microns_to_dbu 2.0]
foreach key $order {
    set copies [dict get $groups $key]
    if {[llength $copies] < 2} continue
    lassign $key index side signal
    lassign [lindex $columns $index] left right
    # the copy nearest the signal's source, which adds the fewest stages to the loads moved onto it
    set copies [lsort -command {apply {{a b} {
        set stages [expr {[llength [lindex $a 3]] - [llength [lindex $b 3]]}]
        expr {$stages ? $stages : [llength [lindex $b 2]] - [llength [lindex $a 2]]}
    }}} $copies]
    lassign [lindex $copies 0] trunk trunk_parity trunk_far trunk_path
    set y [lindex [[[$trunk getFirstOutput] getInst] getLocation] 1]
    set x [expr {$side eq "west" ? $right + $margin : $left - $margin}]
    set outputs [dict create]
    foreach copy [lrange $copies 1 end] {
        lassign $copy net parity far
        # loads still on the copy, and none that leads back to the nearest copy, which would close a loop
        set far [lmap iterm $far {expr {[$iterm getNet] eq $net ? $iterm : [continue]}}]
        set loop 0
        foreach iterm $far {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [lsearch -exact $trunk_path [[$output getNet] getName]] >= 0} { set loop 1 }
            }
        }
        if {$loop || ![llength $far]} {
            puts $report [format "column %d %s: %s, %s kept: %s" $index $side $signal [$net getName] \
                [expr {$loop ? "a far load leads back to [$trunk getName]" : "no far load left"}]]
            continue
        }
        set polarity [expr {$parity == $trunk_parity ? "buffer" : "inverter"}]
        if {![dict exists $outputs $polarity]} {
            set name crossing_${polarity}_$count
            incr count
            set master [expr {$polarity eq "buffer" ? $buffer_master : $inverter_master}]
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set output [odb::dbNet_create $block ${name}_net]
            [$inst findITerm A] connect $trunk
            [$inst findITerm Y] connect $output
            dict set outputs $polarity $output
            lappend added $inst
            dict set touched [$trunk getName] 1
            dict set touched [$output getName] 1
        }
        foreach iterm $far {
            $iterm disconnect
            $iterm connect [dict get $outputs $polarity]
            incr moved
        }
        dict set touched [$net getName] 1
        incr merged
        puts $report [format "column %d %s: %s onto %s by a %s, %d far loads of %s" \
            $index $side $signal [$trunk getName] $polarity [llength $far] [$net getName]]
    }
}

# chains left without loads
set removed 0
set dead 1
while {$dead} {
    set dead 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [$net getITermCount] > 1 || [$net getBTermCount] > 0} continue
        set inst [$driver getInst]
        if {[repeater_input $inst] eq ""} continue
        set input [[repeater_input $inst] getNet]
        # A cell added here can itself be left without loads, when a farther column took them.
        set added [lsearch -all -inline -not -exact $added $inst]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        dict unset touched $name
        if {$input ne "NULL"} { dict set touched [$input getName] 1 }
        incr removed
        set dead 1
    }
}
puts $report [format "%d copies merged, %d far loads moved, %d cells added, %d repeaters without loads removed" \
    $merged $moved [llength $added] $removed]

# cells across a column from their sources
# The timing repair can leave a repeater just across a carry column from its driver and every load, and
# placement can put a gate across a column from all of its sources (route 79: three inverters east of
# bank 0 between cells of HD west of it, and HD's sideband select east of bank 0, 20 nets across where
# 16 are planned). Such a cell is set back to the column's edge on its sources' side, at its height,
# when that takes more nets off the column than it puts on and its output has setup slack to spare.
proc net_xs {net skip} {
    if {[$net getBTermCount] > 0} { return "" }
    set xs {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $skip} { lappend xs [pin_x $iterm] }
    }
    return $xs
}
proc beyond {xs side left right} {
    foreach x $xs {
        if {($side eq "west" && $x >= $left) || ($side eq "east" && $x <= $right)} { return 0 }
    }
    return 1
}
set setback {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [lsearch -exact $added $inst] >= 0} continue
    if {[regexp {^(SDF|DFF|ASYNC|ICG|DHL|DLL|TAP|FILL|DECAP|TIE)} [[$inst getMaster] getName]]} continue
    set output ""
    set inputs {}
    set usable 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isOutputSignal]} {
            if {$output ne ""} { set usable 0 }
            set output $iterm
        } elseif {[$iterm isInputSignal] && [lsearch -exact $inputs $net] < 0} {
            lappend inputs $net
        }
    }
    if {!$usable || $output eq "" || ![llength $inputs]} continue
    set loads [net_xs [$output getNet] $inst]
    if {$loads eq ""} continue
    set x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
    foreach column $columns {
        lassign $column left right
        set side [expr {$x > $right ? "west" : ($x < $left ? "east" : "")}]
        if {$side eq ""} continue
        # sources on the far side, and the input nets that would no longer cross
        set sources 1
        set freed 0
        foreach net $inputs {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [$net getBTermCount] > 0 || ![beyond [list [pin_x $driver]] $side $left $right]} {
                set sources 0
                break
            }
            if {[beyond [net_xs $net $inst] $side $left $right]} { incr freed }
        }
        if {!$sources} continue
        set output_before [expr {[llength [lmap value $loads {expr {($side eq "west" && $value < $left) || ($side eq "east" && $value > $right) ? 1 : [continue]}}]] > 0}]
        set output_after [expr {[llength [lmap value $loads {expr {($side eq "west" && $value > $right) || ($side eq "east" && $value < $left) ? 1 : [continue]}}]] > 0}]
        if {$freed + $output_before - $output_after <= 0} continue
        set slack [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] slack_max]
        if {$slack < $::env(CROSSING_SETBACK_SLACK)} continue
        set width [[$inst getMaster] getWidth]
        set target [expr {$side eq "west" ? $left - $margin - $width : $right + $margin}]
        $inst setLocation $target [lindex [$inst getLocation] 1]
        lappend setback $inst
        foreach net [concat $inputs [list [$output getNet]]] { dict set touched [$net getName] 1 }
        puts $report [format "column %d: %s set back %s, %d input nets and %d output off the column, %d on" \
            [lsearch -exact $columns $column] [$inst getName] $side $freed $output_before $output_after]
        break
    }
}
utl::info FLW 969 "[llength $setback] cells set back across a carry column to their sources"
close $report

# placement of the new cells and routing of the touched nets
if {[llength $added] || [llength $setback]} {
    set fillers {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match FILLER* $name] || [string match DECAP* $name]} {
            dict set fillers $name 1
            odb::dbInst_destroy $inst
        }
    }
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $added $inst] >= 0 || [lsearch -exact $setback $inst] >= 0} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    global_connect
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(CROSSING_REPORT_DIR)/crossing_merge_drc.rpt -droute_end_iter 64 -verbose 0
    extract_parasitics -for_timing -ext_model_file $rules
    filler_placement [dict keys $fillers]
    global_connect
}
set setup_after [worst max]
set hold_after [worst min]
set paths [open $::env(CROSSING_REPORT_DIR)/crossing_merge_paths.txt w]
foreach inst $added {
    set path [lindex [find_timing_paths -through [get_pins [$inst getName]/Y] -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} continue
    puts $paths [format "%s: SS setup %.1f ps to %s" [$inst getName] [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $paths
utl::info FLW 954 [format "%d copies merged onto %d cells, setup at SS from %.1f to %.1f ps, hold at FF from %.1f to %.1f ps" \
    $merged [llength $added] $setup_before $setup_after $hold_before $hold_after]
if {$setup_after < $::env(CROSSING_SETUP_MARGIN) && $setup_after < $setup_before} {
    utl::error FLW 955 [format "setup at SS fell under the margin of %.1f ps" $::env(CROSSING_SETUP_MARGIN)]
}
if {$hold_after < $::env(CROSSING_HOLD_MARGIN) && $hold_after < $hold_before} {
    utl::error FLW 956 [format "hold at FF fell under the margin of %.1f ps" $::env(CROSSING_HOLD_MARGIN)]
}
write_db $::env(ECO_ODB)
