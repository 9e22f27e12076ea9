# Every edge that overflowed under the stock derate of 0.25 had free tracks (GRT-9010), and at 0.2 the
# detailed router left no fault from congestion, so the derate is 0.15. Over the carry columns M6 is the
# only west to east layer and carries no straps. Its last overflow lay in single cells at the column
# edges, beside the stacks that join M5 to M7, so it is counted without a derate.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set_global_routing_layer_adjustment M6 0.0

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
