# Last setup misses of the routed layout, mended by threshold swaps alone

source flow/load.tcl

read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
read_sdc $::env(SDC_FILE)
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# A swap to another threshold voltage keeps the cell's footprint and pins, so every wire
# stays as routed and the extracted parasitics still hold.
repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin $::env(ECO_SETUP_MARGIN)

# swapped cells
set swaps [open $::env(REPORTS)/eco_swaps.txt w]
set count 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        error "ECO: [$inst getName] was added"
    }
    set old [dict get $before [$inst getName]]
    set new [[$inst getMaster] getName]
    if {$old eq $new} continue
    if {[regsub {_ASAP7_75t_[A-Z]+$} $old {}] ne [regsub {_ASAP7_75t_[A-Z]+$} $new {}]} {
        error "ECO: [$inst getName] changed from $old to $new, not only its threshold voltage"
    }
    puts $swaps "[$inst getName] $old $new"
    incr count
}
close $swaps
if {[llength [$block getInsts]] != [dict size $before]} {
    error "ECO: the layout has [llength [$block getInsts]] cells, not [dict size $before]"
}
puts "ECO: $count cells swapped to another threshold voltage"

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

write_db $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def
write_verilog $::env(RESULTS)/final.v
