# register groups of clk
# The flow loads the slow and the fast corner, so the late arrival alone is the slow corner's, and the
# early one the fast corner's.
proc arrival {pin} {
    get_property $pin arrival_max_rise
}

proc early_arrival {pin} {
    get_property $pin arrival_min_rise
}

# The driver of each register's clock net, if that net feeds registers alone, with the registers' pins.
proc register_groups {} {
    set groups {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set inst [get_property $pin instance]
        set cell [get_property $inst ref_name]
        if {[string match ICG* $cell] || [string match fakeram* $cell]} continue
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        dict lappend groups [get_full_name [get_property $driver instance]] $pin
    }
    return $groups
}

proc group_means {groups {side arrival}} {
    set means {}
    dict for {driver pins} $groups {
        set sum 0.0
        foreach pin $pins { set sum [expr {$sum + [$side $pin]}] }
        dict set means $driver [expr {$sum / [llength $pins]}]
    }
    return $means
}

proc clock_input {inst} {
    foreach name {CLK A} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return NULL
}
