# Final database at one corner (CORNER), with its parasitics and constraints, for the
# views and reports that need one corner alone

set_thread_count $::env(THREADS)
source flow/libraries.tcl
read_db $::env(INPUT_DB)

# Wires come first, as the constraints pick their reference registers from the clock arrivals.
set parasitics $::env(PARASITICS)
if {$parasitics eq "placement"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    estimate_parasitics -placement
} else {
    read_spef $parasitics
}

if {$::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
read_sdc $::env(CONSTRAINTS)
if {$::env(CLOCK_TREE_BUILT)} {
    set_propagated_clock [all_clocks]
}
