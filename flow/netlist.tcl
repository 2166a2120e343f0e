# Gate netlist of the placed design

source flow/libraries.tcl
read_db $::env(INPUT_DB)
write_verilog $::env(RESULTS)/9_repair_timing.v
