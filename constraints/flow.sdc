source [file join [file dirname [info script]] func.sdc]

# scan enable
# The layout flow times the mode func with scan_en free, so that repair also sees the shift paths.
unset_case_analysis [get_ports scan_en]
