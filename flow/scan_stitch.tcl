# Scan chains stitched by place: seven on clk and one on reg_clk, none ending on a synchronizer's first stage

source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# domain of each scan flop, behind buffers, inverters and clock gates
set domain {}
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    set clock ""
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set clock [[lindex $bterms 0] getName]
            break
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set owner [$driver getInst]
        set master [[$owner getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$owner findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set iterm [$owner findITerm A]
        } else {
            break
        }
    }
    if {$clock ni {clk reg_clk}} {
        error "Stitch: [$inst getName] is clocked from '$clock'"
    }
    dict set domain $inst $clock
    lappend flops $inst
}

# First stages of synchronizers: D from the reset pins or from a flop of the other clock.
proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in {rst_n reg_rst_n}} { return 1 }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [dict exists $domain [$iterm getInst]]} {
            return [expr {[dict get $domain [$iterm getInst]] ne [dict get $domain $inst]}]
        }
    }
    return 0
}

# serpentine order in bands of the row grid
set band [expr {10 * $dbu}]
set chains [list clk $::env(SCAN_CHAINS_CLK) reg_clk $::env(SCAN_CHAINS_REG_CLK)]
set port 0
foreach {clock count} $chains {
    set keyed {}
    foreach inst $flops {
        if {[dict get $domain $inst] ne $clock} continue
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
    set size [expr {int(ceil([llength $ordered] / double($count)))}]
    for {set chain 0} {$chain < $count} {incr chain; incr port} {
        set members [lrange $ordered [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
        set last [lsearch -exact -not -all [lmap inst $members { first_stage $inst $domain }] 1]
        if {![llength $last]} {
            error "Stitch: chain $port has only synchronizer stages"
        }
        set last [lindex $last end]
        set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

        # scan_in to the first flop, each QN to the next SI
        set source [[$block findBTerm scan_in\[$port\]] getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block scan_in\[$port\]]
            [$block findBTerm scan_in\[$port\]] connect $source
        }
        foreach inst $members {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $source
            set source [[$inst findITerm QN] getNet]
        }

        # last QN to scan_out through a buffer of its own, in place of the tie-off
        set output [[$block findBTerm scan_out\[$port\]] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} { $iterm disconnect }
        }
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$port]
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $output
        $buffer setLocation {*}[[lindex $members end] getLocation]
        $buffer setPlacementStatus PLACED
        puts "Stitch: chain $port on $clock, [llength $members] flops"
    }
}

# buffers, then tie-offs, left without loads
foreach kind {BUF TIE} {
    foreach inst [$block getInsts] {
        if {![string match $kind* [[$inst getMaster] getName]]} continue
        set net [[$inst getFirstOutput] getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] < 2 && ![llength [$net getBTerms]])} {
            odb::dbInst_destroy $inst
        }
    }
}

write_db $::env(RESULTS)/6_stitch.odb
write_def $::env(RESULTS)/6_stitch.def
