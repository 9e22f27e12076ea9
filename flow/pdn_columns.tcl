# no M6 straps over the carry columns
# M6 is the only west to east signal layer there, so its straps and their vias are taken out after the grid
# is built, and the carry columns keep M5 and M7.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
}
set columns [lsort -unique $columns]

proc in_column {left right} {
    upvar columns columns
    foreach column $columns {
        lassign $column column_left column_right
        if {$left < $column_right && $right > $column_left} { return $column }
    }
    return {}
}

proc via_layers {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

# M6 straps are cut at the columns. Their vias go too, except the stacks that join M5 to M7.
set trimmed 0
set kept {}
set spacing [ord::microns_to_dbu 5]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        set lower {}
        set upper {}
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            if {[in_column [$box xMin] [$box xMax]] eq {}} continue
            switch -- [via_layers $box] {
                {M5 M6} { lappend lower $box }
                {M6 M7} { lappend upper $box }
            }
        }
        # One stack in every 5 um of an M7 strap, and each costs M6 tracks across the column. With one in
        # every 20 um the stacks carried each carry macro's 11 mA alone, and the static drop read 3.8%.
        set last {}
        foreach box [lsort -command {apply {{a b} { expr {[$a yMin] - [$b yMin]} }}} $lower] {
            set stacked 0
            set x [$box xMin]
            if {![dict exists $last $x] || [$box yMin] - [dict get $last $x] >= $spacing} {
                foreach other $upper {
                    if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]
                        && [$other xMin] < [$box xMax] && [$other xMax] > [$box xMin]} {
                        dict set kept $other 1
                        set stacked 1
                    }
                }
            }
            if {$stacked} {
                dict set last $x [$box yMin]
            } else {
                odb::dbSBox_destroy $box
            }
        }
        foreach box $upper {
            if {![dict exists $kept $box]} { odb::dbSBox_destroy $box }
        }

        # A stack kept on or across a column edge keeps the strap over its whole M6 plate, since a strap
        # cut at the plate leaves a notch that breaks the M6 spacing rule.
        set vias [lmap via [$swire getWires] { expr {[$via isVia] ? $via : [continue]} }]
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m6} continue
            if {[in_column [$box xMin] [$box xMax]] eq {}} continue
            set pieces {}
            set left [$box xMin]
            foreach column [lsort -integer -index 0 $columns] {
                lassign $column column_left column_right
                if {$column_right <= $left || $column_left >= [$box xMax]} continue
                foreach via $vias {
                    if {[$via yMax] <= [$box yMin] || [$via yMin] >= [$box yMax]} continue
                    if {[$via xMin] <= $column_left && [$via xMax] > $column_left} { set column_left [$via xMax] }
                    if {[$via xMin] < $column_right && [$via xMax] >= $column_right} { set column_right [$via xMin] }
                }
                if {$column_left > $left} { lappend pieces [list $left $column_left] }
                set left $column_right
            }
            if {$left < [$box xMax]} { lappend pieces [list $left [$box xMax]] }
            set bottom [$box yMin]
            set top [$box yMax]
            set shape [$box getWireShapeType]
            odb::dbSBox_destroy $box
            foreach piece $pieces {
                odb::dbSBox_create $swire $m6 [lindex $piece 0] $bottom [lindex $piece 1] $top $shape
            }
            incr trimmed
        }
    }
}
utl::info FLW 921 "$trimmed M6 straps cut at the carry columns"
