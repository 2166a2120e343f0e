# Port buffers held out of repair

# The buffer between each port and the logic gets dont_touch while the repairs run, since
# a setup repair that removes it leaves the port on logic, which the sign-off fails.
# KEEP_PORT_BUFFER_PINS, where set, names the only ports whose buffers are held.
proc hold_port_buffers {} {
    set ::port_buffers_held {}
    set pins {}
    if {[info exists ::env(KEEP_PORT_BUFFER_PINS)]} {
        set pins $::env(KEEP_PORT_BUFFER_PINS)
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[llength $pins] && [lsearch -exact $pins [$bterm getName]] < 0} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend ::port_buffers_held $inst
            }
        }
    }
    puts "Port buffers: [llength $::port_buffers_held] held"
}

proc release_port_buffers {} {
    foreach inst $::port_buffers_held {
        $inst setDoNotTouch 0
    }
    set ::port_buffers_held {}
}
