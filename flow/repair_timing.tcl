# Setup repair on the placement

source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
# With KEEP_PORT_BUFFERS set, no repair removes the buffer at a port.
set keep_ports [expr {[info exists ::env(KEEP_PORT_BUFFERS)] && $::env(KEEP_PORT_BUFFERS)}]
if {$keep_ports} {
    source flow/port_buffers.tcl
    hold_port_buffers
}
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin $::env(SETUP_SLACK_MARGIN)
if {$keep_ports} {
    release_port_buffers
}
detailed_placement
check_placement

# supplies of the cells that repair added
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
# check_power_grid looks at shapes alone, so every cell's supply pins are checked here.
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type == "POWER" || $type == "GROUND"} {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != $type} {
        incr unconnected
      }
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are not on a supply net"
}

write_db $::env(RESULTS)/9_repair_timing.odb
write_def $::env(RESULTS)/9_repair_timing.def
