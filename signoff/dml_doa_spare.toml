include = ["signoff/dml_doa.limits.toml", "signoff/dml_doa.common.toml", "signoff/dml_doa.modes.toml"]

# Release 1.2: release 1.1 with spare cells added to its routed database. The RTL and the
# bench are release 1.1's, which make eco-source patches into a copy.
design = "$source/design.json"

[vars]
source = "build/eco/source"
layout = "build/spare/pnr"

[files]
synth = "build/eco/syn/dml_doa.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The 40 spare flops stand outside the scan chains and the clock tree, with their clock
# pins tied low, so that both stay as in release 1.1. A fix that uses one joins its clock
# pin to a leaf of the clk tree, and its own [frozen] table lists that flop under except.
[frozen]
start = "build/eco/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = ["spare_*"]
reason = "spare cells are added to the routed database of release 1.1 and change no cell of it; the spares, whose names all begin with spare_, are new cells that no function uses"

# Targets from the spare plan (make spare-plan writes build/spare/plan.txt): 89 clusters,
# 49 of 13 cells and 40 control clusters of 15, each with one tie net.

# the planned spares, no more and no fewer
[[goal]]
figure = "cells_added"
min = 1237
max = 1237

# no cell of release 1.1 is removed
[[goal]]
figure = "cells_removed"
max = 0

# no cell of release 1.1 is sized
[[goal]]
figure = "cells_resized"
max = 0

# the spares go into free sites and every start cell is locked
[[goal]]
figure = "cells_moved"
max = 0

# the 89 tie nets, and the nets that the router moves aside to reach the spares' pins: 78
# when the stage was first run on this plan (runs/21_spares.rst), with room for a few more
[[goal]]
figure = "nets_rerouted"
max = 175
