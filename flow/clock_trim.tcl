# clock trim on the routed design
# Routing moves the register groups by different amounts, the east of the core some 10 ps earlier than
# the centre. At both ends of the spread a gate, leaf buffer or delay buffer changes threshold voltage.
# LVT and SLVT cells have the same footprint, so the trim needs no new wires.
# The session holds SS and FF together (the late arrival is SS's, the early one FF's), because a cell
# delay scales with the corner and a wire delay hardly does: a move that evens out one corner can open
# the other (routes 59 and 60). A move is made only when it widens the spread at neither corner.
source [file join [file dirname [info script]] .. scripts read_corner.tcl]
set rules $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
source [file join [file dirname [info script]] clock_groups.tcl]

set block [ord::get_db_block]
set groups [register_groups]

# The late arrival comes from the first corner read and the early one from the last, the same corner
# when one is given.
set ::late_corner [lindex $::env(CORNER) 0]
set ::early_corner [lindex $::env(CORNER) end]

proc extremes {means} {
    set values [dict values $means]
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# delay of one trim buffer at both corners, read on a buffer put in front of the first group's driver
# and taken out again
proc buffer_delays {} {
    set block [ord::get_db_block]
    set driver [$block findInst [lindex [dict keys $::groups] 0]]
    set input [clock_input $driver]
    set net [$input getNet]
    set probe [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)] clock_trim_probe]
    $probe setLocation {*}[$driver getLocation]
    $probe setPlacementStatus PLACED
    set probe_net [odb::dbNet_create $block clock_trim_probe_net]
    [$probe findITerm A] connect $net
    [$probe findITerm Y] connect $probe_net
    $input disconnect
    $input connect $probe_net
    set delays [list [expr {[arrival [get_pins clock_trim_probe/Y]] - [arrival [get_pins clock_trim_probe/A]]}] \
        [expr {[early_arrival [get_pins clock_trim_probe/Y]] - [early_arrival [get_pins clock_trim_probe/A]]}]]
    $input disconnect
    $input connect $net
    odb::dbInst_destroy $probe
    odb::dbNet_destroy $probe_net
    return $delays
}
lassign [buffer_delays] buffer_slow buffer_fast
lassign [extremes [group_means $groups]] low high
lassign [extremes [group_means $groups early_arrival]] fast_low fast_high
utl::info FLW 942 [format "register groups from %.1f to %.1f ps at $::late_corner and %.1f to %.1f ps at $::early_corner before the trim; trim buffer %.1f ps at $::late_corner, %.1f ps at $::early_corner" \
    $low $high $fast_low $fast_high $buffer_slow $buffer_fast]

# earliest groups
# The groups within a few ps of the earliest get one delay buffer each, placed beside their driver, and
# only the nets whose pins change are routed again. Filler and decap cells make room and are put back.
if {$::env(CLOCK_TRIM_EARLY) > 0} {
    source [file join [file dirname [info script]] fastroute.tcl]
    set fillers {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match FILLER* $name] || [string match DECAP* $name]} {
            dict set fillers $name 1
            odb::dbInst_destroy $inst
        }
    }

    # The tree stage's delay buffers are dont_touch and may be edited here.
    set tree_delays {}
    foreach inst [$block getInsts] {
        if {![string match clock_delay_* [$inst getName]]} continue
        lappend tree_delays [$inst getName]
        unset_dont_touch [get_cells [$inst getName]]
        unset_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
    }

    proc balance_begin {} {
        set ::slow_means [group_means $::groups]
        set ::fast_means [group_means $::groups early_arrival]
        set ::slow_high [lindex [extremes $::slow_means] 1]
        set ::fast_high [lindex [extremes $::fast_means] 1]
        global_route -start_incremental
    }

    proc balance_refresh {touched} {
        set block [ord::get_db_block]
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ne "PLACED"} continue
            if {[string match clock_trim_* [$inst getName]]} continue
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        global_connect
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        foreach name $touched {
            set net [$block findNet $name]
            if {$net eq "NULL"} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
        if {[llength $touched]} {
            detailed_route -output_drc $::env(TRIM_REPORT_DIR)/clock_trim_drc.rpt -droute_end_iter 64 -verbose 0
        }
        extract_parasitics -for_timing -ext_model_file $::rules
    }

    # hold of the moved groups
    # Each move is weighed against the FF hold of the paths between groups that it makes earlier, read at
    # FF ahead of the trim, counting the moves already made at both ends of the path. A move that leaves a
    # path under the hold margin of the flow's repair is made all the same, because the skew needs it
    # (route 50: 76 late groups held back left 42.8 ps), and the hold repair after the trim gives those
    # paths their margin back. A late group's move is made only when the setup of the paths that it
    # captures keeps the setup margin at SS. A path that was not read had more slack than the margin and
    # the window.
    source $::env(TRIM_HOLD_TABLE)
    set hold_margin $::env(TRIM_HOLD_MARGIN)
    set launch_loss [dict create]
    set capture_loss [dict create]
    set hold_report [open $::env(TRIM_REPORT_DIR)/clock_trim_hold.txt w]
    proc lost {losses driver} {
        if {[dict exists $losses $driver]} { return [dict get $losses $driver] }
        return 0.0
    }

    # the least FF hold slack left on the paths from (launch) or into (capture) a group after a step
    proc hold_left {side driver step} {
        set left [expr {$::hold_margin + $::env(TRIM_HOLD_WINDOW) - $step}]
        if {$side eq "launch"} { set table $::hold_launch } else { set table $::hold_capture }
        if {![dict exists $table $driver]} { return $left }
        foreach entry [dict get $table $driver] {
            lassign $entry other slack
            if {$side eq "launch"} {
                set slack [expr {$slack - [lost $::launch_loss $driver] - [lost $::capture_loss $other] - $step}]
            } else {
                set slack [expr {$slack - [lost $::launch_loss $other] - [lost $::capture_loss $driver] - $step}]
            }
            set left [expr {min($left, $slack)}]
        }
        return $left
    }

    # A delay buffer may not make its group the latest at either corner.
    proc balance_allowed {driver} {
        set slow [expr {[dict get $::slow_means $driver] + $::buffer_slow}]
        set fast [expr {[dict get $::fast_means $driver] + $::buffer_fast}]
        if {$slow > $::slow_high || $fast > $::fast_high} {
            puts $::hold_report [format "early %s kept: %.1f ps at $::late_corner and %.1f ps at $::early_corner after a delay buffer, latest %.1f and %.1f ps" \
                $driver $slow $fast $::slow_high $::fast_high]
            return 0
        }
        set left [hold_left capture $driver $::hold_added_delay]
        dict set ::capture_loss $driver [expr {[lost $::capture_loss $driver] + $::hold_added_delay}]
        set verdict [expr {$left < $::hold_margin ? "under the margin" : "within the margin"}]
        puts $::hold_report [format "early %s delayed: FF hold %.1f ps after a delay buffer, %s" $driver $left $verdict]
        return 1
    }

    set balance_routed 1
    set balance_prefix clock_trim
    set balance_hops 0
    set balance_above_earliest [expr {2.0 * $::env(CLOCK_TRIM_EARLY)}]
    set balance_report $::env(TRIM_REPORT_DIR)/clock_trim_balance.txt
    set ::env(CLOCK_GATE_TOLERANCE) $::env(CLOCK_TRIM_EARLY)
    source [file join [file dirname [info script]] clock_gate_balance.tcl]

    # latest groups
    # Routing leaves the groups at the west end of the tree, the ingress and its port registers, 10 to 40
    # ps later than the bulk (route 46), more than the threshold-voltage step below can take back. A group
    # later than the median takes its clock from the net ahead of its tree buffer when that buffer's own
    # delay, read on the extracted design, brings the group nearer the median without making it earlier
    # than the earliest group, in up to two rounds, and only the nets whose pins change are routed again.
    set groups [register_groups]
    for {set round 1} {$round <= 2} {incr round} {
        set means [group_means $groups]
        set values [lsort -real [dict values $means]]
        set median [lindex $values [expr {[llength $values] / 2}]]
        set earliest [lindex $values 0]
        set fast_means [group_means $groups early_arrival]
        set fast_values [lsort -real [dict values $fast_means]]
        set fast_median [lindex $fast_values [expr {[llength $fast_values] / 2}]]
        set fast_earliest [lindex $fast_values 0]
        balance_begin
        set touched {}
        set hops 0
        set held 0
        dict for {driver mean} $means {
            set fast_mean [dict get $fast_means $driver]
            if {$mean <= $median && $fast_mean <= $fast_median} continue
            set inst [$block findInst $driver]
            set input [clock_input $inst]
            if {$input eq "NULL"} continue
            set net [$input getNet]
            set source NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
            }
            if {$source eq "NULL" || ![string match BUF* [[$source getMaster] getName]] || [$source isDoNotTouch]} continue
            set name [$source getName]
            set gain [expr {[arrival [get_pins $name/Y]] - [arrival [get_pins $name/A]]}]
            set fast_gain [expr {[early_arrival [get_pins $name/Y]] - [early_arrival [get_pins $name/A]]}]
            if {$mean - $median <= $gain / 2.0 && $fast_mean - $fast_median <= $fast_gain / 2.0} continue
            if {$mean - $gain < $earliest || $fast_mean - $fast_gain < $fast_earliest} continue
            if {![dict exists $hold_buffer_delay $name]} {
                puts $hold_report [format "late %s kept: buffer %s not read at FF" $driver $name]
                incr held
                continue
            }
            set step [dict get $hold_buffer_delay $name]
            set left [hold_left launch $driver $step]
            set captured [find_timing_paths -to [lmap pin [dict get $groups $driver] { get_property $pin instance }] \
                -path_delay max -group_path_count 1]
            set setup [expr {[llength $captured] ? [get_property [lindex $captured 0] slack] - $gain : 1e6}]
            if {$setup < $::env(TRIM_SETUP_MARGIN)} {
                puts $hold_report [format "late %s kept: FF hold %.1f ps, SS setup %.1f ps after the move" $driver $left $setup]
                incr held
                continue
            }
            dict set launch_loss $driver [expr {[lost $launch_loss $driver] + $step}]
            set verdict [expr {$left < $hold_margin ? "under the margin" : "within the margin"}]
            puts $hold_report [format "late %s moved: FF hold %.1f ps, SS setup %.1f ps after the move, %s" $driver $left $setup $verdict]
            set parent [[$source findITerm A] getNet]
            $input disconnect
            $input connect $parent
            lappend touched [$parent getName]
            if {[llength [$net getITerms]] == 1} {
                odb::dbInst_destroy $source
                odb::dbNet_destroy $net
            } else {
                lappend touched [$net getName]
            }
            incr hops
        }
        if {!$hops} {
            utl::info FLW 966 [format "round %d: no late group moved up the tree, %d kept for setup or a buffer not read at FF" $round $held]
            break
        }
        balance_refresh [lsort -unique $touched]
        lassign [extremes [group_means $groups]] low high
        lassign [extremes [group_means $groups early_arrival]] fast_low fast_high
        utl::info FLW 940 [format "round %d: %d late groups moved up the tree, %d kept for setup or a buffer not read at FF; register groups from %.1f to %.1f ps at $::late_corner and %.1f to %.1f ps at $::early_corner" \
            $round $hops $held $low $high $fast_low $fast_high]
    }
    close $hold_report

    foreach name $tree_delays {
        if {[$block findInst $name] eq "NULL"} continue
        set_dont_touch [get_cells $name]
        set_dont_touch [get_nets [[[[$block findInst $name] findITerm Y] getNet] getName]]
    }
    filler_placement [dict keys $fillers]
    global_connect
}
set band $::env(CLOCK_TRIM_BAND)

proc flavour {master to} {
    regsub {_ASAP7_75t_(L|SL)$} [$master getName] "_ASAP7_75t_$to" name
    [ord::get_db] findMaster $name
}

# The tree stage marks its delay buffers dont_touch, and they keep the mark.
proc swap {inst master} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $kept
}

# The clock cells from a group's driver towards the root, with the groups below each, found once.
proc tree_paths {groups} {
    set block [ord::get_db_block]
    set paths {}
    set below {}
    foreach driver [dict keys $groups] {
        set inst [$block findInst $driver]
        set path {}
        while {$inst ne "NULL"} {
            set name [$inst getName]
            lappend path $name
            dict lappend below $name $driver
            set input [clock_input $inst]
            if {$input eq "NULL"} break
            set net [$input getNet]
            set source NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
            }
            if {$source eq "NULL"} break
            set master [[$source getMaster] getName]
            if {![string match BUF* $master] && ![string match ICG* $master]} break
            set inst $source
        }
        dict set paths $driver $path
    }
    list $paths $below
}

set groups [register_groups]
set means [group_means $groups]
set fast_means [group_means $groups early_arrival]
lassign [extremes $means] low high
lassign [extremes $fast_means] fast_low fast_high
utl::info FLW 937 [format "%d register groups from %.1f to %.1f ps at $::late_corner and %.1f to %.1f ps at $::early_corner before the threshold-voltage trim" \
    [dict size $means] $low $high $fast_low $fast_high]

# Each cell on the way from a group at either end of either corner towards the root is tried in turn, and
# a change is kept only when it narrows the two spreads together and widens neither, measured on the
# groups below that cell.
lassign [tree_paths $groups] paths below
set swapped 0
for {set pass 1} {$pass <= 8} {incr pass} {
    set tried {}
    set kept 0
    foreach {driver mean} [lsort -stride 2 -index 1 -real $means] {
        set fast_mean [dict get $fast_means $driver]
        if {$mean > $high - $band || $fast_mean > $fast_high - $band} {
            set to SL
        } elseif {$mean < $low + $band || $fast_mean < $fast_low + $band} {
            set to L
        } else {
            continue
        }
        foreach name [lrange [dict get $paths $driver] 0 3] {
            if {[dict exists $tried $name]} continue
            dict set tried $name 1
            set inst [$block findInst $name]
            set master [$inst getMaster]
            set other [flavour $master $to]
            if {$other eq "NULL" || $other eq $master} continue
            swap $inst $other
            set trial $means
            set fast_trial $fast_means
            foreach group [dict get $below $name] {
                set members [dict create $group [dict get $groups $group]]
                dict set trial $group [lindex [dict values [group_means $members]] 0]
                dict set fast_trial $group [lindex [dict values [group_means $members early_arrival]] 0]
            }
            lassign [extremes $trial] new_low new_high
            lassign [extremes $fast_trial] new_fast_low new_fast_high
            set slow_spread [expr {$new_high - $new_low}]
            set fast_spread [expr {$new_fast_high - $new_fast_low}]
            if {$slow_spread <= $high - $low && $fast_spread <= $fast_high - $fast_low
                    && $slow_spread + $fast_spread < $high - $low + $fast_high - $fast_low - 0.05} {
                set means $trial
                set fast_means $fast_trial
                set low $new_low
                set high $new_high
                set fast_low $new_fast_low
                set fast_high $new_fast_high
                incr kept
            } else {
                swap $inst $master
            }
        }
    }
    incr swapped $kept
    set means [group_means $groups]
    set fast_means [group_means $groups early_arrival]
    lassign [extremes $means] low high
    lassign [extremes $fast_means] fast_low fast_high
    if {!$kept} break
}
utl::info FLW 938 [format "%d clock cells changed threshold voltage; register groups from %.1f to %.1f ps at $::late_corner and %.1f to %.1f ps at $::early_corner" \
    $swapped $low $high $fast_low $fast_high]
write_db $::env(ECO_ODB)
