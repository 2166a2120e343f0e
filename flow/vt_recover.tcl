# Threshold-voltage recovery: SLVT cells whose worst setup slack exceeds a margin go back to
# their LVT twin (same footprint and pins), the most slack first, until the SLVT share of the
# standard cells is at a target or no cell is left with the margin. Each cell's slack is timed
# again just before its swap, after every swap before it, so a swap can cost a path no more
# than that cell's own delay change (a few ps) below the margin. Flops and clock gates are LVT
# already; taps and fillers do not count.

proc vt_share {} {
    set cells 0
    set slvt {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_* $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL $master]} { lappend slvt $inst }
    }
    return [list $cells $slvt]
}

proc inst_setup_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc recover_vt {margin target_pct} {
    set db [ord::get_db]
    lassign [vt_share] cells slvt
    set start [llength $slvt]
    set limit [expr {int(floor($target_pct * $cells / 100.0))}]
    set candidates {}
    foreach inst $slvt {
        # held cells (port buffers) keep their Vt
        if {[$inst isDoNotTouch]} continue
        set slack [inst_setup_slack $inst]
        if {$slack > $margin} { lappend candidates [list $slack $inst] }
    }
    set left $start
    set swapped 0
    set skipped 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        if {$left <= $limit} break
        set inst [lindex $candidate 1]
        if {[inst_setup_slack $inst] <= $margin} {
            incr skipped
            continue
        }
        set twin [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] {_L}]]
        if {$twin eq "NULL"} continue
        replace_cell [get_cells [$inst getName]] [get_lib_cells */[$twin getName]]
        incr swapped
        incr left -1
    }
    puts "Vt recovery: [llength $candidates] SLVT cells over $margin ps, $swapped back to LVT, $skipped fell under\
          the margin first; SLVT $start -> $left of $cells ([format %.1f [expr {100.0 * $left / $cells}]]%,\
          target $target_pct%)"
}
