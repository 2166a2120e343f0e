# dml_doa functional mode (ps, fF)

# The main period: 694 ps for the 1.44 GHz part; a speed grade sets clk_period before it
# sources this file.
if {![info exists clk_period]} {
    set clk_period 694
}

# clk
create_clock -name clk -period $clk_period [get_ports clk]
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
if {![info exists scan_en_free]} {
    # Shift is off in functional operation.
    set_case_analysis 0 [get_ports scan_en]
}

# neighbours' drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_clk_outside [at_mean_arrival reg_clk]

# detection input
set det_inputs [get_ports {det_tdata[*] det_tuser[*] det_tlast det_tvalid}]
set_input_delay {*}$clk_outside -max 250 $det_inputs
set_input_delay {*}$clk_outside -min 0 $det_inputs
set_output_delay {*}$clk_outside -max 250 [get_ports det_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports det_tready]

# steering load
set steer_inputs [get_ports {steer_tdata[*] steer_tuser* steer_tlast steer_tvalid}]
set_input_delay {*}$clk_outside -max 380 $steer_inputs
set_input_delay {*}$clk_outside -min 0 $steer_inputs
set_output_delay {*}$clk_outside -max 380 [get_ports steer_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports steer_tready]

# results
set res_outputs [get_ports {res_tdata[*] res_tlast res_tvalid}]
set_output_delay {*}$clk_outside -max 330 $res_outputs
set_output_delay {*}$clk_outside -min 0 $res_outputs
set_input_delay {*}$clk_outside -max 330 [get_ports res_tready]
set_input_delay {*}$clk_outside -min 0 [get_ports res_tready]

# scan chains, 40% of clk
set scan_clk_budget [expr {round(0.4 * $clk_period)}]
set scan_clk_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max $scan_clk_budget $scan_clk_inputs
set_input_delay {*}$clk_outside -min 0 $scan_clk_inputs
set_output_delay {*}$clk_outside -max $scan_clk_budget $scan_clk_outputs
set_output_delay {*}$clk_outside -min 0 $scan_clk_outputs

# register port
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_clk_outside -max 4000 $reg_inputs
set_input_delay {*}$reg_clk_outside -min 0 $reg_inputs
set_output_delay {*}$reg_clk_outside -max 4000 $reg_outputs
set_output_delay {*}$reg_clk_outside -min 0 $reg_outputs

# scan chain 7, 40% of reg_clk
set_input_delay {*}$reg_clk_outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$reg_clk_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_clk_outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_clk_outside -min 0 [get_ports {scan_out[7]}]

# clock crossing
# The register port's request and acknowledge pass through two-flop synchronizers, and its
# address, write data, read data and the clk side's reset flag are held by the handshake, through
# a clk reset too, so these paths are bounded to one clk period, not timed.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold between unrelated clocks has no meaning across the synchronized handshake.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# asynchronous resets
# rst_n and reg_rst_n are synchronized in each domain that they reset, so they are bounded
# to one clk period and get no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
