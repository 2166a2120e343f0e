# Gate netlists of the final layout, without and with supply pins

set_thread_count $::env(THREADS)
source flow/libraries.tcl
read_db $::env(INPUT_DB)
write_verilog $::env(VERILOG_OUT)
write_verilog -include_pwr_gnd $::env(VERILOG_PG_OUT)
