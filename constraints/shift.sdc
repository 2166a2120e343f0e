# dml_doa scan shift mode, both clocks at 100 MHz (ps, fF)

# The functional main period, which bounds the crossings: 694 ps for the 1.44 GHz part; a
# speed grade sets clk_period before it sources this file.
if {![info exists clk_period]} {
    set clk_period 694
}

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# reg_clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memories have typical views only, so they get twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_128x64}]

# scan
# Every scan flop shifts and every clock gate is held open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# neighbours' drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_clk_outside [at_mean_arrival reg_clk]

# clk ports, 40% of the period
set clk_inputs [get_ports {det_tdata[*] det_tuser[*] det_tlast det_tvalid steer_tdata[*] steer_tuser* steer_tlast steer_tvalid res_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {det_tready steer_tready res_tdata[*] res_tlast res_tvalid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 4000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# reg_clk ports, 40% of the period
set reg_clk_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[7]}]
set reg_clk_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay {*}$reg_clk_outside -max 4000 $reg_clk_inputs
set_input_delay {*}$reg_clk_outside -min 0 $reg_clk_inputs
set_output_delay {*}$reg_clk_outside -max 4000 $reg_clk_outputs
set_output_delay {*}$reg_clk_outside -min 0 $reg_clk_outputs

# clock crossing
# The register port's request and acknowledge pass through two-flop synchronizers, and its
# address, data and reset flag are held by the handshake, so these paths are bounded to one functional
# clk period, not timed. The bound is that of the functional mode because the crossing logic is
# the same.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold between unrelated clocks has no meaning across the synchronized handshake.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# asynchronous resets
# rst_n and reg_rst_n are synchronized in each domain that they reset, so they are bounded
# to one functional clk period and get no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
