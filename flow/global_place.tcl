# Timing-driven global placement from start places by unit

source flow/load.tcl

set block [ord::get_db_block]
set half [expr {[[$block getDieArea] xMax] / 2}]
set core [$block getCoreArea]

# parts of the floorplan
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_steer_bank* [$inst getName]]} {
        lappend banks [$inst getName]
    }
}
set banks [lmap name [lsort -dictionary $banks] { [$block findInst $name] getBBox }]
set boxes {}
for {set tile 0} {$tile < 4} {incr tile} {
    set west [lindex $banks [expr {2 * $tile}]]
    set east [lindex $banks [expr {2 * $tile + 1}]]
    if {[$west yMax] <= $half} {
        dict set boxes tile$tile [list [$west xMin] [$west yMin] [$east xMax] $half]
    } else {
        dict set boxes tile$tile [list [$west xMin] $half [$east xMax] [$west yMax]]
    }
}
dict set boxes column [list [[lindex $banks 1] xMax] [[lindex $banks 1] yMin] [[lindex $banks 2] xMin] $half]
dict set boxes north_west [list [$core xMin] $half [[lindex $banks 6] xMin] [$core yMax]]

# Lanes in the netlist: a pair tile holds two banks and LANES / 4 lanes (lane L takes banks
# 2L and 2L+1 at 4 lanes, bank L at 8).
set lanes 0
foreach inst [$block getInsts] {
    if {[regexp {^[^.]*\[(\d+)\]\.u_lane\.} [string map {\\ {}} [$inst getName]] -> index] && $index >= $lanes} {
        set lanes [expr {$index + 1}]
    }
}
if {$lanes != 4 && $lanes != 8} { error "Global placement: $lanes lanes found, 4 or 8 expected" }
puts "Global placement: $lanes lanes, [expr {$lanes / 4}] in each pair tile"

# unit of each cell: its own name, or else that of the nearest named cell that it feeds
set unit {}
set queue {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^[^.]*\[(\d+)\]\.u_(lane|vrf_slice|steer_bank)\.} $name -> index kind]} {
        set per_tile [expr {$kind eq "steer_bank" ? 2 : $lanes / 4}]
        dict set unit $inst tile[expr {$index / $per_tile}]
    } elseif {[regexp {^u_(reduce_tree|accumulate|coef_unit|sequencer|result_queue)\.} $name]} {
        dict set unit $inst column
    } elseif {[regexp {^u_(det_ingress|det_buffer|compare_unit|likelihood_div)\.} $name]} {
        dict set unit $inst north_west
    } else {
        continue
    }
    lappend queue $inst
}
while {[llength $queue]} {
    set next {}
    foreach inst $queue {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                if {[dict exists $unit $source] || [[$source getMaster] isBlock]} continue
                dict set unit $source [dict get $unit $inst]
                lappend next $source
            }
        }
    }
    set queue $next
}

# Each unit's cells start spread over its box, so that placement begins with the lanes
# beside their banks; cells of no unit start anywhere in the south arm. With START_OFF_MACROS
# set to 1, no cell starts on a memory: at 4 lanes the cells that start on the banks lift the
# start's overflow above one half, and the placer then keeps little of the start's order and
# moves whole lanes away from their banks (the plan, section on the 4-lane derivative).
set macro_boxes {}
if {[info exists ::env(START_OFF_MACROS)] && $::env(START_OFF_MACROS)} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
proc start_on_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x_low y_low x_high y_high
        if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} { return 1 }
    }
    return 0
}
dict set boxes other [list [$core xMin] [$core yMin] [$core xMax] $half]
expr {srand($::env(PLACE_SEED))}
set counts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set region [expr {[dict exists $unit $inst] ? [dict get $unit $inst] : "other"}]
    lassign [dict get $boxes $region] x_low y_low x_high y_high
    while 1 {
        set x [expr {$x_low + int(rand() * ($x_high - $x_low))}]
        set y [expr {$y_low + int(rand() * ($y_high - $y_low))}]
        if {![start_on_macro $x $y]} break
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict incr counts $region
}
puts "Start places: $counts"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -skip_initial_place -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(RESULTS)/5_global.odb
write_def $::env(RESULTS)/5_global.def
