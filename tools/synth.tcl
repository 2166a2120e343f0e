# Synthesis of dml_doa at the slow corner
#   gatesyn tools/synth.tcl; inputs come from the environment that tools.mk sets

set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set_thread_count $::env(THREADS)

# libraries: LVT first (units, flops, clock gates), SLVT logic, macros last
set lvt {}
foreach group {SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz AO_LVT_SS_nldm_211120.lib.gz
               OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz} {
    lappend lvt $nldm/asap7sc7p5t_$group
}
read_liberty {*}$lvt
set slvt {}
foreach group {INVBUF_SLVT_SS_nldm_220122.lib.gz AO_SLVT_SS_nldm_211120.lib.gz
               OA_SLVT_SS_nldm_211120.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz} {
    lappend slvt $nldm/asap7sc7p5t_$group
}
read_liberty {*}$slvt
set macros {fakeram_256x64 fakeram_256x128 fakeram7_128x64}
foreach macro $macros { read_liberty $nldm/$macro.lib }

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros { read_lef $platform/lef/$macro.lef }
flow_source $platform/setRC.tcl

# Only flops with a scan twin (DFFHQN to SDFH) and no cells below x1 drive. Scan flops
# come in at layout, and clock gates only where the RTL places them.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_clock_gating -off

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# A higher price on leaky twins keeps SLVT under a third of the cells (SYNTH_LEAK_PRICE, 0.1
# unless set).
set leak_price 0.1
if {[info exists ::env(SYNTH_LEAK_PRICE)]} {
    set leak_price $::env(SYNTH_LEAK_PRICE)
}
set_layout_estimate -figures [list leak_price $leak_price]
synthesize

set reports $::env(SYNTH_REPORTS)
report_results > $reports/results.txt
report_estimate > $reports/estimate.txt
report_cell_usage > $reports/cell_usage.txt
report_checks -path_count 20 > $reports/checks.txt
write_register_record $reports/registers.tsv
write_netlist $::env(SYNTH_NETLIST)
