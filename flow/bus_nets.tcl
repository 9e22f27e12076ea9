# bus nets across the carry columns
# The nets are found by the pins at their ends and kept by layer range in bus_layers, for the router's
# per-net layer control. Only nets whose pins reach into a column between its edges get a range, so
# the logic of the centre and the channels keeps every layer.

set block [ord::get_db_block]

proc bus_is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ASYNC|ICG)} [$master getName]]}]
}

proc bus_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Nets from a net through logic to the next registers, within the nets of limit if it is given.
proc bus_fanout {nets {limit {}}} {
    set found [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $found $net]} continue
        if {[dict size $limit] && ![dict exists $limit $net]} continue
        dict set found $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [bus_is_register [$iterm getInst]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

# Nets from the registers whose names match sources through logic to a net.
proc bus_fanin {net sources} {
    set cone [dict create]
    set starts {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $cone $net]} continue
        dict set cone $net 1
        set driver [bus_driver $net]
        if {$driver eq "NULL"} continue
        if {[bus_is_register $driver]} {
            if {[regexp $sources [$driver getName]]} {
                lappend starts $net
            }
            continue
        }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend queue [$input getNet]
            }
        }
    }
    return [bus_fanout $starts $cone]
}

# columns
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
    set box [$inst getBBox]
    dict set columns [$box xMin] [$box xMax]
}

# carry reads and writebacks, and the addresses and enables of every bank
set carry [dict create]
set address [dict create]
foreach inst [$block getInsts] {
    if {![regexp {context_bank\.\w+\.macro$} [$inst getName]]} continue
    set is_carry [expr {[[$inst getMaster] getName] eq "fakeram7_256x256"}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        if {$is_carry && [string match rd_out* $pin]} {
            set carry [dict merge $carry [bus_fanout [list $net]]]
        } elseif {$is_carry && [string match wd_in* $pin]} {
            set carry [dict merge $carry [bus_fanin $net {^context_path\.writeback\.bus}]]
        } elseif {[regexp {^(addr_in|ce_in|we_in)} $pin]} {
            set address [dict merge $address [bus_fanin $net .]]
        }
    }
}

# The writeback registers' carry bits are loaded from the window, and that hop crosses a column too.
foreach inst [$block getInsts] {
    if {![regexp {^context_path\.writeback\.bus\[\d\]\.data\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bit]} continue
    if {$bit >= 512} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] ne "D"} continue
        set carry [dict merge $carry [bus_fanin [$iterm getNet] {^context_path\.(window\.entry|validator\.sticky_slot)}]]
    }
}

# The egress decides the read enables at AD two cycles ahead, and those controls run with the addresses
# in the spines.
foreach inst [$block getInsts] {
    if {![regexp {^context_path\.head\.ad_read_enable\[} [string map {\\ {}} [$inst getName]]]} continue
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} continue
    set address [dict merge $address [bus_fanin [$d getNet] {^egress\.}]]
}

# nets that reach into a column
# A macro pin lies on its column's edge, so a net must reach 2 um past an edge to count.
set reach [ord::microns_to_dbu 2]
set bus_layers [dict create M3-M7 {} M5-M7 {} M3-M5 {}]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} continue
    set xs {}
    foreach iterm [$net getITerms] {
        lappend xs [lindex [$iterm getAvgXY] 1]
    }
    foreach bterm [$net getBTerms] {
        lappend xs [[$bterm getBBox] xMin]
    }
    if {[llength $xs] < 2} continue
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    set inside 0
    dict for {left right} $columns {
        if {$west < $right - $reach && $east > $left + $reach} {
            set inside 1
        }
    }
    if {!$inside} continue
    if {[dict exists $address $net]} {
        dict lappend bus_layers M3-M5 [$net getName]
    } elseif {[dict exists $carry $net]} {
        dict lappend bus_layers M5-M7 [$net getName]
    } else {
        dict lappend bus_layers M3-M7 [$net getName]
    }
}
dict for {range names} $bus_layers {
    puts "bus nets on $range: [llength $names]"
}
