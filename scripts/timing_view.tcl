source [file join [file dirname [info script]] view_corner.tcl]

write_timing_model -library_name oed_$corner -cell_name oed $::env(VIEWS_DIR)/oed_$corner.lib
