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

# The strips between the core's edges and the die's edges over the carry columns are no route of any bus,
# though the global router took up to a third of the carry reads through them.
set die [$block getDieArea]
set core [$block getCoreArea]
dict for {left macros} $columns {
    set right [ord::dbu_to_microns [lindex $macros 0 2]]
    foreach {bottom top} [list [$die yMin] [$core yMin] [$core yMax] [$die yMax]] {
        foreach layer {M2 M3 M4 M6} {
            set_global_routing_region_adjustment [list [ord::dbu_to_microns $left] [ord::dbu_to_microns $bottom] $right [ord::dbu_to_microns $top]] -layer $layer -adjustment 1.0
        }
    }
}
