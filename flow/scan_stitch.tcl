# Scan chains stitched by place: seven on clk and one on reg_clk, none ending on a synchronizer's first stage.
# The clock tree stitches them again in the order of its leaves (flow/clock_tree.tcl).

source flow/load.tcl
source flow/scan_chains.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set domain [scan_domains $block]

# serpentine order in bands of the row grid
set band [expr {10 * $dbu}]
set port 0
foreach {clock count} [list clk $::env(SCAN_CHAINS_CLK) reg_clk $::env(SCAN_CHAINS_REG_CLK)] {
    set keyed {}
    dict for {inst flop_clock} $domain {
        if {$flop_clock ne $clock} continue
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
    stitch_chains $block $domain $clock $count $ordered $port
    incr port $count
}

# buffers, then tie-offs, left without loads
remove_unloaded $block {BUF TIE}

write_db $::env(RESULTS)/6_stitch.odb
write_def $::env(RESULTS)/6_stitch.def
