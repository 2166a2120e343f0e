# Options of the router's own commands, sourced by flow/load.tcl

# The tree builder spends skew on data paths unless bounded; 25 ps keeps the port
# registers inside the 30 ps window at every corner.
set ::clock_tree_options {-max_skew 25}
