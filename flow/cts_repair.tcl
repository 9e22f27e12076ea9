# tree balance
# The builder's own model of the tree missed the timer's arrivals by up to 60 ps between the east and the
# centre of the core, so the register tree is evened out against the timer before the memories join it.
if {[info exists ::env(CLOCK_BALANCE_TCL)] && $::env(CLOCK_BALANCE_TCL) ne ""} {
    source $::env(CLOCK_BALANCE_TCL)
}

set block [ord::get_db_block]

# register arrival
proc register_mean {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$sum / $count}
}
set register_arrival [register_mean]

# The memories are clocked ahead of the registers by this much, which meets most of their input hold
# without delay cells and gives the carry read the same time back.
set lead $::env(MEMORY_CLOCK_LEAD)
set target [expr {$register_arrival - $lead}]

# memory branch
# The memories hang on a branch of their own from the clock root, so that no net of the register tree
# carries their load (route 56: memory buffers hung on the tree's branch nets spread the register groups
# from 15 to 44 ps at SS, and the delay buffers that evened them out at SS left 31 ps at FF). A buffer
# beside the clock port feeds one buffer for each column of memories, and each memory has a buffer beside
# its clock pin. Repeaters stand along the way to each column, so that the branch, like the register tree,
# is mostly cell delay and keeps its lead at FF (route 65: a bare net of 300 um to the columns left the
# memories no lead at FF).
set master [[ord::get_db] findMaster $::env(MEMORY_CLOCK_BUFFER)]
set root_master [[ord::get_db] findMaster $::env(MEMORY_ROOT_BUFFER)]
set port [$block findBTerm clk]
set port_box [$port getBBox]
set core [$block getCoreArea]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {max([$port_box yMax], [$core yMin])}]

set root [odb::dbInst_create $block $root_master memory_clock_root]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
[$root findITerm A] connect [$port getNet]
set distribution [odb::dbNet_create $block memory_clock_distribution]
$distribution setSigType CLOCK
[$root findITerm Y] connect $distribution

# Columns are split where the clock pins of neighbouring memories lie more than this far apart in x.
set column_gap [ord::microns_to_dbu $::env(MEMORY_COLUMN_GAP)]
set halo [ord::microns_to_dbu 2]
set pins {}
foreach entry $::memory_clock_pins {
    set name [lindex $entry 0]
    set iterm [[$block findInst $name] findITerm clk]
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $name $x $y]
}
set columns {}
set column {}
foreach pin [lsort -integer -index 1 $pins] {
    if {[llength $column] && [lindex $pin 1] - [lindex $column end 1] > $column_gap} {
        lappend columns $column
        set column {}
    }
    lappend column $pin
}
lappend columns $column

# The way to a column runs north from the root to the column's height and then along it, with a repeater
# at every step of this length.
set spacing [ord::microns_to_dbu $::env(MEMORY_REPEATER_SPACING)]

set buffers {}
set memory_cells [list $root]
set index 0
foreach column $columns {
    set xs [lmap pin $column { lindex $pin 1 }]
    set ys [lmap pin $column { lindex $pin 2 }]
    set column_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set column_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set rise [expr {abs($column_y - $root_y)}]
    set run [expr {abs($column_x - $root_x)}]
    set feed $distribution
    for {set step $spacing} {$step < $rise + $run} {incr step $spacing} {
        if {$step <= $rise} {
            set x $root_x
            set y [expr {$root_y + ($column_y > $root_y ? $step : -$step)}]
        } else {
            set x [expr {$root_x + ($column_x > $root_x ? $step - $rise : $rise - $step)}]
            set y $column_y
        }
        set repeater [odb::dbInst_create $block $root_master memory_clock_repeater_${index}_$step]
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
        [$repeater findITerm A] connect $feed
        set feed [odb::dbNet_create $block memory_clock_repeater_net_${index}_$step]
        $feed setSigType CLOCK
        [$repeater findITerm Y] connect $feed
        lappend memory_cells $repeater
    }
    set column_buffer [odb::dbInst_create $block $master memory_clock_column_$index]
    $column_buffer setLocation $column_x $column_y
    $column_buffer setPlacementStatus PLACED
    [$column_buffer findITerm A] connect $feed
    set column_net [odb::dbNet_create $block memory_clock_column_net_$index]
    $column_net setSigType CLOCK
    [$column_buffer findITerm Y] connect $column_net
    lappend memory_cells $column_buffer
    incr index

    # memory buffers, just off the macro edge that holds the pins
    foreach pin $column {
        lassign $pin name x y
        set inst [$block findInst $name]
        set iterm [$inst findITerm clk]
        set box [$inst getBBox]
        if {$x < ([$box xMin] + [$box xMax]) / 2} {
            set place_x [expr {[$box xMin] - $halo - [$master getWidth]}]
        } else {
            set place_x [expr {[$box xMax] + $halo}]
        }
        set tag [string map {\\ {} [ _ ] {} . _} $name]
        set buffer [odb::dbInst_create $block $master memory_clock_$tag]
        $buffer setLocation $place_x [expr {max($y, [$box yMin])}]
        $buffer setPlacementStatus PLACED
        set leaf [odb::dbNet_create $block memory_clock_net_$tag]
        $leaf setSigType CLOCK
        [$buffer findITerm Y] connect $leaf
        $iterm connect $leaf
        [$buffer findITerm A] connect $column_net
        dict set buffers $name [list $buffer $x $y]
    }
}
global_connect
detailed_placement
estimate_parasitics -placement

proc memory_error {name target} {
    expr {[get_property [get_pins $name/clk] arrival_max_rise] - $target}
}

# The branch is far shorter than the register tree, so delay buffers after the root buffer bring the
# memories' mean to the aim, each about 20 ps.
proc delay_branch {buffers target} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(MEMORY_CLOCK_BUFFER)]
    set root [$block findInst memory_clock_root]
    set added {}
    for {set stage 1} {$stage <= 12} {incr stage} {
        set errors [lmap name [dict keys $buffers] { memory_error $name $target }]
        if {[tcl::mathop::+ {*}$errors] / [llength $errors] > -12} break
        set net [[$root findITerm Y] getNet]
        set delay [odb::dbInst_create $block $master memory_clock_shared_$stage]
        $delay setLocation {*}[$root getLocation]
        $delay setPlacementStatus PLACED
        set input [odb::dbNet_create $block memory_clock_shared_net_$stage]
        $input setSigType CLOCK
        [$root findITerm Y] disconnect
        [$root findITerm Y] connect $input
        [$delay findITerm A] connect $input
        [$delay findITerm Y] connect $net
        lappend added $delay
        global_connect
        detailed_placement
        estimate_parasitics -placement
    }
    return $added
}
set memory_delays [delay_branch $buffers $target]
lappend memory_delays {*}$memory_cells

# A memory still well ahead of its aim gets up to two more buffers in front of its own, each about
# 20 ps.
proc delay_memories {buffers target round} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(MEMORY_CLOCK_BUFFER)]
    set added {}
    dict for {name entry} $buffers {
        lassign $entry buffer x y
        for {set stage 1} {$stage <= 2 && [memory_error $name $target] < -12} {incr stage} {
            set input [[$buffer findITerm A] getNet]
            set delay [odb::dbInst_create $block $master [$buffer getName]_delay$round$stage]
            $delay setLocation {*}[$buffer getLocation]
            $delay setPlacementStatus PLACED
            set net [odb::dbNet_create $block [$buffer getName]_delay_net$round$stage]
            $net setSigType CLOCK
            [$delay findITerm A] connect $input
            [$delay findITerm Y] connect $net
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $net
            lappend added $delay
            global_connect
            detailed_placement
            estimate_parasitics -placement
        }
    }
    return $added
}
lappend memory_delays {*}[delay_memories $buffers $target ""]

# tree spread
# The stage ends here when the register groups spread over the bound at either corner, since the trim
# after routing moves groups by a few ps only. The session holds SS and FF, so the late arrival is SS's
# and the early one FF's.
source [file join [file dirname [info script]] clock_groups.tcl]
estimate_parasitics -placement
set spreads {}
foreach side {max min} {
    set means {}
    dict for {driver pins} [register_groups] {
        set sum 0.0
        foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_${side}_rise]}] }
        lappend means [expr {$sum / [llength $pins]}]
    }
    lappend spreads [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
}
lassign $spreads slow_spread fast_spread
utl::info FLW 939 [format "register groups spread %.1f ps at SS and %.1f ps at FF, bound %s ps" $slow_spread $fast_spread $::env(CLOCK_TREE_SPREAD_LIMIT)]
if {$slow_spread > $::env(CLOCK_TREE_SPREAD_LIMIT) || $fast_spread > $::env(CLOCK_TREE_SPREAD_LIMIT)} {
    utl::error FLW 941 [format "register groups spread %.1f ps at SS and %.1f ps at FF, over the bound of %s ps" $slow_spread $fast_spread $::env(CLOCK_TREE_SPREAD_LIMIT)]
}

estimate_parasitics -placement
dict for {name entry} $buffers {
    set buffer [lindex $entry 0]
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    utl::info FLW 932 [format "%s clocked at %.1f ps, %.1f ps ahead of the registers" $name $arrival [expr {$register_arrival - $arrival}]]
    set_dont_touch [get_cells [$buffer getName]]
    set_dont_touch [get_nets [[[$buffer findITerm Y] getNet] getName]]
}
foreach delay $memory_delays {
    set_dont_touch [get_cells [$delay getName]]
    set_dont_touch [get_nets [[[$delay findITerm Y] getNet] getName]]
}

# scan chains by leaf
# The tree builder copies clock gates and splits each gate's flip-flops over several leaves. Between its
# own first and last flip-flop, each chain is ordered again by leaf, the leaves in the order in which the
# chain first reaches them, so that most links start and end on one leaf.
proc link_source {iterm} {
    set net [$iterm getNet]
    set buffers {}
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set source NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set source $pin }
        }
        if {$source eq "NULL"} break
        set cell [$source getInst]
        if {![regexp {^BUF} [[$cell getMaster] getName]]} { return [list $cell $buffers] }
        lappend buffers $cell
        set net [[$cell findITerm A] getNet]
    }
    return [list NULL $buffers]
}

set heads {}
set next {}
set link_buffers {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    lassign [link_source [$inst findITerm SI]] source buffers
    lappend link_buffers {*}$buffers
    if {$source eq "NULL"} {
        lappend heads $inst
    } elseif {[string match SDF* [[$source getMaster] getName]]} {
        dict set next $source $inst
    } else {
        utl::error FLW 934 "the scan input of [$inst getName] is driven by [$source getName]"
    }
}
set moved 0
foreach head $heads {
    set members [list $head]
    while {[dict exists $next [lindex $members end]]} { lappend members [dict get $next [lindex $members end]] }
    set leaves {}
    foreach inst [lrange $members 1 end-1] {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set order [list $head {*}[concat {*}[dict values $leaves]] [lindex $members end]]
    for {set link 1} {$link < [llength $order]} {incr link} {
        set inst [lindex $order $link]
        set source [lindex $order $link-1]
        set input [$inst findITerm SI]
        if {[lindex [link_source $input] 0] eq $source} continue
        $input disconnect
        $input connect [[$source findITerm QN] getNet]
        incr moved
    }
}

# Buffers of the old links that now drive nothing are removed, the last of a string first.
set link_buffers [lsort -unique $link_buffers]
set removed 1
while {$removed} {
    set removed 0
    set kept {}
    foreach buffer $link_buffers {
        set net [[$buffer findITerm Y] getNet]
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            set removed 1
        } else {
            lappend kept $buffer
        }
    }
    set link_buffers $kept
}
utl::info FLW 933 "$moved scan links moved to follow the leaves"

# handshake gates on their own reset source
# The AND gates of s_axis_tready, m_axis_tvalid and apb_pready hang at the leaves of their domain's reset
# tree, which serves every register and clock gate. On route 77 the egress valid's gate was 13 inverters
# deep and missed its output budget by 54 ps at global route, and a buffer at the root for the gate alone
# was taken back into the tree by the timing repair. Each gate therefore gets a copy of the reset
# multiplexer, placed on the original, so that repair buffers the copy's output wire alone.
proc trace_back {net} {
    set inverted 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [list $net $inverted NULL] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV)} $master]} { return [list $net $inverted $inst] }
        if {[string match INV* $master]} { set inverted [expr {1 - $inverted}] }
        set net [[$inst findITerm A] getNet]
    }
}

proc from_synchronizer {inst pattern} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set source [lindex [trace_back [$iterm getNet]] 2]
        if {$source ne "NULL" && [string match $pattern [string map {\\ {}} [$source getName]]]} { return 1 }
    }
    return 0
}

set block [ord::get_db_block]
set copies 0
foreach {port synchronizer} {s_axis_tready core_reset_sync.* m_axis_tvalid core_reset_sync.* apb_pready apb_reset_sync.*} {
    lassign [trace_back [[$block findBTerm $port] getNet]] net inverted gate
    set moved 0
    foreach pin [$gate getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
        lassign [trace_back [$pin getNet]] source inverted mux
        if {$mux eq "NULL" || ![from_synchronizer $mux $synchronizer]} continue
        if {$inverted} { utl::error FLW 968 "the reset of $port reaches [$gate getName] inverted" }
        set leaf [$pin getNet]
        set copy [odb::dbInst_create $block [$mux getMaster] ${port}_reset_source]
        $copy setLocation {*}[$mux getLocation]
        $copy setPlacementStatus PLACED
        set branch [odb::dbNet_create $block ${port}_reset_source_net]
        foreach iterm [$mux getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
            set twin [$copy findITerm [[$iterm getMTerm] getName]]
            if {[$iterm isOutputSignal]} {
                $twin connect $branch
            } else {
                $twin connect [$iterm getNet]
            }
        }
        $pin disconnect
        $pin connect $branch

        # tree cells that served only this pin
        while {[llength [$leaf getITerms]] == 1 && [llength [$leaf getBTerms]] == 0} {
            set unused [[$leaf getFirstOutput] getInst]
            set next [[$unused findITerm A] getNet]
            odb::dbInst_destroy $unused
            odb::dbNet_destroy $leaf
            set leaf $next
        }
        incr moved
    }
    if {$moved != 1} { utl::error FLW 968 "found $moved reset pins on the gate of $port" }
    incr copies
}
global_connect
detailed_placement
utl::info FLW 967 "$copies handshake gates moved to copies of their reset multiplexer"

# port budgets from the built tree
# The SDC is read again, so that every port delay counts from the register nearest the mean arrival.
set ::clock_tree_built 1
source $::env(OED_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair at both corners
# The tree builder copies clock gates, which loads the enable nets, so slew and capacitance are
# repaired ahead of timing.
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
