# The regions guide global placement only. Repair and the clock tree add cells that join no group, so the
# groups are dissolved before them and legalization moves the cells no further than it must.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] { $group removeInst $inst }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
source [file join [file dirname [info script]] scan_stitch.tcl]
