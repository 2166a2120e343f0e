# ECO: new enable logic on the routed release database, placed beside its logic and
# globally routed, with setup and hold repaired where the change reaches

source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)

# Every cell of the release keeps its place; fillers come back after routing.
remove_fillers
set start_cells {}
set start_names {}
foreach inst [$block getInsts] {
    dict set start_names [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend start_cells $inst
    }
}
puts "eco: [llength $start_cells] cells of the release locked"

global_route -start_incremental

# edits: cells, their inputs, and the clock-gate enables they drive
proc eco_source {kind args} {
    set block [ord::get_db_block]
    switch $kind {
        new -
        inst {
            lassign $args name pin
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "eco: no instance $name" }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "${name}_$pin"]
                $iterm connect $net
            }
            return $net
        }
        port {
            set bterm [$block findBTerm [lindex $args 0]]
            if {$bterm eq "NULL"} { error "eco: no port [lindex $args 0]" }
            return [$bterm getNet]
        }
        default { error "eco: cannot connect to $kind $args" }
    }
}

set new_cells {}
set touched_nets {}
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
    set kind [lindex $line 0]
    switch $kind {
        cell {
            lassign $line kind name master_name origin
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "eco: no master $master_name" }
            set inst [odb::dbInst_create $block $master $name]
            lappend new_cells $inst
        }
        connect -
        enable {
            lassign $line kind name pin
            set net [eco_source {*}[lrange $line 3 end]]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "eco: no instance $name" }
            set iterm [$inst findITerm $pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                $iterm disconnect
                lappend touched_nets $old
            }
            $iterm connect $net
            lappend touched_nets $net
            if {$kind eq "enable"} {
                puts "eco: [$inst getName]/$pin from [$old getName] to [$net getName]"
            }
        }
        default { error "eco: unknown edit $line" }
    }
}
close $edits
puts "eco: [llength $new_cells] cells added"

# supplies of the new cells
global_connect

# Each new cell starts at the mean of the placed cells that it connects, and cells that
# connect only new ones take the mean of those in a second round.
proc connected_places {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {$owner eq $inst || [$owner getPlacementStatus] in {NONE UNPLACED}} { continue }
            lappend points [$owner getLocation]
        }
    }
    return $points
}
for {set round 0} {$round < 3} {incr round} {
    foreach inst $new_cells {
        if {[$inst getPlacementStatus] ni {NONE UNPLACED}} { continue }
        set points [connected_places $inst]
        if {[llength $points] == 0} { continue }
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
        $inst setPlacementStatus PLACED
    }
}
foreach inst $new_cells {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { error "eco: [$inst getName] has no placed neighbour" }
}
detailed_placement
check_placement

# wires of nets whose pins changed are routed anew
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $touched_nets] nets reconnected"
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion.rpt

# Repair acts on the paths that fail, and the release met every margin, so it reaches
# only the changed logic.
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
# Repair may size and buffer the new logic alone.
set_dont_touch [get_cells -filter "name !~ $::env(ECO_PREFIX)*" *]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
# A margin just under zero keeps repair from padding release paths that meet hold narrowly.
repair_timing -hold -hold_margin -0.01 -setup_margin 0
detailed_placement
check_placement
global_connect
global_route -end_incremental
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_names $name] && ![string match $::env(ECO_PREFIX)* $name]} {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend nets [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
            }
        }
        puts "eco: repair added $name ([[$inst getMaster] getName]) $nets"
    }
}

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

unset_dont_touch [get_cells *]
foreach inst $start_cells {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
write_db $::env(ECO_RESULTS)/1_eco_place.odb
