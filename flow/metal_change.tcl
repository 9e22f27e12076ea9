source [file join [file dirname [info script]] .. scripts read_corner.tcl]
set rules $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
source [file join [file dirname [info script]] fastroute.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set um [ord::microns_to_dbu 1]

proc worst {delay} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { utl::error FLW 967 "no $delay path to time" }
    get_property [lindex $paths 0] slack
}
set setup_before [worst max]
set hold_before [worst min]

# fill cells under a moved or added cell go, as they would in a change of the base layers
proc clear_fill {inst} {
    set box [$inst getBBox]
    foreach other [[ord::get_db_block] getInsts] {
        if {![regexp {^(FILLER|DECAP)} [[$other getMaster] getName]]} continue
        set fill [$other getBBox]
        if {[$fill xMax] <= [$box xMin] || [$fill xMin] >= [$box xMax] || [$fill yMax] <= [$box yMin] || [$fill yMin] >= [$box yMax]} continue
        odb::dbInst_destroy $other
    }
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 968 "no instance $name" }
    return $inst
}

# change list
# connect INSTANCE PIN NET   takes the pin off its net, a spare's tie or a load's old net, and puts it
#                            on NET, which is made when it does not exist; NET written as INSTANCE/PIN
#                            is the net on that pin before any change
# move INSTANCE X Y          and add INSTANCE CELL X Y change the base layers, so a change list that
#                            holds them is no metal-only change, and the frozen check fails it
set changes {}
set file [open $::env(METAL_CHANGE_LIST)]
set number 0
foreach line [split [read $file] "\n"] {
    incr number
    set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    if {![llength $words]} continue
    set sizes {connect 4 move 4 add 5}
    set verb [lindex $words 0]
    if {![dict exists $sizes $verb]} { utl::error FLW 968 "line $number: unknown change $verb" }
    if {[llength $words] != [dict get $sizes $verb]} { utl::error FLW 968 "line $number: $verb takes [expr {[dict get $sizes $verb] - 1}] words" }
    if {$verb eq "connect" && [string first / [lindex $words 3]] > 0} {
        set reference [lindex $words 3]
        set slash [string last / $reference]
        set iterm [[find_inst [string range $reference 0 $slash-1]] findITerm [string range $reference $slash+1 end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { utl::error FLW 968 "line $number: no net on $reference" }
        lset words 3 [[$iterm getNet] getName]
    }
    lappend changes $number $words
}
close $file

set touched {}
set connected 0
set based 0
foreach {number words} $changes {
    switch -- [lindex $words 0] {
        connect {
            lassign $words verb name pin net_name
            set inst [find_inst $name]
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { utl::error FLW 968 "line $number: $name has no pin $pin" }
            set old [$iterm getNet]
            set net [$block findNet $net_name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }

            # The spares and their tie nets are do-not-touch, which holds against repair and is lifted
            # only for the rewiring.
            set held {}
            foreach object [list $inst $old $net] {
                if {$object ne "NULL" && [$object isDoNotTouch]} {
                    $object setDoNotTouch 0
                    lappend held $object
                }
            }
            if {$old ne "NULL"} {
                if {[$old getSigType] ne "SIGNAL"} { utl::error FLW 968 "line $number: $name/$pin is on supply net [$old getName]" }
                dict set touched [$old getName] 1
                $iterm disconnect
            }
            $iterm connect $net
            foreach object $held { $object setDoNotTouch 1 }
            dict set touched $net_name 1
            incr connected
        }
        move {
            lassign $words verb name x y
            set inst [find_inst $name]
            $inst setLocation [expr {round($x * $um)}] [expr {round($y * $um)}]
            clear_fill $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { dict set touched [[$iterm getNet] getName] 1 }
            }
            incr based
        }
        add {
            lassign $words verb name cell x y
            set master [$db findMaster $cell]
            if {$master eq "NULL"} { utl::error FLW 968 "line $number: no cell $cell" }
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation [expr {round($x * $um)}] [expr {round($y * $um)}]
            $inst setPlacementStatus PLACED
            clear_fill $inst
            incr based
        }
    }
}
if {$based} {
    utl::warn FLW 969 "$based changes move or add cells, so the base layers change"
}
global_connect

# Only the touched nets are routed again, around every other wire.
global_route -start_incremental
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $::env(METAL_REPORT_DIR)/metal_change_drc.rpt -droute_end_iter 64 -verbose 0
extract_parasitics -for_timing -ext_model_file $rules

set setup_after [worst max]
set hold_after [worst min]
set report [open $::env(METAL_REPORT_DIR)/metal_change_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts $report "$name: removed"
        continue
    }
    set path [lindex [find_timing_paths -through [get_nets $name] -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set slack [expr {$path eq "" ? "unconstrained" : [format "%.1f ps" [get_property $path slack]]}]
    puts $report [format "%s: %d pins, SS setup %s" $name [llength [$net getITerms]] $slack]
}
close $report
utl::info FLW 970 [format "%d pins connected, %d nets routed again, setup at SS from %.1f to %.1f ps, hold at FF from %.1f to %.1f ps" \
    $connected [dict size $touched] $setup_before $setup_after $hold_before $hold_after]
write_db $::env(ECO_ODB)
