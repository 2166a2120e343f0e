# Detailed route of a fix: the nets whose pins changed go first and keep to the layers of
# their global route. Without timing the router does not lift them by slack, and every other
# wire stays as it is unless it must make way.

source flow/load.tcl

set nets [split [string trim [read [open $::env(FIX_RESULTS)/fix_nets.txt]]] \n]
puts "spare fix route: [llength $nets] nets first"
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -first_nets $nets -no_timing -output_drc $::env(REPORTS)/route_drc.rpt -or_seed 1 -verbose 1
check_antennas

write_db $::env(RESULTS)/13_detail_route.odb
