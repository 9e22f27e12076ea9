set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver {net} {
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The clock of a flip-flop is the port found back through clock gates, buffers and inverters.
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set source [driver $net]
        if {$source eq "NULL"} break
        set cell [$source getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# flip-flops by clock, the spares left off the chains
set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set clock [clock_of $inst]
    if {![dict exists $flops $clock]} {
        utl::error FLW 911 "[$inst getName] is clocked by '$clock', not by clk or pclk"
    }
    dict lappend flops $clock $inst
}

# The first stage of a synchronizer samples another clock, through at most a buffer or an inverter.
proc first_stage {inst clock} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 2} {incr depth} {
        set source [driver $net]
        if {$source eq "NULL"} { return 0 }
        set cell [$source getInst]
        if {[regexp {^(SDF|DFF|ASYNC)} [[$cell getMaster] getName]]} {
            return [expr {[clock_of $cell] ne $clock}]
        }
        if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} { return 0 }
        set net [[$cell findITerm A] getNet]
    }
    return 0
}

# The clock gate of a flip-flop is the first one found back from its clock pin. Flip-flops that no gate
# serves share the name of their port.
proc gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set source [driver $net]
        if {$source eq "NULL"} break
        set cell [$source getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} { return [$cell getName] }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} break
        set net [[$cell findITerm A] getNet]
    }
    return ""
}

# A snake in rows of 10 um.
proc snake {insts} {
    set row [ord::microns_to_dbu 10]
    set keyed [lmap inst $insts {
        lassign [location $inst] x y
        set band [expr {$y / $row}]
        list $band [expr {$band % 2 ? -$x : $x}] $inst
    }]
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc distance {a b} {
    lassign [location $a] ax ay
    lassign [location $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# carry column middles, by query
# The hook is sourced inside a procedure, so the list is global for the procedure below.
set middles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$middle ni $middles} { lappend middles $middle }
}
set ::carry_middles [lsort -integer $middles]

# the stretch between two column middles that holds a flip-flop
proc stretch {inst} {
    set x [lindex [location $inst] 0]
    set count 0
    foreach middle $::carry_middles {
        if {$x > $middle} { incr count }
    }
    return $count
}

# chains by clock gate
# A link between two gated branches takes the OCV derate on both below their common point and needs hold
# buffers, so the flip-flops of one gate stay together. A gate whose flip-flops stand on both sides of a
# carry column is cut at the column, because the chain would otherwise cross the column and come back.
# The pieces follow one another west to east, by stretch and then by mean x, and each piece's snake is
# reversed where that starts it nearer the end of the one before.
proc gate_order {insts} {
    set groups {}
    foreach inst $insts { dict lappend groups [list [stretch $inst] [gate_of $inst]] $inst }
    set keyed {}
    dict for {key members} $groups {
        set sum 0
        foreach inst $members { incr sum [lindex [location $inst] 0] }
        lappend keyed [list [lindex $key 0] [expr {$sum / [llength $members]}] [lindex $key 1] $members]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        set members [snake [lindex $entry 3]]
        if {[llength $order] && [distance [lindex $order end] [lindex $members end]] < [distance [lindex $order end] [lindex $members 0]]} {
            set members [lreverse $members]
        }
        lappend order {*}$members
    }
    return $order
}

# pclk gets the last chain and clk the others, so each chain shifts in one clock domain. The clk order is
# cut into chains of equal count.
set core_flops [gate_order [dict get $flops clk]]
set core_chains [expr {$chains - 1}]
set order {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $core_flops] / $core_chains}]
    set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
    lappend order [lrange $core_flops $first $last]
}
lappend order [gate_order [dict get $flops pclk]]

# A flip-flop that only scan reads gets a net of its own.
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan"]
        $iterm connect $net
    }
    return $net
}

proc connect_port {name iterm} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    $iterm connect $net
}

# The scan output leaves through a buffer of its own, so the last flip-flop's functional net keeps no port.
proc drive_port {name iterm} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        foreach tie [$old getITerms] {
            set cell [$tie getInst]
            if {[string match TIE* [[$cell getMaster] getName]]} { odb::dbInst_destroy $cell }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
    }
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_[string map {[ _ ] {}} $name]]
    $buffer setLocation {*}[location [$iterm getInst]]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [output_net [$iterm getInst]]
    [$buffer findITerm Y] connect $net
}

# stitching
# SDFH has only QN, so every link inverts.
set chain 0
foreach links $order {
    set clock [expr {$chain == $chains - 1 ? "pclk" : "clk"}]

    # A chain never ends on the first stage of a synchronizer.
    set keep [llength $links]
    while {[incr keep -1] >= 0 && [first_stage [lindex $links $keep] $clock]} {}
    if {$keep < 0} {
        utl::error FLW 912 "chain $chain holds only first stages of synchronizers"
    }
    set links [concat [lreplace $links $keep $keep] [list [lindex $links $keep]]]

    connect_port "scan_in\[$chain\]" [[lindex $links 0] findITerm SI]
    for {set link 1} {$link < [llength $links]} {incr link} {
        [[lindex $links $link] findITerm SI] connect [output_net [lindex $links $link-1]]
    }
    drive_port "scan_out\[$chain\]" [[lindex $links end] findITerm QN]
    utl::info FLW 913 "chain $chain on $clock: [llength $links] flip-flops"
    incr chain
}

# The scan output buffers are new since the grid was built.
global_connect
