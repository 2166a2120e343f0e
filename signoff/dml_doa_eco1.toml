include = ["signoff/dml_doa.limits.toml", "signoff/dml_doa.common.toml", "signoff/dml_doa.modes.toml"]

# Release 1.1: release 1.0 with ECO 1, whose sources make eco-source patches into a copy.
# -D source=build/eco/release_source runs the new bench on the release 1.0 RTL.
design = "$source/design.json"

[vars]
source = "build/eco/source"
layout = "build/eco/pnr"

[files]
synth = "build/eco/syn/dml_doa.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "ECO 1 is a functional change on the routed database of release 1.0"

# Targets of the ECO, from the size of its edit list (make eco writes build/eco/edits.tcl):
# 47 gates in the four new enable cones, on 137 nets that change pins.

# the 47 gates and up to 13 buffers that repair may add on the changed nets
[[goal]]
figure = "cells_added"
max = 60

# the enable logic that the new cones replace stays in place, unloaded
[[goal]]
figure = "cells_removed"
max = 0

# no cell of the release is sized
[[goal]]
figure = "cells_resized"
max = 0

# the new cells go into free sites and every start cell is locked
[[goal]]
figure = "cells_moved"
max = 0

# the 137 reconnected nets, and two nets for each repair buffer
[[goal]]
figure = "nets_rerouted"
max = 165
