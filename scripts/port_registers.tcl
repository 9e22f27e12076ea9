source [file join [file dirname [info script]] read_corner.tcl]

set block [ord::get_db_block]

proc centre {box} {
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {one other} {
    expr {hypot([lindex $one 0] - [lindex $other 0], [lindex $one 1] - [lindex $other 1])}
}

# registers that capture each input and launch each output, grouped by bus
# The clocks, the resets and the test controls are left out, because they reach registers through the
# tree, the synchronizers or the scan enables.
set skipped {clk pclk rst_n presetn scan_en test_mode}
set groups {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_name $port]
    if {$name in $skipped} continue
    set bterm [$block findBTerm $name]
    set place [centre [$bterm getBBox]]
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
        set kind in
    } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
        set kind out
    }
    set bus [regsub {\[\d+\]$} $name {}]
    dict set groups $bus kind $kind
    dict set groups $bus ports [expr {[dict exists $groups $bus ports] ? [dict get $groups $bus ports] + 1 : 1}]
    if {![dict exists $groups $bus registers]} { dict set groups $bus registers {} }
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            dict set groups $bus registers "port [get_name $pin]" 1
            continue
        }
        set instance [get_property $pin instance]
        set label [regsub -all {\[\d+\]} "[get_full_name $instance]/[get_property $pin lib_pin_name]" {[*]}]
        dict set groups $bus registers $label 1
        set far [distance $place [centre [[$block findInst [get_full_name $instance]] getBBox]]]
        set key [list $label [get_full_name $instance]]
        if {![dict exists $groups $bus far $key] || $far > [dict get $groups $bus far $key]} {
            dict set groups $bus far $key $far
        }
    }
}

set file [open $::env(REPORT_FILE) w]
puts $file "corner $corner, registers at each port: instances, and the nearest and farthest from their ports' pins"
dict for {bus group} $groups {
    set registers [dict keys [dict get $group registers]]
    if {![llength $registers]} {
        puts $file [format "%-16s %-3s %4d ports, no register" $bus [dict get $group kind] [dict get $group ports]]
        continue
    }
    puts $file [format "%-16s %-3s %4d ports" $bus [dict get $group kind] [dict get $group ports]]
    foreach register [lsort $registers] {
        set distances {}
        if {[dict exists $group far]} {
            dict for {key far} [dict get $group far] {
                if {[lindex $key 0] eq $register} { lappend distances $far }
            }
        }
        if {[llength $distances]} {
            set distances [lsort -real $distances]
            puts $file [format "    %-56s %4d %7.1f to %5.1f um" $register [llength $distances] [lindex $distances 0] [lindex $distances end]]
        } else {
            puts $file "    $register"
        }
    }
}
close $file
