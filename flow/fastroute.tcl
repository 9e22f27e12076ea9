# Every edge that overflowed under the stock derate of 0.25 had free tracks (GRT-9010), and at 0.2 the
# detailed router left no fault from congestion, so the derate is 0.15. Over the carry columns M6 is the
# only west to east layer and carries no straps. Its last overflow lay in single cells at the column
# edges, beside the stacks that join M5 to M7, so it is counted without a derate.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set_global_routing_layer_adjustment M6 0.0

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# spines over the carry columns
# The spine between the north and south macros of a column holds only repeaters, so the long buses that
# cross it belong on M4 and M6. M2, the cells' pin and rail layer, keeps 3% of its capacity there for
# the repeaters' pins. The two gcells at each end of a spine stay whole for the cells of the channels beside it.
set block [ord::get_db_block]
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
    set box [$inst getBBox]
    dict lappend columns [$box xMin] [list [$box yMin] [$box yMax] [$box xMax]]
}
dict for {left macros} $columns {
    set macros [lsort -integer -index 0 $macros]
    set bottom [ord::dbu_to_microns [lindex $macros 0 1]]
    set top [ord::dbu_to_microns [lindex $macros end 0]]
    set right [ord::dbu_to_microns [lindex $macros 0 2]]
    set west [expr {[ord::dbu_to_microns $left] + 2}]
    set east [expr {$right - 2}]
    set_global_routing_region_adjustment [list $west $bottom $east $top] -layer M2 -adjustment 0.97
}

# strips outside the core over the carry columns
# The strips between the core's edges and the die's edges over the columns are no route of any bus,
# though the global router took up to a third of the carry reads through them. A region adjustment of
# 1.0 there left the gcell row at the die's edge and the row across the core's edge open, so the strips
# are routing obstructions instead. No pin lies on the north or south edge over a column. They stop
# 0.3 um short of the column's edges, because the macros' end pins lie too close to an obstruction
# there for its spacing (route 42a). The clock trim reads this file again on the routed design, so an
# obstruction is made only once.
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend obstructed [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set inset [ord::microns_to_dbu 0.3]
dict for {left macros} $columns {
    set west [expr {$left + $inset}]
    set east [expr {[lindex $macros 0 2] - $inset}]
    foreach {bottom top} [list [$die yMin] [$core yMin] [$core yMax] [$die yMax]] {
        foreach layer {M2 M3 M4 M6} {
            if {[list $layer $west $bottom $east $top] in $obstructed} continue
            odb::dbObstruction_create $block [$tech findLayer $layer] $west $bottom $east $top
        }
    }
}

# layers of the bus nets
# The detailed router keeps to the layers of the global route's guides, so the bus nets get their
# layers before global routing. Nets across a column leave M2 to the pins. The carry reads and
# writebacks may use M5 to M7 alone, so they cross on M6, and the addresses M3 to M5, so they cross on
# M4, which the macros obstruct, in the spine.
source [file join [file dirname [info script]] bus_nets.tcl]
set pending 0
dict for {range names} $bus_layers {
    incr pending [llength $names]
}
if {[info exists ::env(NET_LAYERS_TCL)] && $::env(NET_LAYERS_TCL) ne ""} {
    source $::env(NET_LAYERS_TCL)
} elseif {$pending} {
    puts "bus nets keep the signal layers: no per-net layer control is set"
}
