set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(VIEW_LEF)

set master [[ord::get_db] findMaster oed]
if {$master eq "NULL"} { error "$::env(VIEW_LEF) holds no macro oed" }
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set pins {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { dict incr pins [[$box getTechLayer] getName] }
    }
}
puts [format "macro oed, class %s, %.3f x %.3f um, %d pins" [$master getType] $width $height [llength [$master getMTerms]]]
puts "pin shapes by layer: $pins"

# obstructions, each layer as the boxes' extent
set obstructions {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
    if {[dict exists $obstructions $layer]} {
        lassign [dict get $obstructions $layer] count x0 y0 x1 y1
        lassign $corners left bottom right top
        set corners [list [expr {min($x0, $left)}] [expr {min($y0, $bottom)}] [expr {max($x1, $right)}] [expr {max($y1, $top)}]]
        dict set obstructions $layer [list [incr count] {*}$corners]
    } else {
        dict set obstructions $layer [list 1 {*}$corners]
    }
}
puts "obstructed layers: [lsort [dict keys $obstructions]]"
foreach layer [lsort [dict keys $obstructions]] {
    lassign [dict get $obstructions $layer] count left bottom right top
    puts [format "obstruction %-5s %d boxes, %.3f %.3f to %.3f %.3f um" $layer $count $left $bottom $right $top]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $obstructions $layer]} { error "no obstruction on $layer" }
    lassign [dict get $obstructions $layer] count left bottom right top
    if {$left > 0 || $bottom > 0 || $right < $width || $top < $height} { error "the obstruction on $layer leaves part of the die open" }
}
foreach layer {M8 M9 Pad} {
    if {[dict exists $obstructions $layer] || [dict exists $pins $layer]} { error "the abstract uses $layer, above the block" }
}

# pins on each edge, north to south or west to east, against the pin-order files
proc edge_pins {master tolerance} {
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set edges {west {} east {} south {} north {}}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set left [ord::dbu_to_microns [$box xMin]]
        set right [ord::dbu_to_microns [$box xMax]]
        set bottom [ord::dbu_to_microns [$box yMin]]
        set top [ord::dbu_to_microns [$box yMax]]
        if {$left <= $tolerance} {
            set edge west
        } elseif {$right >= $width - $tolerance} {
            set edge east
        } elseif {$bottom <= $tolerance} {
            set edge south
        } elseif {$top >= $height - $tolerance} {
            set edge north
        } else {
            error "pin [$mterm getName] lies on no edge"
        }
        set place [expr {$edge in {west east} ? -($bottom + $top) / 2 : ($left + $right) / 2}]
        dict lappend edges $edge [list $place [$mterm getName] [[$box getTechLayer] getName]]
    }
    dict map {edge rows} $edges { lsort -real -index 0 $rows }
}

set edges [edge_pins $master 0.5]
puts "pins by edge: [dict map {edge rows} $edges { llength $rows }]"
foreach {edge variable} {west VIEW_WEST east VIEW_EAST} {
    if {![info exists ::env($variable)]} continue
    set listed {}
    set file [open $::env($variable)]
    gets $file title
    gets $file header
    if {![string match "$edge edge of oed*" $title]} { error "$::env($variable) is not the $edge edge of oed" }
    while {[gets $file line] >= 0 && [string trim $line] ne ""} {
        if {[scan $line "%d %s %s %s %f" order pin direction layer y] != 5} { error "unparsed line in $::env($variable): $line" }
        lappend listed [list $pin $layer [format %.3f $y]]
    }
    close $file
    set read [lmap row [dict get $edges $edge] { list [lindex $row 1] [lindex $row 2] [format %.3f [expr {-[lindex $row 0]}]] }]
    if {[llength $listed] != [llength $read]} {
        error "$::env($variable) lists [llength $listed] pins, the abstract has [llength $read] on the $edge edge"
    }
    foreach mine $read theirs $listed {
        if {$mine ne $theirs} { error "$edge edge: the abstract has $mine where $::env($variable) lists $theirs" }
    }
    puts "$edge edge: [llength $read] pins in the order of $::env($variable)"
}
