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
read_db $::env(LAYOUT_ODB)
read_sdc $::env(FLOW_SDC)
set failures {}

# constraints
with_output_to_variable findings { check_setup -verbose }
if {[string trim $findings] ne ""} {
    puts $findings
    lappend failures "check_setup reports findings"
}

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} { lappend failures "[$inst getName] is [$inst getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "[$inst getName] leaves the core"
    }
    foreach {other other_box} $macros {
        if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
            lappend failures "[$inst getName] overlaps $other"
        }
    }
    lappend macros [$inst getName] $box
}

# supplies
# The grid is checked on its own, since the cells are legal only after detailed placement.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply" }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend failures "$net: $message" }
}

foreach failure [lrange $failures 0 20] { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "FLOW CHECKS FAIL: [llength $failures] findings"
    exit 1
}
puts "FLOW CHECKS PASS"
