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
    if {![llength $boxes]} { utl::error FLW 961 "no macro matches $pattern" }
    set left [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
    set bottom [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
    set right [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
    set top [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    list $left $bottom $right $top
}

proc repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# station groups
# A group holds the registers of its units and the logic that they drive, found forward from the
# registers' outputs: a cell whose every input comes from a group joins the group that drives most of
# them. The logic left over joins the group that takes every one of its loads, found back from
# the inputs. The forward pass goes first, so the shift and keep logic of PK stays with PK and PK to ST
# carries the 592 message bits, not the packer's outputs. A cell that no group takes is kept out of every
# region.
proc station_groups {patterns} {
    set block [ord::get_db_block]
    set member [dict create]
    set order {}
    foreach {group pattern} $patterns {
        lappend order $group
        foreach inst [$block getInsts] {
            set name [string map {\\ {}} [$inst getName]]
            if {[sequential $inst] && [regexp $pattern $name]} { dict set member [$inst getName] $group }
        }
    }

    set joined 1
    while {$joined} {
        set joined 0
        set work [dict keys $member]
        while {[llength $work]} {
            set inst [$block findInst [lindex $work end]]
            set work [lrange $work 0 end-1]
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set cell [$load getInst]
                    if {[dict exists $member [$cell getName]] || [sequential $cell] || [[$cell getMaster] isBlock]} continue
                    set owner [driver_owner $cell $member $order]
                    if {[repeater $cell] && [feeds_registers_only $cell] && $owner ni $::macro_rows} continue
                    if {$owner ne ""} {
                        dict set member [$cell getName] $owner
                        lappend work [$cell getName]
                        incr joined
                    }
                }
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
                        incr joined
                    }
                }
            }
        }
    }
    return $member
}

# A repeater that drives registers alone is left to the registers' own groups, so that a unit's output
# buffers stand by their loads and a bus crosses a column once. The writeback registers keep theirs,
# which drive macro pins, so that a bit leaves the rows of its macro only across the column (route 50:
# output inverters at the spine's height took 2.5% of pair A's writeback through the spine).
set ::macro_rows {writeback_a_north writeback_a_south writeback_b_north writeback_b_south}
proc feeds_registers_only {cell} {
    foreach out [$cell getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        if {[llength [[$out getNet] getBTerms]]} { return 0 }
        foreach load [[$out getNet] getITerms] {
            if {[$load isInputSignal] && ![sequential [$load getInst]] && ![[[$load getInst] getMaster] isBlock]} { return 0 }
        }
    }
    return 1
}

# the group that drives most inputs of the cell, the earlier one on a tie, when members drive all of them
# The port registers count with their unit. A bus station's registers count as members but give no
# owner, because the logic that they feed belongs to the unit at the station's far end: the payload's
# byte rotation goes with AL, not with CS in channel A.
set ::bus_stations {payload station}
proc driver_owner {cell member order} {
    set count [dict create]
    foreach in [$cell getITerms] {
        if {![$in isInputSignal]} continue
        set net [$in getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getBTerms]]} { return "" }
        set driven 0
        foreach source [$net getITerms] {
            if {![$source isOutputSignal]} continue
            set name [[$source getInst] getName]
            if {![dict exists $member $name]} { return "" }
            set group [regsub {_ports$} [dict get $member $name] {}]
            if {$group ni $::bus_stations} { dict incr count $group }
            set driven 1
        }
        if {!$driven} { return "" }
    }
    set owner ""
    set best 0
    foreach group $order {
        if {[dict exists $count $group] && [dict get $count $group] > $best} {
            set owner $group
            set best [dict get $count $group]
        }
    }
    return $owner
}

# the one group that holds every load of the cell, or nothing
# A bus station takes only the repeaters in front of its registers, so that the last stage of HD's item
# select stays with HD and each payload bit crosses bank 0 once (route 43: 316 nets for 256 bits).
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
    if {$owner in $::bus_stations && ![repeater $cell]} { return "" }
    return $owner
}

proc make_region {name member boxes} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    set box_area 0.0
    foreach box $boxes {
        lassign $box left bottom right top
        odb::dbBox_create $region $left $bottom $right $top
        set box_area [expr {$box_area + double($right - $left) * ($top - $bottom)}]
    }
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
    utl::info FLW 962 [format "region %s: %d cells, %.0f um2 of cells in %.0f um2 (%.0f%%)" \
        $name $count [expr {$area / 1e6}] [expr {$box_area / 1e6}] [expr {100 * $area / $box_area}]]
}

set bank_0 [macro_box {context_path\.banks\[0\]\.context_bank\.carry_(low|high)\.macro}]
set bank_1 [macro_box {context_path\.banks\[1\]\.context_bank\.carry_(low|high)\.macro}]
set bank_2 [macro_box {context_path\.banks\[2\]\.context_bank\.carry_(low|high)\.macro}]
set bank_3 [macro_box {context_path\.banks\[3\]\.context_bank\.carry_(low|high)\.macro}]
set state [macro_box {context_path\.banks\[\d\]\.context_bank\.parse_state\.macro}]
set table [macro_box {context_path\.validator\.type_table\.macro}]
set buffers [macro_box {ingress\.(even|odd)_buffer\.macro}]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set um [ord::microns_to_dbu 1]
set gap [expr {round($::env(STATION_REGION_GAP) * $um)}]

# CF, the window and AL in the centre
# The CF data registers, the window entries and AL end both carry reads and start both writebacks, so they
# are held between the parse-state column and VA. Without the region part of CF and the window went into
# channel B and the carry read of pair A crossed bank 2. The strip along the south edge is left to APB.
set apb_top [expr {[$core yMin] + round($::env(APB_REGION_HEIGHT) * $um)}]
set context_left [expr {[lindex $state 2] + 2 * $um}]
set context_right [expr {$context_left + round($::env(CONTEXT_REGION_WIDTH) * $um)}]
set context [list $context_left [expr {$apb_top + $gap}] $context_right [$core yMax]]

# APB bridge and core at the south edge under its pins
# The bridge stays by the APB pins, so its holding registers no longer reach channel A. The core stands
# with it, because HD takes the operation from a register of its own and no path from the core enters
# HD's issue decision.
set apb [list $context_left [$core yMin] $context_right $apb_top]

# writeback registers at the rows of their macros
# Each pair's writeback register stands at the edge of the centre that faces its pair, the bits of the
# north carry macros (ring bytes 0 to 31) north of the spine and those of the south macros south of it,
# so that each bit crosses the column next to the centre over its own macro. Placed at the spine's height
# they crossed on M6 through the spine (route 47: 90.0% and 94.6% of the wire over the macros).
set north [macro_box {context_path\.banks\[1\]\.context_bank\.carry_low\.macro}]
set south [macro_box {context_path\.banks\[1\]\.context_bank\.carry_high\.macro}]
set writeback_width [expr {round($::env(WRITEBACK_REGION_WIDTH) * $um)}]
set north_rows [list [expr {[lindex $north 1] + $gap}] [$core yMax]]
set south_rows [list [expr {$apb_top + $gap}] [expr {[lindex $south 3] - $gap}]]
set writeback_a_north [list $context_left [lindex $north_rows 0] [expr {$context_left + $writeback_width}] [lindex $north_rows 1]]
set writeback_a_south [list $context_left [lindex $south_rows 0] [expr {$context_left + $writeback_width}] [lindex $south_rows 1]]
set writeback_b_north [list [expr {$context_right - $writeback_width}] [lindex $north_rows 0] $context_right [lindex $north_rows 1]]
set writeback_b_south [list [expr {$context_right - $writeback_width}] [lindex $south_rows 0] $context_right [lindex $south_rows 1]]

# VA and PK east of AL
# VA reads the type table, which stands at AL's north-east corner, and feeds its sticky errors back into
# CS, AL and the window, and VA to PK is the widest bus, so both stay beside AL and the 592 bits that PK
# sends east take the crossing of bank 2. The region leaves the table's corner free and spans the middle
# of the core's height.
set east_left [expr {$context_right + $gap}]
set east_right [expr {$east_left + round($::env(STATION_REGION_WIDTH) * $um)}]
set east [list $east_left [expr {$middle - 55 * $um}] $east_right [expr {min([lindex $table 1] - 2 * $um, $middle + 55 * $um)}]]

# ingress store west of bank 0
# The buffer control, the sideband store and the prefetch fill the ingress region north and south of the
# buffer macros, so the buffer address and controls stay west of bank 0. HD's item select between IN, the
# prefetch and the operation is not held there: it lies in the loop of HD's issue decision, and held west
# of bank 0 with its registers (route 50) or by the data that it selects (route 53) it cost 60 to 70 ps
# of setup. HD's issue logic is not held either: it drives the read address and enables of all four
# banks, and held in the ingress region it missed setup on them by over 200 ps at global route.
set ingress [list [list [lindex $buffers 0] [$core yMin] [expr {[lindex $bank_0 0] - $gap}] [$core yMax]]]

# CF and CS payload in channel A
# With the payload registers and their sideband in channel A each crossing is a hop of wire only, HD to CF over bank 0 and
# CS to AL over bank 1. The strips along the channel's edges stay free for the read select and write
# fan-out at the macro pins.
set payload [list [expr {[lindex $bank_0 2] + 6 * $um}] [expr {$middle - 70 * $um}] [expr {[lindex $bank_1 0] - 6 * $um}] [expr {$middle + 70 * $um}]]

# port registers beside their pins
# The IN registers stand in the strip west of the ingress buffer macros, and the OUT registers along the
# east edge over the height of its pins, so that each port is registered next to its pin.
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
# ST splits the message so that PK to ST crosses bank 2 and ST to OUT crosses bank 3.
set channel_b [list [expr {[lindex $bank_2 2] + 6 * $um}] [expr {$middle - 40 * $um}] [expr {[lindex $bank_3 0] - 6 * $um}] [expr {$middle + 40 * $um}]]

# A later pattern takes a register from an earlier one. HD's select registers and the control part of its
# operation register have groups but no region, so that the logic between them and the held units finds
# its group, and they stand beside HD's issue logic, which decides their next state in the same cycle
# (route 50: held west of bank 0, the loop from the window through the issue decision back to the select
# crossed bank 0 twice and left 28 ps of setup). The operation's control comes after the context, so that
# the session compare, which the item and the window's tags drive equally, joins the window as it did
# when the core's registers fed it (route 54: with the control in HD's group it joined the ingress and
# missed setup by 256 ps). The operation's write data and session join the ingress, so that they merge
# into the payload and the sideband west of bank 0 (route 80: with the session free, its ten registers
# stood in channel A, and HD's sideband crossed bank 0 on 20 nets for 16 bits). AD stands with the CF
# and CS payload in channel A. The read address and bank select registers join no group, so each is
# placed by the macro pins or the multiplexer that it drives. The writeback registers' carry bits are
# grouped by the macro that each bit is written to, and their parse-state bits join no group.
set writeback_bits {^context_path\.writeback\.bus\[PAIR\]\.data\[BITS\]}
set north_bits [string map {PAIR 0 BITS {(\d|\d\d|1\d\d|2[0-4]\d|25[0-5])}} $writeback_bits]
set south_bits [string map {PAIR 0 BITS {(25[6-9]|2[6-9]\d|[34]\d\d|50\d|51[01])}} $writeback_bits]
set member [station_groups [list \
    ingress {^ingress\.} \
    head {^ingress\.(head_|mid_segment|prefetch_(read|count|open)|read_ready)} \
    ingress_ports {^ingress\.in_(data|side|valid)} \
    context {^context_path\.(window|aligner)\.|^context_path\.fetch\.(fetched|cs_(select|slot|valid|op))|^context_path\.head\.(cf_(slot|hit|valid|op)|read_issued|after_op)} \
    operation {^context_path\.head\.op_(held|taken)} \
    ingress {^context_path\.head\.op_held_(wdata|index)} \
    writeback_a_north $north_bits \
    writeback_a_south $south_bits \
    writeback_b_north [string map {bus\\[0 bus\\[1} $north_bits] \
    writeback_b_south [string map {bus\\[0 bus\\[1} $south_bits] \
    payload {^context_path\.(head\.(ad|cf)|fetch\.cs)_(payload|nbytes|session)|^context_path\.head\.ad_(valid|op|op_write|op_kind|slot|hit)} \
    apb {^apb_(bridge|core)\.} \
    validator_packer {^(context_path\.validator|packer)\.} \
    egress_ports {^egress\.port\[} \
    station {^station\.} \
]]
set boxes [dict create ingress $ingress validator_packer [list $east] station [list $channel_b]]
# The context region leaves the writeback registers' rows to them, so that no two regions overlap.
set inner_left [expr {$context_left + $writeback_width}]
set inner_right [expr {$context_right - $writeback_width}]
dict set boxes context [list \
    [list $inner_left [lindex $context 1] $inner_right [lindex $context 3]] \
    [list $context_left [lindex $south_rows 1] $inner_left [lindex $north_rows 0]] \
    [list $inner_right [lindex $south_rows 1] $context_right [lindex $north_rows 0]]]
foreach name {ingress_ports payload apb writeback_a_north writeback_a_south writeback_b_north writeback_b_south egress_ports} {
    dict set boxes $name [list [set $name]]
}
foreach name $::env(STATION_REGIONS) {
    make_region $name $member [dict get $boxes $name]
}
