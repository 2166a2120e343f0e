Run 36: chain ends and tile density
===================================

Settings: run 35's with the stitch's first-stage search through buffers and
inverters (flow/scan_chains.tcl), then three placements for the tile density.

The stitch now follows D through buffers and inverters before it judges a
flop a synchronizer's first stage. After it, the eight chains of the routed
layout end on ordinary flops (chain 5 on a steering bank's read register,
chain 7 on u_reg_port.pin_req_q), and the sign-off's crossings check passed
on run 37. The chain ends of releases 1.0 to 1.4 have no first stage behind a
buffer or inverter, so their stitch does not change (make signoff's DEF
checks show it).

The design review (D4-2) asked for the 45% tile density at placement before
the item is left open. Three placements in the fixed outline:

=================================== ============ ============ ============
figure                              density 0.56 column 26 um density 0.50
=================================== ============ ============ ============
tile 0                              46.3%        47.6%        44.9%
tile 1                              47.8%        49.0%        44.6%
tile 2                              44.1%        41.7%        43.4%
tile 3                              44.1%        45.3%        44.6%
utilization over the L              61.7%        61.8%        61.8%
lanes in their tiles                yes          yes          yes
placed, SS, ideal clocks            +22.8 ps     not read     +15.3 ps
=================================== ============ ============ ============

The rows outside the memories average 42%, and at a target of 0.56 the placer
packs the tiles toward it and leaves the strip and the arms' edges thinner. A
narrower column widens the tiles, but its cells then spill into tiles 0 and 1.
A target of 0.50 spreads the tiles toward the average, so the derivative takes
it (flow/4l.mk) and its floorplan check runs with nothing pending.
