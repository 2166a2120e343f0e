# Timing of the routed design at SS and FF, on the extracted parasitics

source flow/load.tcl

read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
# The port budgets follow the tree's mean arrival, so the constraints are read again
# once the wires are known.
read_sdc $::env(SDC_FILE)

set reports $::env(REPORTS)
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 20 -fields {fanout cap slew} -digits 2 \
        > $reports/final_setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 20 -digits 2 > $reports/final_hold_$corner.txt
}
report_tns -max > $reports/final_tns.txt
report_tns -min >> $reports/final_tns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
