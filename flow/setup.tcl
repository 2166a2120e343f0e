# Netlist, libraries and constraints into the first database

source flow/libraries.tcl

set lef $::env(PLATFORM_DIR)/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(MACROS) {
    read_lef $lef/$macro.lef
}

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
report_design_area

write_db $::env(RESULTS)/1_setup.odb
