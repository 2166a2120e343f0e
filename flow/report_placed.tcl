# Timing of the placed design at the slow corner, ideal clocks

source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
set reports $::env(REPORTS)
report_design_area > $reports/placed_area.txt
report_worst_slack -max > $reports/placed_slack.txt
report_tns -max >> $reports/placed_slack.txt
report_worst_slack -min >> $reports/placed_slack.txt
report_tns -min >> $reports/placed_slack.txt
report_checks -path_delay max -sort_by_slack -group_path_count 300 -format end > $reports/placed_setup_ends.txt
report_checks -path_delay max -sort_by_slack -group_path_count 40 -fields {fanout cap slew} -digits 1 > $reports/placed_setup_paths.txt
report_checks -path_delay min -sort_by_slack -group_path_count 40 -format end > $reports/placed_hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.txt
