include = ["signoff/dml_doa.limits.toml", "signoff/dml_doa.common.toml", "signoff/dml_doa.modes.toml"]

# Release 1.3: release 1.2 with ECO 2, made in metal on its spare cells. make eco2-source
# patches the RTL and the bench into a copy; -D source=build/eco2/release_source runs the
# new bench on the release 1.2 RTL.
design = "$source/design.json"

[vars]
source = "build/eco2/source"
layout = "build/eco2/pnr"

[files]
synth = "build/eco2/syn/dml_doa.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# ECO 2 wires 16 spare cells of release 1.2 into the changed cones (make eco2-map writes
# build/eco2/spares_used.txt) and routes only the nets whose pins change, on M2 to M4. The
# spare flop that becomes GRID_FAULT joins a leaf of the clk tree, and CTRL.RUN's register
# and bit 4 of the read data take new next states, so those cells are listed under except.
[frozen]
start = "build/spare/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree", "logic"]
# Held: every layer that the fix leaves as it was. M1 changes by the pads of the vias onto the
# reconnected pins, all of which are on M1. V4 and M5 change where the router moves the via
# down to bit 4 of the read data to meet its new driver, and at one neighbour that it moves
# aside; M6 loses one min-area patch of that net (run 22).
layers = ["V5", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["spare_014_sdfhx1_0", "u_csr.run_q$_DFFE_PP_", "u_csr.rdata_q[4]$_DFF_P_"]
reason = "ECO 2 is a functional change made in metal on the spare cells of release 1.2, whose base layers count as made"

# Goals from the plan (doc/plan.rst, ECO 2), set before the stage first ran.

# a metal-only change adds, removes, sizes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the 38 nets whose pins change (16 new, 8 tie nets, 2 old next states and 12 nets that gain
# a load), and one net moved aside for each, above the 0.88 of release 1.2's spare stage
[[goal]]
figure = "nets_rerouted"
max = 76

# Deliberate faults of the new logic, each a change to the RTL patch that the bench must catch
[[fault]]
patch = "tests/faults/grid_fault_never_set.patch"
build = "make eco2-source"
fails = "bench"

[[fault]]
patch = "tests/faults/grid_fault_run_kept.patch"
build = "make eco2-source"
fails = "bench"

[[fault]]
patch = "tests/faults/grid_fault_start_kept.patch"
build = "make eco2-source"
fails = "bench"

[[fault]]
patch = "tests/faults/grid_fault_beats_start.patch"
build = "make eco2-source"
fails = "bench"

[[fault]]
patch = "tests/faults/grid_fault_beats_write.patch"
build = "make eco2-source"
fails = "bench"

[[fault]]
patch = "tests/faults/grid_fault_reset_kept.patch"
build = "make eco2-source"
fails = "bench"
