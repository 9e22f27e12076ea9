# The regions guide global placement only. Repair and the clock tree add cells that join no group, so the
# groups are dissolved before them and legalization moves the cells no further than it must.
set block [ord::get_db_block]

# carry columns
set ::columns {}
foreach bank {0 1 2 3} {
    set left {}
    set right {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp "^context_path\\.banks\\\[$bank\\\]\\.context_bank\\.carry_(low|high)\\.macro" $name]} continue
        lappend left [[$inst getBBox] xMin]
        lappend right [[$inst getBBox] xMax]
    }
    lappend ::columns [list [tcl::mathfunc::min {*}$left] [tcl::mathfunc::max {*}$right]]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# egress east of bank 3
# Skid entries and pointers that global placement left west of bank 3 are set into the egress strip at the
# height of their loads (route 56: 30 nets of no bus across bank 3). They are moved after global
# placement rather than held by a region, so that the placer sees the same design as in route 56. With the
# skid buffer in a region over the strip, and the output port buffers added before it so that they could
# join the port registers' group, the placer put HD's select, which no region holds, east of bank 0, and
# setup at global route fell to -128 ps (-206 ps with advance and advance_ahead left free).
set strip_left [expr {[lindex $::columns 3 1] + [ord::microns_to_dbu $::env(STATION_REGION_GAP)]}]
set egress_moved 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^egress\.(skid_|valid\$|port_gate)} $name] || [lindex [$inst getLocation] 0] >= $strip_left} continue
    set heights {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} { lappend heights [lindex [$load getAvgXY] 2] }
        }
    }
    set y [lindex [$inst getLocation] 1]
    if {[llength $heights]} { set y [expr {round([mean $heights])}] }
    $inst setLocation $strip_left $y
    incr egress_moved
}
utl::info FLW 964 "$egress_moved skid cells set east of bank 3"

# cells kept out of the regions
# The placement's timing repair adds buffers that join no group, and a region is closed to them, so a
# string or tree of them that serves cells inside a region can stand across a carry column from its
# driver and from every load (route 56: five bits of the operation's write data crossed bank 0 three
# times, on buffers in channel A between an inverter and a register that both stood west of bank 0, and
# fan-out trees of the sideband store's write select stood in channel A with every load west of bank 0).
# Such a string or tree, or a lone gate of no group whose pins all lie across a column, is set back
# between its drivers and its loads before the groups are dissolved.
proc free_cell {inst} {
    expr {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]
        && [$inst getPlacementStatus] eq "PLACED"
        && ![regexp {^(SDF|DFF|ASYNC|ICG|DHL|DLL|TAP|FILL|DECAP|TIE)} [[$inst getMaster] getName]]}
}

proc free_repeater {inst} {
    expr {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [free_cell $inst]}
}

proc signal_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { return NULL }
    return $net
}

# pin places of a net's driver (out) or loads (in), ports included, leaving out the cells of a set
proc pin_points {net direction {skip {}}} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[dict exists $skip [[$iterm getInst] getName]]} continue
        if {$direction eq "out" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend points [list $x $y] }
    }
    foreach bterm [$net getBTerms] {
        if {([$bterm getIoType] eq "INPUT") != ($direction eq "out")} continue
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} { lappend points [list $x $y] }
    }
    return $points
}

# whether every end lies across one column from a cell place
proc astray {ends places} {
    set ends_x [lmap end $ends { lindex $end 0 }]
    foreach column $::columns {
        lassign $column column_left column_right
        if {[tcl::mathfunc::max {*}$ends_x] < $column_left && [tcl::mathfunc::max {*}$places] > $column_right} { return 1 }
        if {[tcl::mathfunc::min {*}$ends_x] > $column_right && [tcl::mathfunc::min {*}$places] < $column_left} { return 1 }
    }
    return 0
}

# repeater strings and trees, found from each free repeater through the free repeaters that it drives
# or that drive it
set seen [dict create]
set moved 0
set trees 0
foreach inst [$block getInsts] {
    if {[dict exists $seen [$inst getName]] || ![free_repeater $inst]} continue
    set members [dict create [$inst getName] $inst]
    set work [list $inst]
    while {[llength $work]} {
        set cell [lindex $work end]
        set work [lrange $work 0 end-1]
        foreach pin {A Y} {
            set net [signal_net $cell $pin]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                set other [$iterm getInst]
                if {[dict exists $members [$other getName]] || ![free_repeater $other]} continue
                if {$pin eq "A" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
                dict set members [$other getName] $other
                lappend work $other
            }
        }
    }
    set seen [dict merge $seen $members]

    set ends {}
    dict for {name member} $members {
        foreach pin {A Y} direction {out in} {
            set net [signal_net $member $pin]
            if {$net ne "NULL"} { lappend ends {*}[pin_points $net $direction $members] }
        }
    }
    set places [lmap member [dict values $members] { lindex [$member getLocation] 0 }]
    if {![llength $ends] || ![astray $ends $places]} continue

    # Every member starts at the middle of the ends and then settles at the mean of the pins that it
    # connects, the members' own places included.
    set start [list [mean [lmap end $ends { lindex $end 0 }]] [mean [lmap end $ends { lindex $end 1 }]]]
    set place [dict create]
    dict for {name member} $members { dict set place $name $start }
    for {set round 0} {$round < 12} {incr round} {
        dict for {name member} $members {
            set points {}
            foreach pin {A Y} direction {out in} {
                set net [signal_net $member $pin]
                if {$net eq "NULL"} continue
                lappend points {*}[pin_points $net $direction $members]
                foreach iterm [$net getITerms] {
                    set other [[$iterm getInst] getName]
                    if {$other eq $name || ![dict exists $members $other]} continue
                    if {$direction eq "out" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { lappend points [dict get $place $other] }
                }
            }
            if {[llength $points]} {
                dict set place $name [list [mean [lmap point $points { lindex $point 0 }]] [mean [lmap point $points { lindex $point 1 }]]]
            }
        }
    }
    dict for {name member} $members {
        lassign [dict get $place $name] x y
        $member setLocation [expr {round($x - [[$member getMaster] getWidth] / 2)}] [expr {round($y)}]
        incr moved
    }
    incr trees
}

# lone gates, again after each pass, since a gate moved can leave its neighbour astray
set gates 0
for {set pass 0} {$pass < 4} {incr pass} {
    set count 0
    foreach inst [$block getInsts] {
        if {![free_cell $inst] || [free_repeater $inst]} continue
        set ends {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            lappend ends {*}[pin_points $net [expr {[$iterm isOutputSignal] ? "in" : "out"}] [dict create [$inst getName] $inst]]
        }
        if {![llength $ends] || ![astray $ends [list [lindex [$inst getLocation] 0]]]} continue
        set x [expr {round([mean [lmap end $ends { lindex $end 0 }]] - [[$inst getMaster] getWidth] / 2)}]
        $inst setLocation $x [expr {round([mean [lmap end $ends { lindex $end 1 }]])}]
        incr count
    }
    incr gates $count
    if {!$count} break
}
utl::info FLW 963 "$moved repeaters in $trees strings or trees and $gates gates set back across a carry column to their drivers and loads"

foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] { $group removeInst $inst }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
source [file join [file dirname [info script]] scan_stitch.tcl]
