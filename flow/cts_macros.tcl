# clock wires
# The tree is routed on M5 and above, whose resistance is well under the platform's clock estimate.
set_wire_rc -clock -layer M5

# memories off the tree
# The tree builder would put the memories on a tree of their own, far ahead of the registers, so their
# clock pins are taken off clk here and hung on an early branch once the register tree is built.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
}
utl::info FLW 931 "[llength $::memory_clock_pins] memory clock pins taken off the tree"

# large clock gates copied by location
if {[info exists ::env(CLOCK_GATE_SINKS)] && $::env(CLOCK_GATE_SINKS) > 0} {
    source [file join [file dirname [info script]] clock_gate_split.tcl]
}
