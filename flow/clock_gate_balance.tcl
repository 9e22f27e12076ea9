# clock gate balance
# Once the large gates are split, the registers behind one gate arrive within a few ps, but the gates
# themselves spread over some 30 ps, those of the fetch, head and aligner stages last. The gates and leaf
# buffers are evened out around the mean of the latest tenth: a late one takes its clock from the net
# ahead of its tree buffer, once, and an early one gets buffers in front of its clock input.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
set tolerance $::env(CLOCK_GATE_TOLERANCE)

# A caller on a routed design gives its own steps before and after each pass's edits, an aim and a prefix.
if {![info exists balance_percentile]} { set balance_percentile 0.9 }
if {![info exists balance_prefix]} { set balance_prefix clock_delay }
if {![info exists balance_hops]} { set balance_hops 1 }
if {[info commands balance_begin] eq ""} {
    proc balance_begin {} {}
}
if {[info commands balance_refresh] eq ""} {
    proc balance_refresh {touched} {
        global_connect
        detailed_placement
        estimate_parasitics -placement
    }
}

source [file join [file dirname [info script]] clock_groups.tcl]

if {![info exists balance_routed]} {
    estimate_parasitics -placement
}
set groups [register_groups]

set means [group_means $groups]
set sorted [lsort -real [dict values $means]]
utl::info FLW 936 [format "%d register groups from %.1f to %.1f ps before the balance" \
    [llength $sorted] [lindex $sorted 0] [lindex $sorted end]]
if {[info exists balance_above_earliest]} {
    set aim [expr {[lindex $sorted 0] + $balance_above_earliest}]
} else {
    set aim [lindex $sorted [expr {int($balance_percentile * ([llength $sorted] - 1))}]]
}

set added 0
set hopped {}
for {set pass 1} {$pass <= 4} {incr pass} {
    set means [group_means $groups]
    set changed 0
    set touched {}
    balance_begin
    dict for {driver mean} $means {
        set inst [$block findInst $driver]
        set input [clock_input $inst]
        if {$input eq "NULL"} continue
        set net [$input getNet]

        # late: skip the tree buffer ahead of the input, if it is a buffer, and drop it once unloaded
        if {$mean - $aim > $tolerance} {
            if {!$balance_hops || [dict exists $hopped $driver]} continue
            set source ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
            }
            if {$source eq "" || ![string match BUF* [[$source getMaster] getName]]} continue
            set parent [[$source findITerm A] getNet]
            $input disconnect
            $input connect $parent
            dict set hopped $driver 1
            lappend touched [$parent getName]
            if {[llength [$net getITerms]] == 1} {
                odb::dbInst_destroy $source
                odb::dbNet_destroy $net
            } else {
                lappend touched [$net getName]
            }
            incr changed
            continue
        }

        # early: one more delay buffer a pass
        if {$aim - $mean < $tolerance} continue
        if {[info commands balance_allowed] ne "" && ![balance_allowed $driver]} continue
        set delay [odb::dbInst_create $block $master ${balance_prefix}_${pass}_$added]
        $delay setLocation {*}[$inst getLocation]
        $delay setPlacementStatus PLACED
        set delayed [odb::dbNet_create $block ${balance_prefix}_net_${pass}_$added]
        $delayed setSigType CLOCK
        [$delay findITerm A] connect $net
        [$delay findITerm Y] connect $delayed
        $input disconnect
        $input connect $delayed
        lappend touched [$net getName] [$delayed getName]
        incr added
        incr changed
    }
    balance_refresh [lsort -unique $touched]
    if {!$changed} break
}

foreach inst [$block getInsts] {
    if {![string match ${balance_prefix}_* [$inst getName]]} continue
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
}
set final [group_means $groups]
if {![info exists balance_report]} { set balance_report $::env(OED_BUILD)/reports/cts/clock_gate_balance.txt }
file mkdir [file dirname $balance_report]
set report [open $balance_report w]
dict for {driver mean} $final {
    puts $report [format "%.1f %s" $mean $driver]
}
close $report
set means [lsort -real [dict values $final]]
utl::info FLW 935 [format "%d clock delay buffers, %d inputs moved up the tree; %d register groups from %.1f to %.1f ps, aim %.1f ps" \
    $added [dict size $hopped] [llength $means] [lindex $means 0] [lindex $means end] $aim]
