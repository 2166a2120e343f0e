# Timing model of the block at one corner

set_thread_count $::env(THREADS)
source flow/libraries.tcl
read_db $::env(INPUT_DB)

# Wires come first, as the constraints pick their reference registers from the clock arrivals.
if {$::env(PARASITICS) eq "placement"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    estimate_parasitics -placement
} else {
    read_spef $::env(PARASITICS)
}

# The constraints have no set_driving_cell, because the model would add the
# driver's delay on the clock port to every arc and so hide hold at the top.
if {$::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
read_sdc $::env(CONSTRAINTS)
if {$::env(CLOCK_TREE_BUILT)} {
    set_propagated_clock [all_clocks]
}

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(LIBERTY_OUT)
