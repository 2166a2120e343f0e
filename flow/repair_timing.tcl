# Setup repair on the placement

source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
check_placement

write_db $::env(RESULTS)/9_repair_timing.odb
write_def $::env(RESULTS)/9_repair_timing.def
