set platform /opt/orfs/flow/platforms/asap7
set memories {fakeram7_256x256 fakeram7_64x256 fakeram_256x64 fakeram7_256x32}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach memory $memories { read_lef $platform/lef/$memory.lef }

# slow libraries, for the timer's view of the parasitics
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} { read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz }
}
foreach memory $memories { read_liberty $lib_dir/$memory.lib }

read_verilog $::env(VIEW_NETLIST)
link_design oed
set block [ord::get_db_block]
puts [format "%s: %d instances, %d nets, %d ports" $::env(VIEW_NETLIST) \
    [llength [$block getInsts]] [llength [$block getNets]] [llength [$block getBTerms]]]
set macros {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $memories} { dict incr macros $name }
}
puts "memories: [tcl::mathop::+ {*}[dict values $macros]] instances, $macros"
if {[tcl::mathop::+ {*}[dict values $macros]] != 15} { error "the netlist does not hold the 15 memories" }

if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    puts $annotation

    set described 0
    set file [open $::env(VIEW_SPEF)]
    while {[gets $file line] >= 0} { if {[string match {\*D_NET *} $line]} { incr described } }
    close $file

    # A driver without parasitics passes only where its net has no load, as on an unused adder output.
    set unloaded 0
    set section ""
    set sections 0
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partially]} {
            set section [expr {$partially eq "" ? "whole" : "partial"}]
            incr sections
            if {$section eq "partial" && $count > 0} { error "$count drivers are partly without parasitics" }
            continue
        }
        if {$section ne "whole" || [string trim $line] eq ""} continue
        set pin [get_pins -quiet [string trim $line]]
        if {$pin eq ""} { error "unannotated driver [string trim $line] not found in the netlist" }
        set net [get_nets -quiet -of_objects $pin]
        set loads 0
        if {$net ne "" && $net ne "NULL"} {
            set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        }
        if {$loads} { error "driver [get_full_name $pin] has $loads loads and no parasitics" }
        incr unloaded
    }
    if {$sections != 2} { error "report_parasitic_annotation gave $sections of its two counts" }
    puts "parasitics on every loaded net: $described nets of the SPEF read onto [llength [$block getNets]], $unloaded unloaded drivers without"
}

if {[info exists ::env(VIEW_SDC)]} {
    foreach sdc $::env(VIEW_SDC) {
        read_sdc $sdc
        puts "$sdc: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
    }
}
