# clock gate split
# A stage or window gate that drives several hundred registers across the centre and channel B gets a
# subtree some 90 ps deep, which the tree builder's model puts up to 40 ps short of the timer's arrivals.
# Such a gate is copied once for each group of nearby registers, so that every gate drives a local
# cluster and the builder balances the gates themselves.
set block [ord::get_db_block]
set most $::env(CLOCK_GATE_SINKS)

proc sink_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    list $x $y $iterm
}

# Sinks are halved across the longer side of their box until each group has at most the limit.
proc split_sinks {sinks most} {
    if {[llength $sinks] <= $most} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $most] \
        [split_sinks [lrange $sorted $half end] $most]
}

set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks [sink_place $iterm] }
    }
    if {[llength $sinks] > $most} {
        lappend gates [list $inst $net $sinks]
    }
}

set copies 0
foreach entry $gates {
    lassign $entry gate net sinks
    set groups [split_sinks $sinks $most]
    set master [$gate getMaster]
    set tag [string map {\\ {} [ _ ] {} . _} [$gate getName]]

    # The first group stays on the gate, which moves to its centre like every copy.
    set index 0
    foreach group $groups {
        set xs [lmap sink $group { lindex $sink 0 }]
        set ys [lmap sink $group { lindex $sink 1 }]
        set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
        set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        if {$index == 0} {
            $gate setLocation $x $y
            incr index
            continue
        }
        set copy [odb::dbInst_create $block $master split_${index}_$tag]
        foreach iterm [$gate getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "GCLK" || [$iterm getNet] eq "NULL"} continue
            if {![$iterm isInputSignal]} continue
            [$copy findITerm $pin] connect [$iterm getNet]
        }
        set leaf [odb::dbNet_create $block split_net_${index}_$tag]
        $leaf setSigType CLOCK
        [$copy findITerm GCLK] connect $leaf
        foreach sink $group {
            set iterm [lindex $sink 2]
            $iterm disconnect
            $iterm connect $leaf
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr index
        incr copies
    }
}
global_connect
detailed_placement
utl::info FLW 965 "[llength $gates] clock gates over $most registers split into $copies more copies"
