# Arrival of each net where a fix's cones are cut, and the required time at each changed
# register, from the routed database before the fix

source flow/load.tcl
estimate_parasitics -global_routing

set block [ord::get_db_block]
set cut [open $::env(FIX_CUT)]
set out [open $::env(FIX_TIMES) w]
while {[gets $cut line] >= 0} {
    if {![string match "// input *" $line] && ![string match "// output *" $line]} { continue }
    lassign [lrange $line 1 end] kind word what name pin
    if {$kind eq "input" && $what eq "net"} {
        set driver ""
        foreach iterm [[$block findNet $name] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getName] }
        }
        if {$driver eq ""} { error "arrivals: net $name has no driver" }
        set pin [get_pins $driver]
        set time [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        puts $out "arrival $word $time"
    } elseif {$kind eq "input"} {
        # a new register is timed as the register that its clock follows
        set pin [get_pins $::env(FIX_CLOCK_LIKE)/QN]
        set time [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        puts $out "arrival $word $time"
    } else {
        # the pin that the cone drives, or a new register's D timed as the one it follows
        set target [expr {[$block findInst $name] eq "NULL" ? "$::env(FIX_CLOCK_LIKE)/D" : "$name/$pin"}]
        set pin [get_pins $target]
        set time [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) + [get_property $pin slack_max]}]
        puts $out "required $word $time"
    }
}
close $cut
close $out
