# Mapping of an ECO's cut cones onto the spare types alone
#   gatesyn tools/spare_map.tcl; SPARE_CONES, SPARE_TYPES and SPARE_MAPPED come from the environment

set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count 1

# the spares are LVT cells
set lvt {}
foreach group {INVBUF_LVT_SS_nldm_220122.lib.gz AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               SIMPLE_LVT_SS_nldm_211120.lib.gz} {
    lappend lvt $nldm/asap7sc7p5t_$group
}
read_liberty {*}$lvt

set_dont_use {*}
unset_dont_use $::env(SPARE_TYPES)

read_rtl -top spare_cones $::env(SPARE_CONES)
read_sdc $::env(SPARE_SDC)
synthesize
report_cell_usage
write_netlist $::env(SPARE_MAPPED)
