# Load of one clock leaf net (LEAF_NET) at SS and FF on extracted parasitics

source flow/load.tcl
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
set_propagated_clock [all_clocks]

set net [[ord::get_db_block] findNet $::env(LEAF_NET)]
if {$net eq "NULL"} {
    error "report_leaf: no net $::env(LEAF_NET)"
}
set sinks 0
foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
        incr sinks
    }
}
puts "report_leaf: $::env(LEAF_NET) has $sinks sinks"
foreach corner {slow fast} {
    puts "report_leaf: corner $corner"
    report_net -digits 4 -corner $corner $::env(LEAF_NET)
}
