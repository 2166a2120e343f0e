# Worst setup and hold slack at each interface's ports, in one mode at one corner

source flow/load_corner.tcl

set interfaces {
    det {det_*}
    steer {steer_*}
    res {res_*}
    reg {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}
    reset {rst_n reg_rst_n}
    scan {scan_in* scan_out* scan_en}
}

set out [open $::env(INTERFACES_OUT) w]
puts $out "corner $corner constraints $::env(CONSTRAINTS)"
foreach {interface patterns} $interfaces {
    set ports [get_ports $patterns]
    foreach direction {input output} {
        set chosen [lmap port $ports { if {[get_property $port direction] ne $direction} continue; set port }]
        if {![llength $chosen]} continue
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach delay {max min} {
            set paths [find_timing_paths $side $chosen -path_delay $delay -group_path_count 1 -sort_by_slack]
            if {![llength $paths]} {
                puts $out "$interface $direction $delay none"
                continue
            }
            set path [lindex $paths 0]
            set slack [get_property $path slack]
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
            puts $out [format "%s %s %s %.2f %s %s" $interface $direction $delay $slack $start $end]
        }
    }
}
close $out
