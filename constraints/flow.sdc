source [file join [file dirname [info script]] func.sdc]

# scan enable
# The layout flow times the mode func with scan_en free, so that repair also sees the shift paths.
unset_case_analysis [get_ports scan_en]

# input hold
# At FF the estimate at global route puts up to 21 ps more on the wire from an input pin than extraction
# does, and the hold margin covers only 8 ps of it. The hold repair therefore times every data input 14 ps
# early. The lead is set only once the tree is built, because the tree builder answered it with about
# 60 ps more insertion delay.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set scan_data_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
    set_input_delay {*}$core -min -14 [concat $ingress_in [get_ports m_axis_tready] $scan_data_in]
    set_input_delay {*}$apb -min -14 [concat $apb_in [get_ports {scan_in[15]}]]
}
