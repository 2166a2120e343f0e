# Clock tree: a trunk from the clk pin to the L's centroid, one branch for each pair tile,
# the control region and each edge's port registers, and trees built below the branches

source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set side [[$block getDieArea] xMax]
set half [expr {$side / 2}]
set core [$block getCoreArea]

# Clock wires are estimated on M5, whose resistance is a third of the platform's default.
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

proc clock_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    if {$net eq "NULL"} { error "Clock tree: port $port drives no net" }
    return $net
}

proc location_um {x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# Memories stay off the tree while it is built and join it one level above their
# wrapper registers afterwards. With MACRO_CLOCK_GATES set, each memory is clocked through
# the gate in its wrapper, and that gate's clock pin is held off the tree in its place.
set macro_gates [expr {[info exists ::env(MACRO_CLOCK_GATES)] && $::env(MACRO_CLOCK_GATES)}]
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    if {$macro_gates} {
        set wrapper [string range [$inst getName] 0 [expr {[string last u_macro [$inst getName]] - 1}]]
        set gate [$block findInst ${wrapper}u_macro_gate.u_cell]
        if {$gate eq "NULL" || [[$gate findITerm GCLK] getNet] ne [$iterm getNet]} {
            error "Clock tree: [$inst getName] is not clocked by the gate of its wrapper"
        }
        set iterm [$gate findITerm CLK]
    }
    if {[$iterm getNet] ne [clock_net clk]} {
        error "Clock tree: [[$iterm getInst] getName] is not clocked from clk"
    }
    $iterm disconnect
    lappend macro_pins $iterm
}
puts "Clock tree: [llength $macro_pins] memory clock pins held off the tree"

# pair tiles from the steering banks, as in the floorplan
set banks [lsort -dictionary [lmap inst [$block getInsts] {
    if {![string match *u_steer_bank* [$inst getName]] || ![[$inst getMaster] isBlock]} continue
    $inst getName
}]]
set banks [lmap name $banks { [$block findInst $name] getBBox }]
set regions {}
for {set tile 0} {$tile < 4} {incr tile} {
    set west [lindex $banks [expr {2 * $tile}]]
    set east [lindex $banks [expr {2 * $tile + 1}]]
    if {[$west yMax] <= $half} {
        dict set regions tile$tile [list [$west xMin] [$core yMin] [$east xMax] $half]
    } else {
        dict set regions tile$tile [list [$west xMin] $half [$east xMax] [$core yMax]]
    }
}

source flow/port_registers.tcl
set port_sets [dict create \
    port_west [port_registers {det_t*}] \
    port_south [port_registers {steer_t* res_t*}]]

# branch of every sink on the clk net
set trunk [clock_net clk]
set branch_pins {}
set gated_ports 0
dict for {branch names} $port_sets {
    foreach name $names {
        set inst [$block findInst $name]
        set iterm [$inst findITerm CLK]
        if {[$iterm getNet] ne $trunk} {
            incr gated_ports
            continue
        }
        dict lappend branch_pins $branch $iterm
        set taken($name) 1
    }
}
if {$gated_ports} {
    puts "Clock tree: $gated_ports port registers are not on the clk net and stay on their gates"
}
foreach iterm [$trunk getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[info exists taken([$inst getName])]} continue
    lassign [$inst getLocation] x y
    set branch control
    dict for {tile box} $regions {
        lassign $box x_low y_low x_high y_high
        if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} {
            set branch $tile
            break
        }
    }
    dict lappend branch_pins $branch $iterm
}

# trunk: a root buffer at the pin and a centre buffer at the L's centroid
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set centroid [expr {round($side * 5.0 / 12.0)}]
set root_cell $::env(CLOCK_ROOT_CELL)
set root [insert_buffer -buffer_cell $root_cell -net [$trunk getName] \
    -location [location_um $pin_x [expr {[$core yMin] + 2 * $dbu}]] -buffer_name clk_root_ -net_name clk_trunk_]
set root_net [[[$block findInst [get_full_name $root]] findITerm Y] getNet]
set centre [insert_buffer -buffer_cell $root_cell -net [$root_net getName] \
    -location [location_um $pin_x $centroid] -buffer_name clk_centre_ -net_name clk_centre_]
set centre_net [[[$block findInst [get_full_name $centre]] findITerm Y] getNet]

# one buffer for each branch at the centre of its sinks
set branch_nets {}
dict for {branch iterms} $branch_pins {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $iterms]
    set pins [lmap iterm $iterms { get_full_name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }]
    set buffer [insert_buffer -buffer_cell $root_cell -load_pins [get_pins $pins] \
        -location [location_um [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
        -buffer_name clk_branch_${branch}_ -net_name clk_${branch}_]
    set net [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
    lappend branch_nets [$net getName]
    puts [format "Clock tree: branch %-10s %5d sinks" $branch $count]
}
if {[llength [$centre_net getITerms]] != [dict size $branch_pins] + 1} {
    error "Clock tree: the centre buffer drives [expr {[llength [$centre_net getITerms]] - 1}] cells, not the branches alone"
}

# The tree is built from the clock sources in one call, so that the builder keeps the
# trunk and branch buffers and balances the trees below them, behind the gates too.
set tool_options [expr {[info exists ::clock_tree_options] ? $::clock_tree_options : {}}]
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $root_cell \
    -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) \
    {*}$tool_options
foreach name [concat clk_root clk_centre [lmap branch [dict keys $branch_pins] { string cat clk_branch_$branch }]] {
    if {![llength [get_cells -quiet $name*]]} { error "Clock tree: the builder removed trunk buffer $name" }
}

# Each memory gets a clock buffer of its own at its clock pin, fed from the net above the
# leaf buffer of its wrapper's write data gate. The memory is then clocked about a cell
# delay ahead of the wrapper's registers, which its 50 ps input hold needs. A memory's
# clock gate takes that feed and moves to the clock pin, ahead of the buffer.
set macro_cell $::env(CLOCK_MACRO_CELL)
foreach iterm $macro_pins {
    set inst [$iterm getInst]
    set wrapper [string range [$inst getName] 0 [expr {[string last u_macro [$inst getName]] - 1}]]
    set gate [$block findInst ${wrapper}u_wdata_gate.u_cell]
    if {$gate eq "NULL"} { error "Clock tree: no write data gate in wrapper $wrapper" }
    set net [[$gate findITerm CLK] getNet]
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
    $iterm connect $net
    set macro [$block findInst ${wrapper}u_macro]
    lassign [[$macro findITerm clk] getAvgXY] found x y
    if {!$found} { error "Clock tree: no place for the clock pin of [$macro getName]" }
    if {$macro_gates} {
        $inst setLocation $x $y
    }
    set pin [get_pins [string map {\\ {}} [$macro getName]]/clk]
    insert_buffer -buffer_cell $macro_cell -load_pins $pin -location [location_um $x $y] \
        -buffer_name clk_macro -net_name clk_macro
    puts "Clock tree: [$macro getName]/clk buffered from [$net getName]"
}

# The chains were stitched by place, so neighbours in a chain often hang on different
# leaves and their skew costs hold buffers. They are stitched again leaf by leaf.
source flow/scan_chains.tcl
restitch_by_tree $block

detailed_placement
check_placement
report_clock_latency -digits 1
report_clock_skew -digits 1

write_db $::env(RESULTS)/10_clock_tree.odb
