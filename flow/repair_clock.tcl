# Setup and hold repair behind the built tree, at the slow and fast corners

source flow/load.tcl

set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
# The port budgets count from the registers' mean arrival, so the constraints are read
# again once the tree's wires are estimated.
read_sdc $::env(SDC_FILE)

report_worst_slack -max
report_worst_slack -min
# With LOCK_CLOCK_NETWORK set, the repairs leave the built tree as it is, and with
# KEEP_PORT_BUFFERS the buffer at each port.
set lock_clock [expr {[info exists ::env(LOCK_CLOCK_NETWORK)] && $::env(LOCK_CLOCK_NETWORK)}]
if {$lock_clock} {
    source flow/clock_lock.tcl
    lock_clock_network
}
set keep_ports [expr {[info exists ::env(KEEP_PORT_BUFFERS)] && $::env(KEEP_PORT_BUFFERS)}]
if {$keep_ports} {
    source flow/port_buffers.tcl
    hold_port_buffers
}
repair_design
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)
if {$lock_clock} {
    unlock_clock_network
}
if {$keep_ports} {
    release_port_buffers
}
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

write_db $::env(RESULTS)/11_repair_clock.odb
