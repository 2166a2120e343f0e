# Flat timing of chosen ports at one corner, for the check of the timing model against it

source flow/load_corner.tcl

set report $::env(PORTS_OUT)
set out [open $report w]
puts $out "corner $corner"
puts $out "database $::env(INPUT_DB)"
puts $out "parasitics $parasitics"
close $out

proc append_report {text} {
    set out [open $::report a]
    puts $out $text
    close $out
}

# Up to 100 paths of a port are listed, not only the worst, because the model takes the largest
# margin over its registers where the worst slack also weighs pessimism removal.
proc report_port {name direction} {
    set port [get_ports $name]
    append_report "port $name $direction"
    set side [expr {$direction eq "input" ? "from" : "to"}]
    foreach delay {max min} {
        foreach edge {rise fall} {
            append_report "paths $delay $edge"
            with_output_to_variable text {
                report_checks -path_delay $delay -${edge}_$side $port -group_path_count 100 -endpoint_path_count 10 \
                    -format full_clock_expanded -fields {slew cap} -digits 3 -no_line_splits
            }
            append_report $text
        }
    }
}

set inputs {}
set outputs {}
foreach name $::env(CHECK_PORTS) {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
        error "no port $name"
    }
    if {[get_property $port direction] eq "input"} {
        lappend inputs $name
    } else {
        lappend outputs $name
    }
}

# input checks, with the derates of the constraints
append_report "derates constraints"
foreach name $inputs {
    report_port $name input
}

# The model's clock tree and output arcs leave the derates to the parent that reads it,
# so these are timed without them.
unset_timing_derate
append_report "derates none"
foreach name $outputs {
    report_port $name output
}
append_report "latency"
if {$::env(CLOCK_TREE_BUILT)} {
    with_output_to_variable text {report_clock_latency -digits 3}
    append_report $text
} else {
    # Ideal clocks have no insertion delay. report_clock_latency would trace the clock nets
    # as placed instead, so it is left out before the tree.
    foreach clock [all_clocks] {
        append_report "ideal [get_name $clock]"
    }
}
