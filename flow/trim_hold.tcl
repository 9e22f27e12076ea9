# hold at FF ahead of the clock trim
# The trim moves late register groups up the tree at SS, which makes every path that such a group
# launches earlier by the skipped buffer's delay, and delays early groups, which does the same to the
# paths that they capture. Hold binds at FF, so the worst FF hold slack of the paths between groups and
# the FF delay of the tree buffers are read here, one corner a session, and the trim keeps every moved
# group's paths at the hold margin of the flow's repair.
source [file join [file dirname [info script]] .. scripts read_corner.tcl]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
source [file join [file dirname [info script]] clock_groups.tcl]

set groups [register_groups]
set owner [dict create]
dict for {driver pins} $groups {
    foreach pin $pins { dict set owner [get_full_name [get_property $pin instance]] $driver }
}

# Paths within a group keep their hold when the group moves, so only paths between two groups count.
# A path with more slack than the margin and the largest step of the trim cannot bind and is not read.
set slack_max [expr {$::env(TRIM_HOLD_MARGIN) + $::env(TRIM_HOLD_WINDOW)}]
set pairs [dict create]
set read 0
foreach path [find_timing_paths -path_delay min -slack_max $slack_max -group_path_count 1000000 -endpoint_path_count 8] {
    incr read
    set start [get_full_name [get_property [get_property $path startpoint] instance]]
    set end [get_full_name [get_property [get_property $path endpoint] instance]]
    if {![dict exists $owner $start] || ![dict exists $owner $end]} continue
    set from [dict get $owner $start]
    set to [dict get $owner $end]
    if {$from eq $to} continue
    set slack [get_property $path slack]
    set pair [list $from $to]
    if {![dict exists $pairs $pair] || $slack < [dict get $pairs $pair]} { dict set pairs $pair $slack }
}

# the worst slack from each group to each other group, listed by launching and by capturing group
set launch [dict create]
set capture [dict create]
dict for {pair slack} $pairs {
    lassign $pair from to
    dict lappend launch $from [list $to $slack]
    dict lappend capture $to [list $from $slack]
}

# FF delay of each buffer on the way from a group's driver towards the root, and of the delay buffers
# that the tree stage inserted, which are the cells that the trim adds.
set block [ord::get_db_block]
set buffer_delay [dict create]
dict for {driver pins} $groups {
    set inst [$block findInst $driver]
    for {set level 0} {$level < 3 && $inst ne "NULL"} {incr level} {
        set input [clock_input $inst]
        if {$input eq "NULL"} break
        set source NULL
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
        }
        if {$source eq "NULL" || ![string match BUF* [[$source getMaster] getName]]} break
        set name [$source getName]
        if {![dict exists $buffer_delay $name]} {
            dict set buffer_delay $name [expr {[arrival [get_pins $name/Y]] - [arrival [get_pins $name/A]]}]
        }
        set inst $source
    }
}
set added_delay 0.0
foreach inst [$block getInsts] {
    if {![string match clock_delay_* [$inst getName]]} continue
    set name [$inst getName]
    set added_delay [expr {max($added_delay, [arrival [get_pins $name/Y]] - [arrival [get_pins $name/A]])}]
}

# Without delay buffers from the tree stage, one is put in front of the first group's driver for the
# reading and taken out again; this session writes no database.
if {$added_delay == 0.0} {
    set driver [$block findInst [lindex [dict keys $groups] 0]]
    set input [clock_input $driver]
    set net [$input getNet]
    set probe [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)] trim_hold_probe]
    $probe setLocation {*}[$driver getLocation]
    $probe setPlacementStatus PLACED
    set probe_net [odb::dbNet_create $block trim_hold_probe_net]
    [$probe findITerm A] connect $net
    [$probe findITerm Y] connect $probe_net
    $input disconnect
    $input connect $probe_net
    set added_delay [expr {[arrival [get_pins trim_hold_probe/Y]] - [arrival [get_pins trim_hold_probe/A]]}]
    $input disconnect
    $input connect $net
    odb::dbInst_destroy $probe
    odb::dbNet_destroy $probe_net
}
if {$added_delay <= 0.0} { utl::error FLW 945 "no delay buffer read at FF" }

set table [open $::env(TRIM_HOLD_TABLE) w]
puts $table [list set hold_launch $launch]
puts $table [list set hold_capture $capture]
puts $table [list set hold_buffer_delay $buffer_delay]
puts $table [list set hold_added_delay $added_delay]
close $table
utl::info FLW 946 [format "%d FF hold paths under %.1f ps read, %d pairs of groups between which they run; delay buffer %.1f ps at FF" \
    $read $slack_max [dict size $pairs] $added_delay]
