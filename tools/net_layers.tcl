# per-net layer ranges of the bus nets that flow/bus_nets.tcl finds
# set_net_routing is laypnr's own. Ways into pins may leave a range, and the nets of buffers that repair
# puts in later take over the range of the net that they split.
dict for {range names} $bus_layers {
    if {[llength $names]} {
        set_net_routing -layers $range $names
    }
}
