# Fillers, supplies and the final database, DEF and netlist

source flow/load.tcl

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def
write_verilog $::env(RESULTS)/final.v
