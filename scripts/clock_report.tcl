source [file join [file dirname [info script]] read_corner.tcl]

# Latency is taken midway between the early and the late arrival, as sign-off takes it.
proc latency {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list $low $mean $high
}

# register and memory clock pins
set lines {}
set worst_slew 0
set worst_slew_pin ""
foreach clock {clk pclk} {
    set registers {}
    set memories {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_property [get_property $pin instance] ref_name]
        if {[string match ICG* $cell]} continue
        set time [latency $pin]
        if {[string match fakeram* $cell]} {
            lappend memories [list [get_full_name $pin] $time]
        } else {
            dict set registers [get_full_name $pin] $time
        }
        set slew [get_property $pin slew_max_rise]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_slew_pin [get_full_name $pin]
        }
    }
    if {![dict size $registers]} {
        lappend lines "$clock: no register has a propagated clock"
        continue
    }
    lassign [spread [dict values $registers]] low mean high
    lappend lines [format "%-5s registers %6d  insertion %6.1f to %6.1f ps, mean %6.1f ps, skew %5.1f ps" \
        $clock [dict size $registers] $low $high $mean [expr {$high - $low}]]
    dict set means $clock $mean
    dict set latencies $clock $registers
    foreach memory [lsort -index 1 -real $memories] {
        lassign $memory name time
        lappend lines [format "      memory %-62s %6.1f ps, %5.1f ps ahead" $name $time [expr {$mean - $time}]]
    }
}

# port registers
# A register is on a port path when it launches an output or captures an input directly.
set limit 47.0
foreach clock {clk pclk} {
    if {![dict exists $latencies $clock]} continue
    set registers [dict get $latencies $clock]
    set on_ports {}
    foreach port [all_inputs] {
        if {[get_name $port] in {clk pclk}} continue
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            set clock_pin [get_full_name [get_property $pin instance]]/CLK
            if {[dict exists $registers $clock_pin]} { dict set on_ports $clock_pin 1 }
        }
    }
    foreach port [all_outputs] {
        foreach pin [get_fanin -to $port -startpoints_only -flat] {
            if {[get_property $pin is_port]} continue
            set clock_pin [get_full_name $pin]
            if {[dict exists $registers $clock_pin]} { dict set on_ports $clock_pin 1 }
        }
    }
    set mean [dict get $means $clock]
    set worst 0
    set worst_pin ""
    foreach pin [dict keys $on_ports] {
        set gap [expr {abs([dict get $registers $pin] - $mean)}]
        if {$gap > $worst} {
            set worst $gap
            set worst_pin $pin
        }
    }
    lappend lines [format "%-5s port registers %5d, farthest %5.1f ps from the mean (limit %.0f ps) at %s" \
        $clock [dict size $on_ports] $worst $limit $worst_pin]
}

lappend lines [format "clock-pin slew, worst %5.1f ps at %s" $worst_slew $worst_slew_pin]

# clock paths split into cell and wire delay
# Each stage of a path is the cell that drives a net and the net to the next cell's clock input, with
# the distance from the driver to that input. A register group is the set of registers on one leaf net.
proc pin_place {pin} {
    set block [ord::get_db_block]
    set name [get_full_name $pin]
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { return {} }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    lassign [$iterm getAvgXY] found x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc clock_stages {pin} {
    set stages {}
    set sink $pin
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
        if {[llength $driver] != 1} {
            lappend stages [list port 0.0 [latency $sink] 0.0]
            break
        }
        set inst [get_property $driver instance]
        set cell [get_property $inst ref_name]
        set input ""
        foreach name {A CLK} {
            set found [get_pins -quiet [get_full_name $inst]/$name]
            if {[llength $found]} { set input $found; break }
        }
        set wire [expr {[latency $sink] - [latency $driver]}]
        lassign [pin_place $driver] dx dy
        lassign [pin_place $sink] sx sy
        set distance [expr {abs($dx - $sx) + abs($dy - $sy)}]
        if {$input eq ""} {
            lappend stages [list $cell [latency $driver] $wire $distance]
            break
        }
        lappend stages [list $cell [expr {[latency $driver] - [latency $input]}] $wire $distance]
        set sink $input
    }
    return [lreverse $stages]
}

proc stage_sums {stages} {
    set cells 0.0
    set wires 0.0
    set distance 0.0
    foreach stage $stages {
        lassign $stage cell delay wire length
        set cells [expr {$cells + $delay}]
        set wires [expr {$wires + $wire}]
        set distance [expr {$distance + $length}]
    }
    list [expr {[llength $stages] - 1}] $cells $wires $distance
}

set groups {}
dict for {pin time} [dict get $latencies clk] {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    dict lappend groups [get_full_name [get_property $driver instance]] $time
}
set ends {}
set core_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
set bins 8
for {set bin 0} {$bin < $bins} {incr bin} { set columns($bin) {} }
dict for {driver times} $groups {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend ends [list $driver $mean [llength $times]]
}
set ends [lsort -real -index 1 $ends]

# one register of each group, for its path
set member {}
dict for {pin time} [dict get $latencies clk] {
    set driver [get_full_name [get_property [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] instance]]
    if {![dict exists $member $driver]} { dict set member $driver $pin }
}

foreach entry $ends {
    lassign $entry driver mean count
    if {![dict exists $member $driver]} continue
    set pin [get_pins [dict get $member $driver]]
    lassign [pin_place $pin] x y
    set bin [expr {min($bins - 1, int($x / $core_width * $bins))}]
    lappend columns($bin) [list $mean {*}[stage_sums [clock_stages $pin]]]
}

lappend lines "clk   register groups by column, west to east: groups, mean insertion, levels, cell and wire delay, distance from the root"
for {set bin 0} {$bin < $bins} {incr bin} {
    set entries $columns($bin)
    if {![llength $entries]} continue
    set count [llength $entries]
    foreach index {0 1 2 3 4} { set total($index) 0.0 }
    foreach entry $entries {
        foreach index {0 1 2 3 4} { set total($index) [expr {$total($index) + [lindex $entry $index]}] }
    }
    lappend lines [format "      x %5.1f to %5.1f um  %4d groups  %6.1f ps  %4.1f levels  cells %6.1f ps  wires %5.1f ps  %6.1f um" \
        [expr {$bin * $core_width / $bins}] [expr {($bin + 1) * $core_width / $bins}] $count \
        [expr {$total(0) / $count}] [expr {$total(1) / $count}] [expr {$total(2) / $count}] [expr {$total(3) / $count}] [expr {$total(4) / $count}]]
}

foreach {label entry} [list earliest [lindex $ends 0] latest [lindex $ends end]] {
    lassign $entry driver mean count
    set pin [get_pins [dict get $member $driver]]
    set stages [clock_stages $pin]
    lassign [stage_sums $stages] levels cells wires distance
    lappend lines [format "clk   %s group %s, %d registers, mean %.1f ps: %d levels, cells %.1f ps, wires %.1f ps, %.1f um" \
        $label $driver $count $mean $levels $cells $wires $distance]
    foreach stage $stages {
        lassign $stage cell delay wire length
        lappend lines [format "      %-28s cell %5.1f ps  wire %5.1f ps  %6.1f um" $cell $delay $wire $length]
    }
}
set file [open $::env(REPORT_FILE) w]
puts $file "corner $corner"
foreach line $lines { puts $file $line }
close $file
