# DML direction-of-arrival estimator, low-power revision of the 1.44 GHz part: the limits of
# the 1.44 GHz part, in the same notched outline, pins and memories, with a goal on the
# workload power
kind = "block"
kit = "asap7"

# Planned size for the size check, set at twice the estimate of about 85,000 cells,
# because synthesis settings alone move the count by half
cells = 170000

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

# Throughput at the planned 8 lanes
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

# Workload power at 1.44 GHz on the bench's workload, the drop analysis's macro powers included:
# at most 125 mW, against 165.1 mW for the 1.44 GHz part
[[goal]]
figure = "power_mw"
max = 125.0
