# Hold buffers of a routed database, with what each one repairs: the pins at the end of
# its chain, the clock leaf and branch of every register, and the fast-corner hold path
# of every pin that a chain ends on. scripts/hold_classes.py sorts them into classes.

set out_dir $::env(HOLD_DIR)
set prefix $::env(HOLD_PREFIX)

# With HOLD_NAMES set, only the names of the hold buffers of INPUT_DB are written to it,
# so that those of an earlier stage can be told from the later ones.
if {[info exists ::env(HOLD_NAMES)]} {
    read_db $::env(INPUT_DB)
    set out [open $::env(HOLD_NAMES) w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "${prefix}*" [$inst getName]]} { puts $out [$inst getName] }
    }
    close $out
    exit 0
}

source flow/load_corner.tcl
set block [ord::get_db_block]

proc is_hold_buffer {inst} {
    string match "${::prefix}*" [$inst getName]
}

# pins at the far end of a chain of hold buffers
proc chain_ends {inst} {
    set ends {}
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} { return $ends }
    foreach bterm [$net getBTerms] {
        lappend ends [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[is_hold_buffer $load]} {
            lappend ends {*}[chain_ends $load]
        } else {
            lappend ends [list pin [$load getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $ends
}

# the first clock buffer above a clock pin (its leaf), and the trunk buffer that the
# pin hangs on: a branch buffer, or the centre or root buffer for sinks off the branches
proc clock_place {iterm} {
    set leaf ""
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return [list none none] }
        foreach bterm [$net getBTerms] {
            if {$leaf eq ""} { set leaf [$bterm getName] }
            return [list $leaf "port:[$bterm getName]"]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return [list $leaf none] }
        set name [$driver getName]
        if {$leaf eq ""} { set leaf $name }
        if {[regexp {^clk_branch_([a-z_0-9]+?)_[0-9]*$} $name -> branch]} {
            return [list $leaf $branch]
        }
        if {[string match clk_centre_* $name] || [string match clk_root_* $name]} {
            return [list $leaf "trunk"]
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$driver findITerm CLK]
        } else {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} { return [list $leaf "unknown:$master"] }
    }
    error "Hold report: no clock source within 64 levels"
}

set buffers [open $out_dir/hold_buffers.txt w]
set end_pins {}
set count 0
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    incr count
    set ends [chain_ends $inst]
    # a buffer whose input comes from another hold buffer belongs to that chain
    set head 1
    set in_net [[$inst findITerm A] getNet]
    foreach iterm [$in_net getITerms] {
        if {[$iterm isOutputSignal] && [is_hold_buffer [$iterm getInst]]} { set head 0 }
    }
    puts $buffers "buffer [$inst getName] [[$inst getMaster] getName] head=$head [join [lmap e $ends { join $e : }] { }]"
    foreach end $ends {
        lassign $end kind name
        if {$kind eq "pin"} { dict set end_pins $name 1 }
    }
}
close $buffers
puts "Hold report: $count hold buffers, [dict size $end_pins] pins at the ends of their chains"
if {$count == 0} { error "Hold report: no instance is named $prefix*" }

# clock leaf and branch of every register, clock gate and memory
set clocks [open $out_dir/clock_places.txt w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set clock_pin ""
    foreach name {CLK clk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [[$iterm getMTerm] getSigType] ne "POWER"} { set clock_pin $iterm; break }
    }
    if {$clock_pin eq ""} continue
    if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} continue
    lassign [clock_place $clock_pin] leaf branch
    puts $clocks "[$inst getName] [$master getName] $leaf $branch"
}
close $clocks

# the worst fast-corner hold path into every pin that a chain ends on
set pins [get_pins [dict keys $end_pins]]
report_checks -path_delay min -to $pins -group_path_count [expr {[llength $pins] + 10}] \
    -endpoint_path_count 1 -format full -digits 2 > $out_dir/hold_paths.txt
puts "Hold report: wrote $out_dir"
