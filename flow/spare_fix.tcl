# A fix in metal alone: spare cells of the routed database are taken off their tie nets and
# wired into the changed cones, and only the nets whose pins change are routed anew

source flow/load.tcl

set block [ord::get_db_block]
set_routing_layers -signal $::env(FIX_MIN_LAYER)-$::env(FIX_MAX_LAYER) -clock $::env(FIX_MIN_LAYER)-$::env(FIX_MAX_LAYER)
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)

# No cell moves, so the fillers stay where they are.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

global_route -start_incremental

# edits: each pin leaves its net, a spare's tie net or the old next state, for the new one
set touched {}
set lost {}
set created 0
set reconnected 0
set edits [open $::env(FIX_EDITS)]
while {[gets $edits line] >= 0} {
    lassign $line kind name pin net_name
    if {$kind ni {connect drive}} { error "spare fix: unknown edit $line" }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "spare fix: no instance $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "spare fix: $name has no pin $pin" }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match $::env(FIX_PREFIX)* $net_name]} { error "spare fix: no net $net_name" }
        set net [odb::dbNet_create $block $net_name]
        incr created
    }
    set old [$iterm getNet]
    if {$kind eq "drive" && $old ne "NULL"} { error "spare fix: $name/$pin drives [$old getName] already" }

    # The spares are dont_touch, so that nothing else takes them; each keeps it after the edit.
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set lost [$old getName] $old
    }
    $iterm connect $net
    $inst setDoNotTouch $kept
    dict set touched $net_name $net
    incr reconnected
}
close $edits
puts "spare fix: $reconnected pins reconnected, $created nets created"

# no input of a spare left open
foreach inst [$block getInsts] {
    if {![string match $::env(SPARE_PREFIX)* [$inst getName]]} { continue }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getIoType] eq "INPUT" && [$iterm getNet] eq "NULL"} {
            error "spare fix: [$inst getName]/[[$iterm getMTerm] getName] floats"
        }
    }
}

# A net that lost a pin is routed anew, since its wire still reaches that pin. A net that
# only gains one keeps its wire, which is held apart while the global route runs, since that
# would remove it; the detailed route then adds the branch, and the net's shapes on the upper
# layers stay as they are.
set held {}
dict for {name net} $lost {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $wire detach
        dict set held $name $wire
    }
    puts "spare fix: net $name lost a pin, [llength [$net getITerms]] pins"
}
dict for {name net} $touched {
    if {![dict exists $lost $name]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $wire detach
            dict set held $name $wire
        }
        puts "spare fix: net $name gains a pin, [llength [$net getITerms]] pins"
    }
}
puts "spare fix: [dict size [dict merge $touched $lost]] nets to route"
set listing [open $::env(FIX_RESULTS)/fix_nets.txt w]
puts $listing [join [lsort [dict keys [dict merge $touched $lost]]] \n]
close $listing
global_route -end_incremental -congestion_report_file $::env(FIX_REPORTS)/congestion.rpt
dict for {name wire} $held {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { error "spare fix: net $name was given a wire" }
    $wire attach $net
}
puts "spare fix: [dict size $held] wires kept"

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
write_db $::env(FIX_RESULTS)/1_spare_fix.odb
