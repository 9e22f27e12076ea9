source [file join [file dirname [info script]] view_corner.tcl]

write_sdc -digits 4 $::env(RESOLVED_SDC)
