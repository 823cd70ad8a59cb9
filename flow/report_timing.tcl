# Timing after placement at the slow corner, one mode a session
source flow/platform.tcl
read_views 0
read_db $build/place.odb
set mode $::env(MODE)
read_mode $mode
set_flow_limits
estimate_parasitics -placement

set path $build/reports/place_$mode.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $path
report_checks -path_delay min -group_path_count 3 -digits 1 >> $path
report_worst_slack -max -digits 1 >> $path
report_worst_slack -min -digits 1 >> $path
report_tns -digits 1 >> $path
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
check_setup -verbose >> $path

set summary [open $build/reports/place_${mode}_summary.txt w]
puts $summary [format "mode %s" $mode]
puts $summary [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
puts [read [open $build/reports/place_${mode}_summary.txt]]
