# Port buffers, then slew, capacitance and fanout repair

source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
buffer_ports
repair_design
report_design_area

write_db $::env(RESULTS)/7_repair_design.odb
write_def $::env(RESULTS)/7_repair_design.def
