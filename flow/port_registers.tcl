# Port registers: the first registers behind each data input and the last before each
# output. The search passes any number of buffers (port and hold buffers) and at most
# three other gates (load-enable muxes) between a register and its pin.
proc is_register {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

proc port_registers {patterns} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![llength [lmap pattern $patterns { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
        set output [expr {[$bterm getIoType] eq "OUTPUT"}]
        set queue [list [list [$bterm getNet] 0]]
        set seen {}
        while {[llength $queue]} {
            set queue [lassign $queue item]
            lassign $item net gates
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] != $output} continue
                set inst [$iterm getInst]
                if {[is_register $inst]} {
                    dict set found [$inst getName] 1
                    continue
                }
                set cost [expr {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] ? 0 : 1}]
                if {$gates + $cost > 3} continue
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] != $output && [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
                        lappend queue [list [$other getNet] [expr {$gates + $cost}]]
                    }
                }
            }
        }
    }
    dict keys $found
}
