source [file join [file dirname [info script]] read_corner.tcl]

set dir $::env(BUS_TIMING_DIR)

proc instance_of {pin} {
    set name [get_full_name $pin]
    set slash [string last / $name]
    expr {$slash < 0 ? "" : [string range $name 0 [expr {$slash - 1}]]}
}

proc kind_of {instance} {
    if {$instance eq ""} { return port }
    set cell [get_property [get_cells $instance] ref_name]
    if {[string match fakeram* $cell]} { return macro }
    if {[regexp {^(BUF|INV)} $cell]} { return repeater }
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $cell]} { return register }
    return logic
}

# centre of a pin's shapes, or of its instance for a standard cell, in um
proc place_of {name} {
    set block [ord::get_db_block]
    set slash [string last / $name]
    if {$slash < 0} {
        set box [[$block findBTerm $name] getBBox]
    } else {
        set instance [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        set box [expr {[[$instance getMaster] isBlock]
            ? [[$instance findITerm [string range $name [expr {$slash + 1}] end]] getBBox] : [$instance getBBox]}]
    }
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc endpoint {name} {
    set port [get_ports -quiet $name]
    expr {[llength $port] ? $port : [get_pins $name]}
}

# repeater chains: the worst transition from the first input to the far end
set in [open $dir/chains.txt]
set out [open $dir/chains.rpt w]
while {[gets $in line] >= 0} {
    lassign $line layer span stages inverted first last
    set start [get_pins $first]
    set end [endpoint $last]
    set delay 0
    foreach edge {rise fall} {
        set far [expr {$inverted ? ($edge eq "rise" ? "fall" : "rise") : $edge}]
        set delay [expr {max($delay, [get_property $end arrival_max_$far] - [get_property $start arrival_max_$edge])}]
    }
    puts $out [format "%s %s %s %.2f %s %s" $layer $span $stages $delay $first $last]
}
close $in
close $out

# hops: the worst path from the hop's sources to its receivers, split into its parts
set in [open $dir/hops.txt]
set out [open $dir/hops.rpt w]
set listing [open $dir/paths.rpt w]
while {[gets $in line] >= 0} {
    set words [split $line " "]
    switch -- [lindex $words 0] {
        hop { set hop [join [lrange $words 1 end] " "] }
        from {
            set sources {}
            foreach name [lrange $words 1 end] {
                set port [get_ports -quiet $name]
                lappend sources {*}[expr {[llength $port] ? $port : [get_cells $name]}]
            }
        }
        to {
            set sinks [lmap name [lrange $words 1 end] { endpoint $name }]
            set worst {}
            if {[llength $sources] && [llength $sinks]} {
                foreach path [find_timing_paths -path_delay max -from $sources -to $sinks -group_path_count 1 -endpoint_path_count 1] {
                    if {$worst eq {} || [$path slack] < [$worst slack]} { set worst $path }
                }
            }
            if {$worst eq {}} {
                puts $out "$hop\tnone"
                continue
            }
            set points [$worst points]
            set first [instance_of [[lindex $points 0] pin]]
            set source [kind_of $first]
            set sink [kind_of [instance_of [[lindex $points end] pin]]]
            set launch 0
            if {$source ne "port"} {
                set clock_pin [get_pins -quiet $first/CLK]
                if {![llength $clock_pin]} { set clock_pin [get_pins $first/clk] }
                # Clock crossings are timed without clock latency, so the output is read from the pin itself.
                set output [[lindex $points 0] pin]
                set launch [expr {max([get_property $output arrival_max_rise], [get_property $output arrival_max_fall])
                                  - [get_property $clock_pin arrival_max_rise]}]
            }
            set logic 0
            set repeaters 0
            set wire 0
            set previous {}
            puts $listing "hop $hop"
            foreach point $points {
                set instance [instance_of [$point pin]]
                set time [$point arrival]
                set cell [expr {$instance eq "" ? "port" : [get_property [get_cells $instance] ref_name]}]
                puts $listing [format "%9.1f  %-8s  %s  %s" [expr {$time * 1e12}] [kind_of $instance] [get_full_name [$point pin]] $cell]
                if {$previous ne {}} {
                    lassign $previous last_instance last_time
                    set step [expr {($time - $last_time) * 1e12}]
                    if {$instance ne $last_instance || $instance eq ""} {
                        set wire [expr {$wire + $step}]
                    } elseif {[kind_of $instance] eq "repeater"} {
                        set repeaters [expr {$repeaters + $step}]
                    } else {
                        set logic [expr {$logic + $step}]
                    }
                }
                set previous [list $instance $time]
            }
            set start [get_full_name [[lindex $points 0] pin]]
            set end [get_full_name [[lindex $points end] pin]]
            lassign [place_of $start] x0 y0
            lassign [place_of $end] x1 y1
            puts $out [format "%s\tdistance=%.1f\tsource=%s\tsink=%s\tlaunch=%.1f\tsetup=%.1f\tlogic=%.1f\trepeaters=%.1f\twire=%.1f\tslack=%.1f\tstart=%s\tend=%s" \
                $hop [expr {abs($x1 - $x0) + abs($y1 - $y0)}] $source $sink $launch [expr {[$worst margin] * 1e12}] $logic $repeaters $wire [expr {[$worst slack] * 1e12}] \
                $start $end]
        }
    }
}
close $in
close $out
close $listing
