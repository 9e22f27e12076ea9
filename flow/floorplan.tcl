set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc macros_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
    }
    return [lsort -dictionary $names]
}

proc master_size {master} {
    set cell [[ord::get_db] findMaster $master]
    list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]
}

# Macros are placed by their lower left corner, and stacked ones 0.5 um apart so that the snap to the
# track grid cannot make them overlap. Pins lie on the west edge in R0, so MY and R180 face them east.
proc place {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [[ord::get_db_block] findInst $name] setPlacementStatus LOCKED
}

# ingress: stacked on the middle of the west edge, pins east
# The strip west of the stack keeps the port registers next to their pins. The stack stands 6 um from
# the edge, because with 10 um the 6.7 um gap between its pins and bank 0 left the global router short
# of M5 and M6 tracks where every ingress wire climbs to cross the carry field.
set ingress [macros_of fakeram7_64x256]
set ingress_height [lindex [master_size fakeram7_64x256] 1]
set middle [expr {($core_bottom + $core_top) / 2}]
place [lindex $ingress 0] [expr {$core_left + 6}] [expr {$middle - $ingress_height - 0.5}] MY
place [lindex $ingress 1] [expr {$core_left + 6}] [expr {$middle + 0.5}] R180

# carry banks: columns flush with the top and bottom core edges
# Banks 0 and 2 face east and banks 1 and 3 face west, so each pair faces its own channel.
# The sort puts the two halves of a bank next to each other, and the first of them goes south.
set carry [macros_of fakeram7_256x256]
lassign [master_size fakeram7_256x256] carry_width carry_height
set channel 30
set column(0) [expr {$core_left + 50}]
set column(1) [expr {$column(0) + $carry_width + $channel}]
set column(2) [expr {$column(1) + $carry_width + $::env(CENTRE_WIDTH)}]
set column(3) [expr {$column(2) + $carry_width + $channel}]
foreach {south north} $carry bank {0 1 2 3} {
    if {$bank % 2 == 0} {
        place $south $column($bank) $core_bottom MY
        place $north $column($bank) [expr {$core_top - $carry_height}] R180
    } else {
        place $south $column($bank) $core_bottom R0
        place $north $column($bank) [expr {$core_top - $carry_height}] MX
    }
}

# centre: the parse-state column, split by the spine, pins east
set state [macros_of fakeram_256x64]
set state_height [lindex [master_size fakeram_256x64] 1]
set state_x [expr {$column(1) + $carry_width + 2.5}]
place [lindex $state 0] $state_x $core_bottom MY
place [lindex $state 1] $state_x [expr {$core_bottom + $state_height + 0.5}] MY
place [lindex $state 2] $state_x [expr {$core_top - 2 * $state_height - 0.5}] R180
place [lindex $state 3] $state_x [expr {$core_top - $state_height}] R180

# centre: the type table at the north-east corner of AL, flush with the top edge, pins west
# It stands where the VA and PK region begins, so AL drives its address and VA takes its data across the
# region gap alone.
set type_table [lindex [macros_of fakeram7_256x32] 0]
lassign [master_size fakeram7_256x32] table_width table_height
set state_width [lindex [master_size fakeram_256x64] 0]
set table_x [expr {$state_x + $state_width + 2 + $::env(CONTEXT_REGION_WIDTH) + $::env(STATION_REGION_GAP)}]
place $type_table $table_x [expr {$core_top - $table_height}] MX

# blockages
# A gap of under 6 um between the backs of two macros is too narrow for useful logic, so it is closed.
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set narrow [ord::microns_to_dbu 6]
foreach a $boxes {
    foreach b $boxes {
        lassign $a a_left a_bottom a_right a_top
        lassign $b b_left b_bottom b_right b_top
        set gap [expr {$b_left - $a_right}]
        if {$gap <= 0 || $gap >= $narrow} continue
        set bottom [expr {max($a_bottom, $b_bottom)}]
        set top [expr {min($a_top, $b_top)}]
        if {$top <= $bottom} continue
        odb::dbBlockage_create $block $a_right $bottom $b_left $top
    }
}

# The spine over each carry column is kept for the repeaters of the long buses. The blockage is soft, so
# global placement leaves it empty and repair may still put buffers there.
set spine_bottom [ord::microns_to_dbu [expr {$core_bottom + $carry_height}]]
set spine_top [ord::microns_to_dbu [expr {$core_top - $carry_height}]]
foreach bank {0 1 2 3} {
    set left [ord::microns_to_dbu $column($bank)]
    set right [ord::microns_to_dbu [expr {$column($bank) + $carry_width}]]
    set blockage [odb::dbBlockage_create $block $left $spine_bottom $right $spine_top]
    $blockage setSoft
}
