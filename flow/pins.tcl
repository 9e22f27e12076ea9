set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]

# Bits of a bus follow each other in index order.
proc ports {args} {
    set names {}
    foreach pattern $args {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

proc span {from to} {
    upvar core_left core_left
    format "%.3f-%.3f" [expr {$core_left + $from}] [expr {$core_left + $to}]
}

# core clock and reset, south middle
# Each pin sits on an M5 track, wholly inside the die and at a width of M5's width table, or the router
# leaves faults at it.
set middle [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2}]
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
proc on_track {x tracks} {
    set dbu [ord::microns_to_dbu $x]
    set best [lindex $tracks 0]
    foreach track $tracks { if {abs($track - $dbu) < abs($best - $dbu)} { set best $track } }
    ord::dbu_to_microns $best
}
place_pin -pin_name clk -layer M5 -location [list [on_track $middle $m5_tracks] 0.2] -pin_size {0.024 0.4}
place_pin -pin_name rst_n -layer M5 -location [list [on_track [expr {$middle - 2}] $m5_tracks] 0.2] -pin_size {0.024 0.4}

# ingress, west
set_io_pin_constraint -region left:* -group -order -pin_names [ports s_axis_tvalid s_axis_tready s_axis_tlast {s_axis_tuser\[*} {s_axis_tkeep\[*} {s_axis_tdata\[*}]

# egress, east
set_io_pin_constraint -region right:* -group -order -pin_names [ports m_axis_tvalid m_axis_tready {m_axis_tuser\[*} {m_axis_tkeep\[*} {m_axis_tdata\[*}]

# apb, south under the centre
# The control group keeps east of the parse-state column, whose bottom macro sits 2 um above the edge
# and left the pins' wires one gcell to climb past it.
set_io_pin_constraint -region bottom:[span 168 182] -group -order -pin_names [ports pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr {apb_pprot\[*} {apb_pstrb\[*} {apb_paddr\[*}]
set_io_pin_constraint -region bottom:[span 190 225] -group -order -pin_names [ports {apb_pwdata\[*} {apb_prdata\[*}]

# scan and test, south in channels A and B
set scan_in [ports {scan_in\[*}]
set scan_out [ports {scan_out\[*}]
set_io_pin_constraint -region bottom:[span 85 112] -group -order -pin_names [list test_mode scan_en {*}[lrange $scan_in 0 7] {*}[lrange $scan_out 0 7]]
set_io_pin_constraint -region bottom:[span 285 312] -group -order -pin_names [list {*}[lrange $scan_in 8 end] {*}[lrange $scan_out 8 end]]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
