read_liberty $::env(VIEW_LIBERTY)

set cell [lindex [get_lib_cells */oed] 0]
if {$cell eq ""} { error "$::env(VIEW_LIBERTY) holds no cell oed" }
set roles {}
foreach arcs [$cell timing_arc_sets] { dict incr roles [$arcs role] }
puts "[get_full_name $cell]: [llength [get_lib_pins -of_objects $cell]] pins, arc sets by role: $roles"
foreach role {setup hold {Reg Clk to Q}} {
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
