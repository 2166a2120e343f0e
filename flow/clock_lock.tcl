# Clock network held out of repair

# Every buffer, inverter and clock gate from the clock ports to the registers and memories
# gets dont_touch, and so does every net between them, so that repairs behind the tree
# neither clone, resize nor move a clock cell onto another net.
proc lock_clock_network {} {
    set block [ord::get_db_block]
    set nets {}
    foreach port {clk reg_clk} {
        set net [[$block findBTerm $port] getNet]
        if {$net eq "NULL"} { error "Clock lock: port $port drives no net" }
        lappend nets $net
    }
    set ::clock_locked {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        $net setDoNotTouch 1
        lappend ::clock_locked $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [$inst findITerm GCLK]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set output [$inst findITerm Y]
            } else {
                continue
            }
            $inst setDoNotTouch 1
            lappend ::clock_locked $inst
            if {[$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    puts "Clock lock: [llength $::clock_locked] cells and nets of the clock network held"
}

# The hold is taken off again before the database is written.
proc unlock_clock_network {} {
    foreach object $::clock_locked {
        $object setDoNotTouch 0
    }
    set ::clock_locked {}
}
