read_liberty $::env(VIEW_LIBERTY)

set cell [lindex [get_lib_cells */oed] 0]
if {$cell eq ""} { error "$::env(VIEW_LIBERTY) holds no cell oed" }
set roles {}
foreach arcs [$cell timing_arc_sets] { dict incr roles [$arcs role] }
puts "[get_full_name $cell]: [llength [get_lib_pins -of_objects $cell]] pins, arc sets by role: $roles"
foreach role {setup hold {Reg Clk to Q} {min clock tree path} {max clock tree path}} {
    if {![dict exists $roles $role]} { error "no $role arcs" }
}

# arcs of one port of each stream, and the checks on the clock itself
foreach port {s_axis_tdata[0] m_axis_tdata[0] m_axis_tready clk} {
    foreach arcs [$cell timing_arc_sets] {
        set from [expr {[$arcs from] eq "NULL" ? "" : [get_name [$arcs from]]}]
        set to [get_name [$arcs to]]
        if {$to ne $port && ($from ne $port || $port eq "clk")} continue
        set edges [lmap arc [$arcs timing_arcs] { format "%s->%s" [$arc from_edge_name] [$arc to_edge_name] }]
        puts "  $from -> $to: [$arcs role] ($edges)"
    }
}

# The arcs' values are read on an instance of the cell, with the SDC's 5 fF at the output and an ideal
# clock edge.
set netlist [file tempfile path probe.v]
puts $netlist "module probe (clk, valid, data);
  input clk;
  output valid;
  input data;
  oed view (.clk(clk), .m_axis_tvalid(valid), .s_axis_tdata({255'b0, data}));
endmodule"
close $netlist
read_verilog $path
file delete $path
link_design probe
create_clock -name clk -period 941 [get_ports clk]
set_load 5 [get_ports valid]

proc arc_values {from to role} {
    with_output_to_variable text [list report_edges -from $from -to $to]
    set values {}
    set taken 0
    foreach line [split $text "\n"] {
        if {[regexp {^\S+ -> \S+ (.+)$} $line -> found]} {
            set taken [expr {$found eq $role}]
        } elseif {[regexp {^\s+[v^] -> [v^] (-?[\d.]+):(-?[\d.]+)$} $line -> early late]} {
            if {$taken} { lappend values $early $late }
        } elseif {[string trim $line] ne ""} {
            error "unparsed line of report_edges: $line"
        }
    }
    if {![llength $values]} { error "no $role arc from $from to $to" }
    return $values
}

set output [arc_values view/clk view/m_axis_tvalid "Reg Clk to Q"]
set setup [arc_values view/clk {view/s_axis_tdata[0]} setup]
set hold [arc_values view/clk {view/s_axis_tdata[0]} hold]
puts [format "figure clk-to-output m_axis_tvalid %.2f to %.2f ps" [tcl::mathfunc::min {*}$output] [tcl::mathfunc::max {*}$output]]
puts [format "figure setup s_axis_tdata\[0\] %.2f ps" [tcl::mathfunc::max {*}$setup]]
puts [format "figure hold s_axis_tdata\[0\] %.2f ps" [tcl::mathfunc::max {*}$hold]]
