# clock trim on the routed design
# Routing moves the register groups by different amounts, the east of the core some 10 ps earlier than
# the centre. At both ends of the spread a gate, leaf buffer or delay buffer changes threshold voltage.
# LVT and SLVT cells have the same footprint, so the trim needs no new wires.
source [file join [file dirname [info script]] .. scripts read_corner.tcl]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
source [file join [file dirname [info script]] clock_groups.tcl]

set block [ord::get_db_block]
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

proc spread {means} {
    set values [lsort -real [dict values $means]]
    list [lindex $values 0] [lindex $values end]
}

set groups [register_groups]
set means [group_means $groups]
lassign [spread $means] low high
utl::info FLW 937 [format "%d register groups from %.1f to %.1f ps before the trim" [dict size $means] $low $high]

# A cell changes only when every group below it lies in the same end of the spread, so that a change
# near the root moves none of the groups in the middle.
lassign [tree_paths $groups] paths below
set swapped 0
for {set pass 1} {$pass <= 12} {incr pass} {
    set undo {}
    set done {}
    dict for {driver mean} $means {
        if {$mean > $high - $band} {
            set to SL
        } elseif {$mean < $low + $band} {
            set to L
        } else {
            continue
        }
        foreach name [dict get $paths $driver] {
            set inside 1
            foreach group [dict get $below $name] {
                set other_mean [dict get $means $group]
                if {($to eq "SL" && $other_mean < $high - 3 * $band) || ($to eq "L" && $other_mean > $low + 3 * $band)} {
                    set inside 0
                    break
                }
            }
            if {!$inside} break
            if {[dict exists $done $name]} continue
            set inst [$block findInst $name]
            set master [$inst getMaster]
            set other [flavour $master $to]
            if {$other eq "NULL" || $other eq $master} continue
            swap $inst $other
            dict set done $name 1
            lappend undo $inst $master
            break
        }
    }
    if {![llength $undo]} break

    # a pass that widens the spread is taken back
    set trial [group_means $groups]
    lassign [spread $trial] new_low new_high
    if {$new_high - $new_low >= $high - $low} {
        foreach {inst master} $undo { swap $inst $master }
        break
    }
    set means $trial
    set low $new_low
    set high $new_high
    incr swapped [expr {[llength $undo] / 2}]
}
utl::info FLW 938 [format "%d clock cells changed threshold voltage; register groups from %.1f to %.1f ps" $swapped $low $high]
write_db $::env(ECO_ODB)
