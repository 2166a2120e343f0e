# Database of the previous stage, with its libraries, constraints and wire values

set_thread_count $::env(THREADS)
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
if {[info exists ::env(LOAD_CORNERS)] && $::env(LOAD_CORNERS)} {
    source flow/corners.tcl
} else {
    source flow/libraries.tcl
}
read_db $::env(INPUT_DB)
# Behind a built tree the constraints measure port budgets from the registers' mean arrival.
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
# Sizing keeps the threshold voltage that synthesis chose, which holds SLVT under a third of the
# cells, unless KEEP_SIZING_VT is 0 (a speed grade that lets repair change Vt on failing paths).
if {[info exists ::env(KEEP_SIZING_VT)] && !$::env(KEEP_SIZING_VT)} {
    set_opt_config -keep_sizing_vt 0
} else {
    set_opt_config -keep_sizing_vt 1
}
