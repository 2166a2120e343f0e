# DML direction-of-arrival estimator, 4-lane derivative at 1.44 GHz: the limits of the
# low-power 1.44 GHz part at LANES = 4, with the throughput of 4 lanes, in a notched outline
# of its own whose side was fixed from its first placement
kind = "block"
kit = "asap7"

# Planned size for the size check, set at twice the estimate of about 54,700 cells at
# 4 lanes, because synthesis settings alone move the count by half
cells = 110000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.694

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.694
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Functional port budgets by interface
[[timing.port]]
name = ["det_*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

[[timing.port]]
name = ["steer_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports, where the functional SDC times them
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
optional = true

# Scan shift at 100 MHz: every port at 40% of its clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Neighbours' drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Macro powers for the drop analysis
[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.5, fakeram7_128x64 = 1.5 }

[routing]
top_layer = "M7"

# Outline fixed at release 3.0: S = 239.76 um from the 4-lane netlist's placed area at 62% of
# the L, the north-east quarter cut out
[[goal]]
figure = "die_area_um2"
max = 57485.0

# Throughput at 4 lanes: both figures of 8 lanes doubled
[[goal]]
figure = "bench_detection_cycles"
max = 36000

[[goal]]
figure = "bench_candidate_cycles"
max = 32

# Workload power at 1.44 GHz on the bench's workload, the drop analysis's macro powers
# included: at most the 125 mW of the low-power 1.44 GHz part
[[goal]]
figure = "power_mw"
max = 125.0
