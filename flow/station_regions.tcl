set block [ord::get_db_block]

proc sequential {inst} {
    regexp {^(SDF|DFF|ASYNC|ICG|DHL|DLL)} [[$inst getMaster] getName]
}

proc macro_box {pattern} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![[$inst getMaster] isBlock] || ![regexp $pattern $name]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $boxes]} { utl::error FLW 941 "no macro matches $pattern" }
    set left [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
    set bottom [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
    set right [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
    set top [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    list $left $bottom $right $top
}

# station groups
# A group holds the registers of its units and the logic whose every load lies in that group, found
# back from the registers' inputs, so the logic of a station goes with it and shared logic stays free.
proc station_groups {patterns} {
    set block [ord::get_db_block]
    set member [dict create]
    foreach {group pattern} $patterns {
        foreach inst [$block getInsts] {
            set name [string map {\\ {}} [$inst getName]]
            if {[sequential $inst] && [regexp $pattern $name]} { dict set member [$inst getName] $group }
        }
    }
    set work [dict keys $member]
    while {[llength $work]} {
        set inst [$block findInst [lindex $work end]]
        set work [lrange $work 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach source [$net getITerms] {
                if {![$source isOutputSignal]} continue
                set cell [$source getInst]
                if {[dict exists $member [$cell getName]] || [sequential $cell] || [[$cell getMaster] isBlock]} continue
                set owner [load_owner $cell $member]
                if {$owner ne ""} {
                    dict set member [$cell getName] $owner
                    lappend work [$cell getName]
                }
            }
        }
    }
    return $member
}

# the one group that holds every load of the cell, or nothing
proc load_owner {cell member} {
    set owner ""
    foreach out [$cell getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        if {[llength [[$out getNet] getBTerms]]} { return "" }
        foreach load [[$out getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set name [[$load getInst] getName]
            if {![dict exists $member $name]} { return "" }
            set group [dict get $member $name]
            if {$owner eq ""} { set owner $group } elseif {$owner ne $group} { return "" }
        }
    }
    return $owner
}

proc make_region {name member box} {
    set block [ord::get_db_block]
    lassign $box left bottom right top
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $left $bottom $right $top
    set group [odb::dbGroup_create $region $name]
    set area 0
    set count 0
    dict for {inst_name unit} $member {
        if {$unit ne $name} continue
        set inst [$block findInst $inst_name]
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        incr count
    }
    set box_area [expr {double($right - $left) * ($top - $bottom)}]
    utl::info FLW 942 [format "region %s: %d cells, %.0f um2 of cells in %.0f um2 (%.0f%%)" \
        $name $count [expr {$area / 1e6}] [expr {$box_area / 1e6}] [expr {100 * $area / $box_area}]]
}

set bank_2 [macro_box {context_path\.banks\[2\]\.context_bank\.carry_(low|high)\.macro}]
set state [macro_box {context_path\.banks\[\d\]\.context_bank\.parse_state\.macro}]
set table [macro_box {context_path\.validator\.type_table\.macro}]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set um [ord::microns_to_dbu 1]

# VA and PK in the east of the centre
# VA reads the type table and feeds its sticky errors back into CS, AL and the window, and VA to PK is the
# widest bus, so both stay beside AL and the 592 bits that PK sends east take the crossing of bank 2.
# The region leaves the type table's corner free and spans the middle of the core's height.
set east_right [expr {[lindex $bank_2 0] - round($::env(STATION_REGION_GAP) * $um)}]
set east_left [expr {$east_right - round($::env(STATION_REGION_WIDTH) * $um)}]
set east [list $east_left [expr {$middle - 55 * $um}] $east_right [expr {min([lindex $table 1] - 2 * $um, $middle + 55 * $um)}]]

# port registers beside their pins
# The IN registers stand in the strip west of the ingress buffer macros, and the OUT registers along the
# east edge over the height of its pins, so that each port is registered next to its pin.
set buffers [macro_box {ingress\.(even|odd)_buffer\.macro}]
set halo [expr {2 * $um}]
set ingress_ports [list [$core xMin] [lindex $buffers 1] [expr {[lindex $buffers 0] - $halo}] [lindex $buffers 3]]
set pins {}
foreach bterm [$block getBTerms] {
    if {![string match m_axis_* [$bterm getName]]} continue
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} { lappend pins $y }
}
set egress_ports [list [expr {[$core xMax] - round($::env(PORT_REGION_WIDTH) * $um)}] \
    [expr {[tcl::mathfunc::min {*}$pins] - 5 * $um}] [$core xMax] [expr {[tcl::mathfunc::max {*}$pins] + 5 * $um}]]

# ST in the middle of channel B
# ST splits the message so that PK to ST crosses bank 2 and ST to OUT crosses bank 3. The strips along the
# channel's edges stay free for the read select and write fan-out at the macro pins.
set bank_3 [macro_box {context_path\.banks\[3\]\.context_bank\.carry_(low|high)\.macro}]
set channel_b [list [expr {[lindex $bank_2 2] + 6 * $um}] [expr {$middle - 40 * $um}] [expr {[lindex $bank_3 0] - 6 * $um}] [expr {$middle + 40 * $um}]]

set member [station_groups {
    validator_packer {^(context_path\.validator|packer)\.}
    ingress_ports {^ingress\.in_(data|side|valid)}
    egress_ports {^egress\.port\[}
    station {^station\.}
}]
set boxes [dict create validator_packer $east ingress_ports $ingress_ports egress_ports $egress_ports station $channel_b]
foreach name $::env(STATION_REGIONS) {
    make_region $name $member [dict get $boxes $name]
}
