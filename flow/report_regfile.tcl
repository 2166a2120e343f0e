# Worst setup and hold slack through the register file ports and the coefficient loop's wire
# stages, one corner per run

source flow/load_corner.tcl
set clocks [expr {$::env(CLOCK_TREE_BUILT) ? "propagated" : "ideal"}]

# report header
set report $::env(REPORTS)/regfile_$corner.txt
set paths $::env(REPORTS)/regfile_${corner}_paths.txt
with_output_to_variable annotation {report_parasitic_annotation}
set out [open $report w]
puts $out "corner $corner"
puts $out "database $::env(INPUT_DB)"
puts $out "parasitics $parasitics"
puts $out "clocks $clocks"
puts -nonewline $out $annotation
close $out
report_parasitic_annotation -report_unannotated > $::env(REPORTS)/regfile_${corner}_unannotated.txt
close [open $paths w]

# A pattern that matches nothing would leave a port with fewer paths and no error,
# so every pattern must match registers or clock gates of the netlist.
proc registers {patterns} {
    set cells {}
    foreach pattern $patterns {
        set matched [get_cells -quiet $pattern]
        if {[llength $matched] == 0} {
            error "no cell matches $pattern"
        }
        foreach cell $matched {
            set master [get_lib_cells -of_objects $cell]
            if {![get_property $master is_sequential]} {
                error "[get_full_name $cell] matches $pattern but is a [get_name $master]"
            }
        }
        set out [open $::report a]
        puts $out "match $pattern [llength $matched]"
        close $out
        lappend cells {*}$matched
    }
    return $cells
}

# Paths end at data pins only, because the scan inputs of the same registers would
# otherwise bring in the shift paths of the chain.
proc data_pins {patterns} {
    set pins {}
    foreach pattern $patterns {
        set cell_pattern [file dirname $pattern]
        registers [list $cell_pattern]
        set matched [get_pins -quiet $pattern]
        if {[llength $matched] == 0} {
            error "no pin matches $pattern"
        }
        lappend pins {*}$matched
    }
    return $pins
}

proc report_port {port starts ends} {
    set from [registers $starts]
    set to [data_pins $ends]
    foreach {check delay} {setup max hold min} {
        set out [open $::report a]
        puts $out "port $port $check"
        close $out
        report_checks -path_delay $delay -from $from -to $to -format summary >> $::report
        set out [open $::paths a]
        puts $out "port $port $check"
        close $out
        report_checks -path_delay $delay -from $from -to $to -fields {slew cap fanout} >> $::paths
    }
}

# Read ports: the registered address and the rows to the port's output register,
# which is the lane operand. R1 also selects the coefficient instead of a row.
set rows {*u_vrf_slice.gen_row*.row_q*}
report_port R0 [list {*u_vrf_slice.r0_addr_q*} $rows] {{*u_vrf_slice.r0_q*/D}}
report_port R1 [list {*u_vrf_slice.r1_addr_q*} {*u_vrf_slice.r1_coef_q*} $rows {*u_lane.coef_q*}] \
    {{*u_vrf_slice.r1_q*/D}}
report_port R2 [list {*u_vrf_slice.r2_addr_q*} $rows] {{*u_vrf_slice.r2_q*/D}}

# Write ports: data, address and enable registers to the rows and their clock gates
set row_ends {{*u_vrf_slice.gen_row*.row_q*/D} {*u_vrf_slice.gen_row*.u_row_gate.u_cell/ENA}}
report_port W0 {{*u_vrf_slice.w0_data_q*} {*u_vrf_slice.w0_addr_q*} {*u_vrf_slice.w0_en_q*}} $row_ends
report_port W1 {{*u_vrf_slice.w1_data_q*} {*u_vrf_slice.w1_addr_q*} {*u_vrf_slice.w1_en_q*}} $row_ends

# Coefficient loop: lane products to the reduction tree's pair sums (L0), the coefficient to
# its broadcast copies (L1), and each copy to its lanes' coefficient registers (L2)
report_port L0 {{*u_lane.product_re_q*} {*u_lane.product_im_q*}} {{u_reduce_tree.pair_re_q*/D} {u_reduce_tree.pair_im_q*/D}}
report_port L1 {{u_coef_unit.coef_q*}} {{u_coef_unit.copy_q*/D}}
report_port L2 {{u_coef_unit.copy_q*}} {{*u_lane.coef_q*/D}}
