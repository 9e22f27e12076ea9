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

# branch points
# Every net of the clk tree between its root and the register leaves can feed a memory's own buffer.
set points {}
set nets [list [$block findNet clk]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set next [[$inst findITerm Y] getNet]
        if {$next eq "NULL"} continue
        lappend nets $next
        set places [lmap load [$next getITerms] { lrange [$load getAvgXY] 1 2 }]
        dict set points [$next getName] [list [get_property [get_pins [$inst getName]/Y] arrival_max_rise] $places]
    }
}

# The arrival that a branch point gives a memory buffer at x y is estimated with about 22 ps for the
# buffer and a quadratic term for an M5 wire from the nearest load of the net.
proc estimate {point x y} {
    lassign $point arrival places
    set nearest 1e12
    foreach place $places {
        lassign $place px py
        set nearest [expr {min($nearest, abs($px - $x) + abs($py - $y))}]
    }
    set length [ord::dbu_to_microns [expr {int($nearest)}]]
    list [expr {$arrival + 22 + 0.0016 * $length * $length}] $length
}

# Near points rank first among equal estimates, since their estimates are the better ones.
proc ranked_points {points target x y bias} {
    set ranked {}
    dict for {net point} $points {
        lassign [estimate $point $x $y] time length
        lappend ranked [list $net [expr {abs($time + $bias - $target) + 0.05 * $length}]]
    }
    lmap entry [lsort -real -index 1 $ranked] { lindex $entry 0 }
}

proc connect_input {buffer net} {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect [[ord::get_db_block] findNet $net]
}

proc memory_error {name target} {
    expr {[get_property [get_pins $name/clk] arrival_max_rise] - $target}
}

# memory buffers
# Each memory gets a buffer beside its clock pin, placed just off the macro edge that holds its pins.
set master [[ord::get_db] findMaster $::env(MEMORY_CLOCK_BUFFER)]
set halo [ord::microns_to_dbu 2]
set buffers {}
foreach entry $::memory_clock_pins {
    lassign $entry name old_net
    set inst [$block findInst $name]
    set iterm [$inst findITerm clk]
    lassign [$iterm getAvgXY] found x y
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
    connect_input $buffer [lindex [ranked_points $points $target $x $y 0] 0]
    dict set buffers $name [list $buffer $x $y]
}
global_connect
detailed_placement
estimate_parasitics -placement

# The estimate misses the wire along the branch net, so each memory takes the error of its first
# point as a bias and tries the best ranked points in turn, measured, keeping the one nearest its aim.
# A second pass settles the memories that later moves disturbed.
for {set pass 0} {$pass < 2} {incr pass} {
    dict for {name entry} $buffers {
        lassign $entry buffer x y
        set best [[[$buffer findITerm A] getNet] getName]
        set best_error [memory_error $name $target]
        if {abs($best_error) < 6} continue
        set bias [expr {$best_error + $target - [lindex [estimate [dict get $points $best] $x $y] 0]}]
        foreach net [lrange [ranked_points $points $target $x $y $bias] 0 15] {
            connect_input $buffer $net
            estimate_parasitics -placement
            set error [memory_error $name $target]
            if {abs($error) < abs($best_error)} {
                set best $net
                set best_error $error
            }
            if {abs($best_error) < 5} break
        }
        connect_input $buffer $best
        estimate_parasitics -placement
    }
}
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
set memory_delays [delay_memories $buffers $target ""]

# clock gate balance
# The memory buffers load the branch nets that they hang on, so the gates are evened out after them. The
# balance delays most groups, and the memories then take their lead from the new mean.
if {[info exists ::env(CLOCK_GATE_TOLERANCE)] && $::env(CLOCK_GATE_TOLERANCE) > 0} {
    source [file join [file dirname [info script]] clock_gate_balance.tcl]
    set register_arrival [register_mean]
    set target [expr {$register_arrival - $lead}]
    lappend memory_delays {*}[delay_memories $buffers $target _late]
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
    if {![string match SDF* [[$inst getMaster] getName]]} continue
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
