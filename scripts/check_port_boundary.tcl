# The sign-off command holds clk and pclk to the port driver as well, which the specification leaves out,
# so this check stands in for its driver item: every input but the clocks driven by the specification's
# cell, the clocks by none, and every output loaded with its load.
source [file join [file dirname [info script]] read_corner.tcl]

set expected_driver BUFx2_ASAP7_75t_L
set expected_load 5.0
set clocks {clk pclk}

set written [file tempfile path boundary.sdc]
close $written
write_sdc -no_timestamp $path
set handle [open $path]
set text [read $handle]
close $handle
file delete $path

# drivers and loads as the timer holds them
set drivers [dict create]
set loads [dict create]
foreach line [split $text "\n"] {
    if {[regexp {^set_driving_cell -lib_cell (\S+) .*\[get_ports \{(.+)\}\]$} $line -> cell ports]} {
        foreach port $ports { dict set drivers $port $cell }
    } elseif {[regexp {^set_load -pin_load (\S+) \[get_ports \{(.+)\}\]$} $line -> load ports]} {
        foreach port $ports { dict set loads $port $load }
    } elseif {[regexp {^set_(driving_cell|load|drive|input_transition)\M} $line]} {
        error "unparsed line of the written constraints: $line"
    }
}

set faults {}
set inputs 0
foreach port [get_ports -quiet [all_inputs]] {
    set name [get_full_name $port]
    incr inputs
    set driver [expr {[dict exists $drivers $name] ? [dict get $drivers $name] : "none"}]
    set wanted [expr {$name in $clocks ? "none" : $expected_driver}]
    if {$driver ne $wanted} { lappend faults "$name: driven by $driver, not $wanted" }
}
set outputs 0
foreach port [get_ports -quiet [all_outputs]] {
    set name [get_full_name $port]
    incr outputs
    set load [expr {[dict exists $loads $name] ? [dict get $loads $name] : "none"}]
    if {$load eq "none" || abs($load - $expected_load) > 1e-3} { lappend faults "$name: load $load fF, not $expected_load" }
}
if {!$inputs || !$outputs} { error "no ports read" }

puts "$::env(FUNC_SDC): $inputs inputs, $outputs outputs"
foreach fault [lrange $faults 0 9] { puts "  $fault" }
if {[llength $faults] > 10} { puts "  and [expr {[llength $faults] - 10}] more" }
if {[llength $faults]} {
    puts "PORT BOUNDARY FAIL"
    exit 1
}
puts "PORT BOUNDARY PASS"
