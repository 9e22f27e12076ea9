set platform /opt/orfs/flow/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group {SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[subst $group]
    }
}
foreach memory {fakeram7_256x256 fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
    read_liberty $lib_dir/$memory.lib
}
read_db $::env(PLACED_ODB)
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set out $::env(REPORT_DIR)
file mkdir $out

# timing at the slow corner, ideal clocks
report_worst_slack -max -digits 1 > $out/setup.rpt
report_tns -digits 1 >> $out/setup.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 >> $out/setup.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/setup_paths.rpt
report_worst_slack -min -digits 1 > $out/hold.rpt
check_setup -verbose > $out/check_setup.rpt

# cells
set block [ord::get_db_block]
set counts {}
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    regexp {^([A-Za-z]+)} [$master getName] -> family
    dict incr counts $family
}
set file [open $out/cells.rpt w]
puts $file "cells $cells, SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]%"
dict for {family count} [lsort -stride 2 -index 1 -integer -decreasing $counts] { puts $file "$family $count" }
close $file

# density by region
# Free area is the core less macros with their halo and hard blockages, counted on a grid of 1 um.
proc region_density {name left right} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set micron [ord::microns_to_dbu 1]
    set left [expr {[$core xMin] + $left * $micron}]
    set right [expr {min([$core xMax], [$core xMin] + $right * $micron)}]
    set bottom [$core yMin]
    set top [$core yMax]
    set taken {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend taken [[$inst getBBox] getBox]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        lappend taken [[$blockage getBBox] getBox]
    }
    set free 0
    for {set x $left} {$x < $right} {incr x $micron} {
        for {set y $bottom} {$y < $top} {incr y $micron} {
            set open 1
            foreach box $taken {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { set open 0; break }
            }
            incr free $open
        }
    }
    set used 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$x < $left || $x >= $right} continue
        set used [expr {$used + double([$box getDX]) * [$box getDY] / $micron / $micron}]
    }
    format "%-8s %7.0f um2 of cells in %6d um2 free, %5.1f%%" $name $used $free [expr {100.0 * $used / max($free, 1)}]
}
set file [open $out/density.rpt w]
foreach {name left right} {ingress 0 50 pair_a 50 147 centre 147 227 pair_b 227 324 egress 324 370 core 0 370} {
    puts $file [region_density $name $left $right]
}
close $file

# density map in bins of 10 um, cells over the whole bin, in tenths
set core [$block getCoreArea]
set bin [ord::microns_to_dbu 10]
set columns [expr {([$core dx] + $bin - 1) / $bin}]
set rows [expr {([$core dy] + $bin - 1) / $bin}]
array set area {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin}]
    set row [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin}]
    set key $column,$row
    if {![info exists area($key)]} { set area($key) 0.0 }
    set area($key) [expr {$area($key) + double([$box getDX]) * [$box getDY]}]
}
set file [open $out/density_map.rpt w]
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line ""
    for {set column 0} {$column < $columns} {incr column} {
        set share [expr {[info exists area($column,$row)] ? $area($column,$row) / double($bin) / $bin : 0}]
        append line [expr {$share >= 0.95 ? "#" : int($share * 10)}]
    }
    puts $file $line
}
close $file
