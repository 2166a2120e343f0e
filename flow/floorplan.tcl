# L-shaped floorplan: a square die whose north-east quarter is kept free

source flow/load.tcl

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# side from the placed cell area of the last run, or else from the netlist
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # Flops count at the area of the scan twins that replace them after the floorplan.
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_L$} [$master getName] -> drive]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
    }
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
        incr macro_area $area
    } else {
        incr cell_area $area
    }
}
set area_from netlist
if {[info exists ::env(PLACED_CELL_AREA)] && $::env(PLACED_CELL_AREA) ne ""} {
    set cell_area [expr {round($::env(PLACED_CELL_AREA) * $dbu * $dbu)}]
    set area_from placement
}
set margin [expr {round($::env(CORE_MARGIN) * $dbu)}]
set step [expr {2 * $row_height}]
set core_side [expr {sqrt(4.0 / 3.0 * ($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0))}]
set side [expr {int(ceil(($core_side + 2 * $margin) / $step)) * $step}]
set half [expr {$side / 2}]
puts [format "Floorplan: cells %.1f um2 (%s), macros %.1f um2, S %.3f um" [expr {$cell_area / double($dbu * $dbu)}] \
    $area_from [expr {$macro_area / double($dbu * $dbu)}] [expr {$side / double($dbu)}]]

# die, rows and tracks
set die [lmap value [list 0 0 $side $side] { expr {$value / double($dbu)} }]
set core [lmap value [list $margin $margin [expr {$side - $margin}] [expr {$side - $margin}]] { expr {$value / double($dbu)} }]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# notch: rows stop short of it
set notch_edge [expr {$half - round($::env(NOTCH_MARGIN) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $notch_edge} continue
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites [expr {($notch_edge - [lindex $origin 0]) / $site_width}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_width
}

# notch: no cells and no wires
odb::dbBlockage_create $block $half $half $side $side
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer $half $half $side $side
    }
}

# memories by instance name
set steer_banks {}
set det_banks {}
set queue_banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    switch -glob -- $name {
        *u_steer_bank* { lappend steer_banks $inst }
        *u_det_buffer* { lappend det_banks $inst }
        *u_result_queue* { lappend queue_banks $inst }
        default { error "Floorplan: no place planned for memory $name" }
    }
}
foreach {group count} [list steer_banks 8 det_banks 4 queue_banks 2] {
    if {[llength [set $group]] != $count} {
        error "Floorplan: [llength [set $group]] $group found, $count expected"
    }
    set $group [lmap name [lsort -dictionary [lmap inst [set $group] { $inst getName }]] { $block findInst $name }]
}

# Macros go on the site and row grid of the core, with a gap of one halo between neighbours.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set inset [expr {$halo / 2}]
set bank_width [[[lindex $steer_banks 0] getMaster] getWidth]
set bank_height [[[lindex $steer_banks 0] getMaster] getHeight]
set column [expr {round($::env(CENTRAL_COLUMN) * $dbu)}]
set tile_width [expr {($side - 2 * $margin - $column) / 3 / $site_width * $site_width}]
set strip_top [expr {$margin + int(ceil($::env(SOUTH_STRIP) * $dbu / double($row_height))) * $row_height}]
set top_row [expr {$margin + ($side - 2 * $margin - $bank_height) / $row_height * $row_height}]

# pair tiles: west bank mirrored and east bank upright, pins facing the lanes between them
set column_west [expr {$margin + $tile_width}]
set column_east [expr {$column_west + $column}]
set tile3_west [expr {$notch_edge - $tile_width}]
set tiles [list \
    [list $margin $column_west $strip_top] \
    [list $column_east [expr {$column_east + $tile_width}] $strip_top] \
    [list [expr {$column_east + $tile_width}] [expr {$side - $margin}] $strip_top] \
    [list $tile3_west $notch_edge $top_row]]
proc snap_to_site {x} {
    global margin site_width
    expr {$margin + ($x - $margin) / $site_width * $site_width}
}
foreach tile $tiles west {0 2 4 6} east {1 3 5 7} {
    lassign $tile x_low x_high y
    set x [snap_to_site [expr {$x_low + $inset}]]
    [lindex $steer_banks $west] setOrient MY
    [lindex $steer_banks $west] setLocation $x $y
    set x [snap_to_site [expr {$x_high - $inset - $bank_width}]]
    [lindex $steer_banks $east] setOrient R0
    [lindex $steer_banks $east] setLocation $x $y
}

# detection buffer: two columns of two in the north-west arm, pins facing each other
set det_width [[[lindex $det_banks 0] getMaster] getWidth]
set det_height [[[lindex $det_banks 0] getMaster] getHeight]
set det_step [expr {int(ceil(($det_height + $halo) / double(8 * $row_height))) * 8 * $row_height}]
set det_top [expr {$margin + ($side - 2 * $margin - $det_height) / $row_height * $row_height}]
set det_columns [list \
    [list MY $margin] \
    [list R0 [snap_to_site [expr {$tile3_west - $inset - $det_width}]]]]
foreach inst $det_banks index {0 1 2 3} {
    lassign [lindex $det_columns [expr {$index / 2}]] orient x
    $inst setOrient $orient
    $inst setLocation $x [expr {$det_top - ($index % 2) * $det_step}]
}
set det_bottom [expr {$det_top - $det_step}]

# result queue: south end of the central column, pins facing the column
set queue_height [[[lindex $queue_banks 0] getMaster] getHeight]
set queue_step [expr {int(ceil(($queue_height + $halo) / double(8 * $row_height))) * 8 * $row_height}]
foreach inst $queue_banks index {0 1} {
    $inst setOrient MY
    $inst setLocation [snap_to_site [expr {$column_west + $inset}]] [expr {$strip_top + $index * $queue_step}]
}

# The memories' pins lie on M4 at the track pitch from their origin, and the router
# reaches only pins on a track. Each memory moves by whole rows until its pins are on
# the M4 tracks: upward in the south half and downward in the north half. The stacked
# pairs above are eight rows apart, so both of a pair move alike.
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
foreach inst [concat $steer_banks $det_banks $queue_banks] {
    set pin_y ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        lassign [$iterm getAvgXY] found x pin_y
        break
    }
    lassign [$inst getLocation] x y
    set direction [expr {$y < $half ? 1 : -1}]
    for {set rows 0} {$rows < 8} {incr rows} {
        set shift [expr {$direction * $rows * $row_height}]
        if {[lsearch -exact -integer $m4_tracks [expr {$pin_y + $shift}]] >= 0} break
    }
    if {$rows == 8} { error "Floorplan: no row puts the pins of [$inst getName] on the M4 tracks" }
    $inst setLocation $x [expr {$y + $shift}]
}

foreach inst [concat $steer_banks $det_banks $queue_banks] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# pins: detections on the west edge of the north-west arm, all others on the south edge
proc microns {value} {
    global dbu
    format %.3f [expr {$value / double($dbu)}]
}
set det_pins {}
set res_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob -- $name {
        det_* { lappend det_pins $name }
        res_* { lappend res_pins $name }
        clk { }
        default { lappend south_pins $name }
    }
}
set_io_pin_constraint -pin_names $det_pins -region left:[microns $half]-[microns $det_bottom]
set_io_pin_constraint -pin_names $res_pins -region bottom:[microns $column_west]-[microns $column_east]
# clk below the centroid of the L
set clk_x [expr {round(0.42 * $side)}]
set_io_pin_constraint -pin_names clk -region bottom:[microns [expr {$clk_x - $dbu}]]-[microns [expr {$clk_x + $dbu}]]
set_io_pin_constraint -pin_names $south_pins -region bottom:*
# A speed grade that drops into release 1.3's place takes its pins as they are (PIN_PLACES,
# flow/pin_places.tcl), whatever its netlist.
if {[info exists ::env(PIN_PLACES)] && $::env(PIN_PLACES) ne ""} {
    source $::env(PIN_PLACES)
} else {
    place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
        -exclude top:[microns $half]-[microns $side] -exclude right:[microns $half]-[microns $side]
}

write_db $::env(RESULTS)/2_floorplan.odb
write_def $::env(RESULTS)/2_floorplan.def
