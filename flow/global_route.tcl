# Global route, antenna repair and setup repair on the routed estimates

source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
# M2 and M3 carry the cells' pin access and the memories' pin escapes, so they keep more room.
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt -verbose

estimate_parasitics -global_routing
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
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)
# A grade whose repairs may change Vt gives SLVT cells with slack to spare back to LVT, down
# to its target share (VT_RECOVER_TARGET, percent of the cells; VT_RECOVER_MARGIN in ps).
if {[info exists ::env(VT_RECOVER_TARGET)] && $::env(VT_RECOVER_TARGET) ne ""} {
    source flow/vt_recover.tcl
    recover_vt $::env(VT_RECOVER_MARGIN) $::env(VT_RECOVER_TARGET)
    report_worst_slack -max
    report_worst_slack -min
}
if {$lock_clock} {
    unlock_clock_network
}
if {$keep_ports} {
    release_port_buffers
}
detailed_placement
check_placement
global_connect
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_after_repair.rpt

# The kit's LEF gives no antenna rules, so this is expected to find nothing.
repair_antennas
check_antennas

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

write_db $::env(RESULTS)/12_global_route.odb
write_guides $::env(RESULTS)/12_global_route.guide
write_global_route_segments $::env(RESULTS)/12_global_route.segments
