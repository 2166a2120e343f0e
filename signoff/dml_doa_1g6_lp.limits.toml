# DML direction-of-arrival estimator, low-power respin of the 1.6 GHz speed grade (40 times
# the 40 MS/s chirp sampling rate): the limits of the 1.6 GHz grade, in the same notched
# outline, pins and memories, with a goal on the workload power
kind = "block"
kit = "asap7"

# Planned size for the size check, set at twice the estimate of about 85,000 cells,
# because synthesis settings alone move the count by half
cells = 170000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.625

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.625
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

# Functional port budgets by interface, the same absolute delays as the 1.44 GHz part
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

# Macro powers for the drop analysis: 4, 2.5 and 1.5 mW at 1.44 GHz, scaled by 1.6/1.44
# and rounded up
[power]
macro_mw = { fakeram_256x128 = 4.45, fakeram_256x64 = 2.78, fakeram7_128x64 = 1.67 }

[routing]
top_layer = "M7"

# Throughput at the planned 8 lanes, in cycles as for the 1.44 GHz part
[[goal]]
figure = "bench_detection_cycles"
max = 18000

[[goal]]
figure = "bench_candidate_cycles"
max = 16

# Drop-in for the 1.44 GHz part: the same outline, S = 252.72 um
[[goal]]
figure = "die_area_um2"
max = 63867.4

# Workload power at 1.6 GHz on the bench's workload, the drop analysis's macro powers included:
# the 125 mW of the low-power 1.44 GHz part scaled by 1.6/1.44, against 185.6 mW for the grade
[[goal]]
figure = "power_mw"
max = 139.0
