# Options of the router's own commands, sourced by flow/load.tcl

# The tree builder spends skew on data paths unless bounded; 25 ps keeps the port
# registers inside the 30 ps window at every corner.
set ::clock_tree_options {-max_skew 25}

# The tree builder copies clock buffers to share out their loads, and a copy of a branch buffer
# fed from elsewhere takes sinks off their branch. A release that sets CLOCK_GATE_COPIES to 0
# keeps every sink on the branch that the flow gave it.
if {[info exists ::env(CLOCK_GATE_COPIES)] && !$::env(CLOCK_GATE_COPIES)} {
    lappend ::clock_tree_options -no_gate_clones
}
