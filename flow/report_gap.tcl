# Setup endpoints that fail at the slow corner: one line each with slack, start and end pins
# and their cells, for a grade's period (SDC_FILE) on a routed and extracted database
# (SPEF_SLOW) or, without SPEF_SLOW, on a placed one with placement parasitics.

source flow/load.tcl

if {[info exists ::env(SPEF_SLOW)]} {
    read_spef -corner slow $::env(SPEF_SLOW)
    # The port budgets follow the tree's mean arrival, so the constraints are read again
    # once the wires are known.
    read_sdc $::env(SDC_FILE)
    set corner_args {-corner slow}
} else {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    estimate_parasitics -placement
    set corner_args {}
}

proc pin_cell {pin} {
    if {[catch {set cell [get_property [get_cells -of_objects $pin] ref_name]}]} {
        return port
    }
    return $cell
}

set out [open $::env(GAP_REPORT) w]
puts $out "# corner [expr {$corner_args eq {} ? {placed} : {slow}}] constraints $::env(SDC_FILE) database $::env(INPUT_DB)"
puts $out "# slack_ps\tstart\tstart_cell\tend\tend_cell"
set count 0
foreach path_end [find_timing_paths -path_delay max {*}$corner_args -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    puts $out [format "%.2f\t%s\t%s\t%s\t%s" [get_property $path_end slack] [get_full_name $start] \
                   [pin_cell $start] [get_full_name $end] [pin_cell $end]]
    incr count
}
puts $out "# failing endpoints $count"
close $out
report_worst_slack -max -digits 2
report_tns -max -digits 2
