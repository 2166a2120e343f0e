# Clock arrival at every register, memory and clock gate, for the insertion delay and skew report

source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(SPEF_SLOW)]} {
    read_spef -corner slow $::env(SPEF_SLOW)
    read_spef -corner fast $::env(SPEF_FAST)
    set parasitics "extracted"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
read_sdc $::env(SDC_FILE)

source flow/port_registers.tcl
foreach name [port_registers {det_t* steer_t* res_t*}] {
    set port_register($name) 1
}

# branch of a clock pin: the first trunk buffer (clk_branch_*, clk_centre, clk_root) above it
set block [ord::get_db_block]
proc branch_of {iterm} {
    for {set depth 0} {$depth < 60} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return none }
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return none }
        if {[regexp {^clk_branch_([a-z_0-9]+)_\d+$} [$driver getName] -> branch]} { return $branch }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { set input [$driver findITerm CLK] }
        if {$input eq "NULL"} { return none }
        set iterm $input
    }
    return none
}

set out [open $::env(REPORTS)/clock_arrivals.txt w]
puts $out "# parasitics: $parasitics"
puts $out "# corner clock kind branch pin early_ps late_ps"
foreach clock {clk reg_clk} {
    set head "($clock ^) r "
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set name [get_full_name $pin]
        set cell [get_cells -of_objects $pin]
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL"} { error "Clock report: no instance for $name" }
        set master [$inst getMaster]
        set kind register
        if {[$master isBlock]} {
            set kind memory
        } elseif {[string match ICG* [$master getName]]} {
            set kind gate
        } elseif {[info exists port_register([$inst getName])]} {
            set kind port
        }
        set iterm [$inst findITerm [lindex [split $name /] end]]
        set branch [branch_of $iterm]
        foreach corner {slow fast} {
            with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
                error "Clock report: no arrival of $clock at $name ($corner)"
            }
            puts $out "$corner $clock $kind $branch $name $early $late"
        }
    }
}
close $out
