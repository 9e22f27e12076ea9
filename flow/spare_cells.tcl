read_db $::env(LAYOUT_ODB)

set block [ord::get_db_block]
set db [ord::get_db]
set um [ord::microns_to_dbu 1]
set core [$block getCoreArea]

# group contents: kind:master:count
set group {}
foreach entry $::env(SPARE_GROUP) {
    lassign [split $entry :] kind name count
    set master [$db findMaster $name]
    if {$master eq "NULL"} { utl::error FLW 957 "spare cell $name is not in the library" }
    lappend group $kind $master $count
}

# kept-out boxes: macros with their halos, and every placement blockage
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $um)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $um)}]
set keep_out {}
set carry {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    if {[$master getName] eq "fakeram7_256x256"} { lappend carry [list [$box xMin] [$box xMax]] }
}

# The spine's band across the whole core is the corridor of the long buses and of HD's issue loop, which
# crosses the parse-state column only there, so it takes no group (routes 71 to 73).
set spine_bottom [$core yMax]
set spine_top [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} { set spine_bottom [expr {min($spine_bottom, [$box yMax])}] }
    if {[$box yMax] == [$core yMax]} { set spine_top [expr {max($spine_top, [$box yMin])}] }
}
lappend keep_out [list [$core xMin] $spine_bottom [$core xMax] $spine_top]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# rows by height, a row being cut by the macros into several, and the spans already taken in them:
# kept-out boxes and fixed cells (taps)
set row_height 0
set row_bottom [$core yMax]
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [$box dy]
    set row_bottom [expr {min($row_bottom, [$box yMin])}]
}
array set rows {}
set row_count 0
foreach row [$block getRows] {
    set index [expr {([[$row getBBox] yMin] - $row_bottom) / $row_height}]
    lappend rows($index) $row
    set row_count [expr {max($row_count, $index + 1)}]
}
array set taken {}
proc take {index left right} {
    lappend ::taken($index) [list $left $right]
}
proc rows_of {bottom top} {
    set first [expr {max(0, ($bottom - $::row_bottom) / $::row_height)}]
    set last [expr {min($::row_count - 1, ($top - 1 - $::row_bottom) / $::row_height)}]
    list $first $last
}
foreach box $keep_out {
    lassign $box left bottom right top
    lassign [rows_of $bottom $top] first last
    for {set index $first} {$index <= $last} {incr index} { take $index $left $right }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [lsearch -exact {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} continue
    set box [$inst getBBox]
    lassign [rows_of [$box yMin] [$box yMax]] first last
    for {set index $first} {$index <= $last} {incr index} { take $index [$box xMin] [$box xMax] }
}

# free spans of the rows at one height, each with its row
proc free_spans {index} {
    if {![info exists ::rows($index)]} { return {} }
    set taken {}
    if {[info exists ::taken($index)]} { set taken [lsort -integer -index 0 $::taken($index)] }
    set spans {}
    foreach row $::rows($index) {
        set box [$row getBBox]
        set from [$box xMin]
        foreach span $taken {
            lassign $span left right
            if {$right <= $from || $left >= [$box xMax]} continue
            if {$left > $from} { lappend spans [list $from $left $row] }
            set from [expr {max($from, $right)}]
        }
        if {$from < [$box xMax]} { lappend spans [list $from [$box xMax] $row] }
    }
    return $spans
}

# A run of cells goes into the free span nearest the target, within a band of rows around it, with its
# left edge on a site.
proc place_run {masters target_x target_y {commit 1}} {
    set width 0
    foreach master $masters { incr width [$master getWidth] }
    set best {}
    set band [expr {60 * $::um}]
    lassign [rows_of [expr {$target_y - $band}] [expr {$target_y + $band}]] first last
    for {set index $first} {$index <= $last} {incr index} {
        foreach span [free_spans $index] {
            lassign $span left right row
            set box [$row getBBox]
            set site [[$row getSite] getWidth]
            set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $target_y)}]
            set left [expr {[$box xMin] + (($left - [$box xMin] + $site - 1) / $site) * $site}]
            if {$right - $left < $width} continue
            set x [expr {$target_x - $width / 2}]
            set x [expr {max($left, min($x, $right - $width))}]
            set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
            if {$x < $left} { incr x $site }
            if {$x + $width > $right} continue
            set cost [expr {$dy + abs($x + $width / 2 - $target_x)}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index $x $row] }
        }
    }
    if {$best eq ""} { utl::error FLW 958 "no room for spare cells near ([expr {$target_x / $::um}], [expr {$target_y / $::um}]) um" }
    lassign $best cost index x row
    if {$commit} { take $index $x [expr {$x + $width}] }
    list $x [[$row getBBox] yMin] [$row getOrient]
}

# standard-cell columns between the carry columns, by query
set carry [lsort -integer -index 0 [lsort -unique $carry]]
set columns {}
set from [$core xMin]
foreach span $carry {
    lassign $span left right
    if {$left - $halo_x > $from} { lappend columns [list $from [expr {$left - $halo_x}]] }
    set from [expr {max($from, $right + $halo_x)}]
}
lappend columns [list $from [$core xMax]]
set column_names {ingress channel_a centre channel_b egress}
if {[llength $columns] != [llength $column_names]} {
    utl::error FLW 958 "[llength $columns] standard-cell columns found between the carry columns, not 5"
}

# targets: the centre of each tile of at most SPARE_PITCH um square in every column, and one group in
# the APB strip, whose flip-flops take pclk and clk
set pitch [expr {$::env(SPARE_PITCH) * $um}]
set targets {}
foreach span $columns name $column_names {
    lassign $span left right
    set across [expr {int(ceil(double($right - $left) / $pitch))}]
    set up [expr {int(ceil(double([$core yMax] - [$core yMin]) / $pitch))}]
    for {set i 0} {$i < $across} {incr i} {
        for {set j 0} {$j < $up} {incr j} {
            lappend targets [list $name \
                [expr {round($left + ($i + 0.5) * ($right - $left) / $across)}] \
                [expr {round([$core yMin] + ($j + 0.5) * ([$core yMax] - [$core yMin]) / $up)}]]
        }
    }
}
set apb_x 0
set apb_pins 0
foreach bterm [$block getBTerms] {
    if {![string match apb_* [$bterm getName]] && [$bterm getName] ne "pclk"} continue
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} continue
    incr apb_x $x
    incr apb_pins
}
lappend targets [list apb [expr {$apb_x / $apb_pins}] [expr {[$core yMin] + round($::env(APB_REGION_HEIGHT) * $um / 2)}]]

set clock_net [[$block findBTerm clk] getNet]
set apb_clock_net [[$block findBTerm pclk] getNet]

# the group's masters split into SPARE_RUNS runs of about equal width, in their order
set total 0
foreach {kind master count} $group { incr total [expr {$count * [$master getWidth]}] }
set runs {}
set run {}
set width 0
foreach {kind master count} $group {
    for {set k 0} {$k < $count} {incr k} {
        lappend run $master
        incr width [$master getWidth]
        if {$width * $::env(SPARE_RUNS) >= $total * ([llength $runs] + 1)} {
            lappend runs $run
            set run {}
        }
    }
}
if {[llength $run]} { lappend runs $run }

# A tile whose centre lies on a macro takes the nearest free rows, and where those are within half a
# pitch of a group already placed the tile takes none.
set report [open $::env(SPARE_REPORT) w]
puts $report "group region x_um y_um cells"
set number 0
set placed {}
foreach target $targets {
    lassign $target region target_x target_y
    lassign [place_run [lindex $runs 0] $target_x $target_y 0] x y
    set near 0
    foreach point $placed {
        if {hypot($x - [lindex $point 0], $y - [lindex $point 1]) < $pitch / 2} { set near 1 }
    }
    if {$near && $region ne "apb"} continue
    lappend placed [list $x $y]
    set prefix [format spare_%02d $number]
    set cells {}
    foreach {kind master count} $group {
        for {set k 0} {$k < $count} {incr k} {
            lappend cells [odb::dbInst_create $block $master ${prefix}_$kind$k]
        }
    }

    # short runs of cells, each in the free rows nearest the target, so that a group also fits the narrow
    # strips beside the macros
    set first 0
    foreach masters $runs {
        set run [lrange $cells $first [expr {$first + [llength $masters] - 1}]]
        incr first [llength $masters]
        lassign [place_run $masters $target_x $target_y] x y orient
        foreach inst $run {
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [[$inst getMaster] getWidth]
        }
    }

    # Inputs are held by the group's own tie cells, NOR inputs high and every other input low. The
    # flip-flops are loads of clk, or in the APB group one of pclk, because a register whose clock pin is
    # tied is unclocked and fails the constraint check.
    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    foreach inst $cells {
        set name [[$inst getMaster] getName]
        if {[string match TIELO* $name]} {
            [$inst findITerm L] connect $low
            continue
        }
        if {[string match TIEHI* $name]} {
            [$inst findITerm H] connect $high
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "CLK"} {
                set clock $clock_net
                if {$region eq "apb" && [string match *flop0 [$inst getName]]} { set clock $apb_clock_net }
                $iterm connect $clock
            } elseif {[string match NOR* $name]} {
                $iterm connect $high
            } else {
                $iterm connect $low
            }
        }
    }

    # Repair and buffer removal leave the gates and ties alone. The flip-flops stay free, because the tree
    # builder must take their clock pins, and with no data path no repair sizes them.
    foreach inst $cells {
        if {![string match SDF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1

    set box [[lindex $cells 0] getBBox]
    puts $report [format "%s %s %.2f %.2f %d" $prefix $region [ord::dbu_to_microns [$box xMin]] \
        [ord::dbu_to_microns [$box yMin]] [llength $cells]]
    incr number
}
close $report
global_connect

set count 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { incr count }
}
utl::info FLW 959 "$number spare groups of $count cells placed and fixed"
write_db $::env(SPARE_ODB)
