source [file join [file dirname [info script]] fastroute.tcl]

# clock balance on the global route
# The tree stage balances the register groups on placement estimates, and routing then moved them by up
# to 13 ps against each other (route 43: 22.7 ps of skew after the tree, 32.1 ps after routing). The
# balance runs once more on the global route of every net, whose layers and detours the detailed router
# keeps, before the stock flow routes again and repairs hold against the balanced tree.
if {$::env(CLOCK_BALANCE_GLOBAL_ROUTE)} {
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    estimate_parasitics -global_routing

    proc balance_begin {} {
        global_route -start_incremental
    }

    proc balance_refresh {touched} {
        set block [ord::get_db_block]
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ne "PLACED" || [string match clock_route_* [$inst getName]]} continue
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        global_connect
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        global_route -end_incremental
        estimate_parasitics -global_routing
    }

    set balance_routed 1
    set balance_measured 1
    set balance_prefix clock_route
    set balance_report $::env(OED_BUILD)/reports/global_route/clock_balance.txt
    source [file join [file dirname [info script]] clock_gate_balance.tcl]
}
