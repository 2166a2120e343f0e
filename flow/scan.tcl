# Scan flops in place of plain ones; the chains are stitched after global placement

source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ASAP7's SDFH has the pins of DFFHQN, and SE and SI beside them.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_L$} [[$inst getMaster] getName] -> drive]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan: $swapped flops swapped"

set plain [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^(DFF|DHL|DLL)}]
if {[llength $plain]} {
    error "Scan: [llength $plain] registers without a scan twin remain"
}

report_design_area
write_db $::env(RESULTS)/3_scan.odb
write_def $::env(RESULTS)/3_scan.def
