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
set file [open $::env(REPORT_FILE) w]
puts $file "corner $corner"
foreach line $lines { puts $file $line }
close $file
