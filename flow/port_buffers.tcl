# Port buffers held out of repair

# The buffer between each port and the logic gets dont_touch while the repairs run, since
# a setup repair that removes it leaves the port on logic, which the sign-off fails.
proc hold_port_buffers {} {
    set ::port_buffers_held {}
    foreach bterm [[ord::get_db_block] getBTerms] {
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
