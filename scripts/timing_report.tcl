source [file join [file dirname [info script]] read_corner.tcl]

set out $::env(REPORT_DIR)
file mkdir $out
set file [open $out/timing_$corner.rpt w]
puts $file "corner $corner, mode func"
puts $file [format "setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts $file [format "hold WNS %.1f ps, TNS %.1f ps" [worst_slack -min] [total_negative_slack -min]]
close $file
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -digits 1 > $out/setup_$corner.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/setup_paths_$corner.rpt
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end -digits 1 > $out/hold_$corner.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/hold_paths_$corner.rpt
