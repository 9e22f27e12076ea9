set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(VIEW_LEF)

set master [[ord::get_db] findMaster oed]
if {$master eq "NULL"} { error "$::env(VIEW_LEF) holds no macro oed" }
set pins {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { dict incr pins [[$box getTechLayer] getName] }
    }
}
set obstructed [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
puts [format "macro oed, class %s, %.3f x %.3f um, %d pins" [$master getType] \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [llength [$master getMTerms]]]
puts "pin shapes by layer: $pins"
puts "obstructed layers: $obstructed"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $obstructed} { error "no obstruction on $layer" }
}
