# Scan chain procedures shared by the stitch after placement and the restitch after the tree

# clock port of every scan flop, behind buffers, inverters and clock gates
proc scan_domains {block} {
    set domain {}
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
    }
    return $domain
}

# First stages of synchronizers: D from the reset pins or from a flop of the other clock,
# directly or through buffers and inverters (a port buffer, or an inverter that synthesis put
# ahead of the stage, as at 4 lanes)
proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in {rst_n reg_rst_n}} { return 1 }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        if {[dict exists $domain $driver]} {
            return [expr {[dict get $domain $driver] ne [dict get $domain $inst]}]
        }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Cut an ordered list of one clock's flops into chains of equal length, starting at
# scan port number first_port, and stitch each from scan_in through the QN pins to scan_out.
proc stitch_chains {block domain clock count ordered first_port} {
    set db [ord::get_db]
    set size [expr {int(ceil([llength $ordered] / double($count)))}]
    set port $first_port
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

        # Last QN to scan_out through a buffer of its own, in place of the tie-off or of
        # the old chain's end. Repair may since have driven the port by other buffers and
        # given the old scan-out buffer functional loads, so only a buffer that drives the
        # port itself is reused.
        set output [[$block findBTerm scan_out\[$port\]] getNet]
        set buffer [$block findInst scan_out_buffer_$port]
        if {$buffer eq "NULL" || [[$buffer findITerm Y] getNet] ne $output} {
            foreach iterm [$output getITerms] {
                if {[$iterm isOutputSignal]} { $iterm disconnect }
            }
            set name scan_out_buffer_$port
            for {set copy 1} {[$block findInst $name] ne "NULL"} {incr copy} {
                set name scan_out_buffer_${port}_$copy
            }
            set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] $name]
            [$buffer findITerm Y] connect $output
        }
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $source

        # The buffer goes at the pin, inside the core, and the wire from the chain's end runs
        # ahead of it. A buffer left at the chain's end drives the wire to the pin itself, which
        # no repair can buffer while the port buffers are held (run 39, scan_out[2]: 0.333 ns
        # slew at SS over some 285 um).
        set pin [[$block findBTerm scan_out\[$port\]] getBBox]
        set core [$block getCoreArea]
        set width [[$buffer getMaster] getWidth]
        set height [[$buffer getMaster] getHeight]
        set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - $height)}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "Stitch: chain $port on $clock, [llength $members] flops"
    }
}

# buffers of the given kinds left without loads
proc remove_unloaded {block kinds} {
    set removed 0
    foreach kind $kinds {
        foreach inst [$block getInsts] {
            if {![string match $kind* [[$inst getMaster] getName]]} continue
            set net [[$inst getFirstOutput] getNet]
            if {$net eq "NULL" || ([llength [$net getITerms]] < 2 && ![llength [$net getBTerms]])} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
    }
    return $removed
}

# Scan flops of one clock in the order of its tree: depth first from the clock port
# through buffers, inverters and clock gates, so that the flops of a leaf follow each
# other and leaves of one buffer sit side by side. At each net the next item is the
# nearest one to the flop taken last, a flop or the driver of a subtree.
proc tree_order {block clock_port} {
    set net [[$block findBTerm $clock_port] getNet]
    if {$net eq "NULL"} { error "Stitch: clock port $clock_port drives no net" }
    set ::tree_cursor [list 0 0]
    set ::tree_flops {}
    set ::tree_seen {}
    tree_walk $net 0
    return $::tree_flops
}

proc tree_walk {net depth} {
    if {$depth > 60} { error "Stitch: clock net [$net getName] is more than 60 levels deep" }
    if {[dict exists $::tree_seen [$net getName]]} { error "Stitch: clock net [$net getName] reached twice" }
    dict set ::tree_seen [$net getName] 1
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        lassign [$inst getLocation] x y
        if {[string match SDFH* $master] && $pin eq "CLK"} {
            lappend items [list $x $y flop $inst]
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            lappend items [list $x $y net [[$inst findITerm GCLK] getNet]]
        } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
            lappend items [list $x $y net [[$inst getFirstOutput] getNet]]
        }
    }
    while {[llength $items]} {
        lassign $::tree_cursor cx cy
        set best 0
        set best_distance -1
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 0] - $cx) + abs([lindex $item 1] - $cy)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $items $best] x y kind object
        set items [lreplace $items $best $best]
        if {$kind eq "flop"} {
            lappend ::tree_flops $object
            set ::tree_cursor [list $x $y]
        } elseif {$object ne "NULL"} {
            tree_walk $object [expr {$depth + 1}]
        }
    }
}

# Stitch every chain again in the order of the clock tree and drop the buffers that the
# old chains leave without loads.
proc restitch_by_tree {block} {
    set domain [scan_domains $block]
    set port 0
    foreach {clock count} [list clk $::env(SCAN_CHAINS_CLK) reg_clk $::env(SCAN_CHAINS_REG_CLK)] {
        set ordered [lmap inst [tree_order $block $clock] {
            if {![dict exists $domain $inst] || [dict get $domain $inst] ne $clock} continue
            set inst
        }]
        set expected [llength [lmap {inst flop_clock} $domain { if {$flop_clock ne $clock} continue; set inst }]]
        if {[llength $ordered] != $expected || [llength [lsort -unique $ordered]] != $expected} {
            error "Stitch: the $clock tree reaches [llength $ordered] scan flops, the domain has $expected"
        }
        stitch_chains $block $domain $clock $count $ordered $port
        incr port $count
    }
    set removed 0
    while {[set step [remove_unloaded $block {BUF INV}]]} { incr removed $step }
    puts "Stitch: chains in the order of the clock tree, $removed unloaded buffers and inverters removed"
}
