set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set missing {}

# swap in place
# The scan inputs stay open until the chains are stitched after global placement.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} continue
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        lappend missing $master
        continue
    }

    # The twin has two pins more, so the instance is made anew under its own name.
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    $scan setOrient $orientation
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

if {[llength $missing]} {
    utl::error FLW 901 "no scan twin for [lsort -unique $missing]"
}
utl::info FLW 902 "$swapped flip-flops swapped for their scan twins"
