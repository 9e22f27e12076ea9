read_db $::env(LAYOUT_ODB)
set out $::env(VIEWS_DIR)

# abstract, every layer up to M7 blocked outside the pins
write_abstract_lef -bloat_occupied_layers $out/oed.lef

# netlists, with and without the cells that have no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $out/oed.v
write_verilog -include_pwr_gnd $out/oed_physical.v
