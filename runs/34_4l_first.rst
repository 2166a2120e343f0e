Run 34: the 4-lane derivative's first placements and layout
============================================================

Settings: release 1.4's (flow/lp.mk) at LANES = 4 in build/4l, the pin placer
instead of release 1.3's pins, eight threads in the working build folder.

Synthesis at LANES = 4 gives 58,699 cells (the plan's estimate 54,700; release
1.4 79,090), 14 of them memories, with 11.3% SLVT. The first placement sized
the die from the netlist (10,595 um^2 of cells, S = 235.98 um) and came out at
63.5% over the L, with the lanes in the wrong tiles::

    VIOLATION [floorplan_tiles] tile 0: 5 of 1795 registers of lane 0 lie in it or the strip below
    VIOLATION [floorplan_tiles] tile 2: 0 of 1795 registers of lane 2 lie in it or the strip below
    VIOLATION [floorplan_tiles] tile 3: 1370 of 1795 registers of lane 3 lie in it or the strip below

Lanes 0 and 2 had swapped tiles (lane 0's registers around x = 143 to 192 um,
lane 2's around 40 to 69 um), although the start places put every lane between
its banks. The cause is the start: each unit's cells start spread over its
box, and at 4 lanes the tile boxes hold room enough that the cells that start
on the banks lift the start's density overflow to 0.54. Above one half the
placer keeps little of the start's order. The lanes are tied to each other by
their snapshot staging registers, which share the detection buffer's read
nets (256 four-pin nets), so a loosened lane drifts along them. Without
timing-driven placement the lanes swapped as well, so timing was not the
cause. With no cell starting on a memory (START_OFF_MACROS = 1) the overflow
starts at 0.49 and every lane stays between its banks.

That placement used A = 11,403 um^2 of cells with taps, legal and before the
tree, 63.8% over the L. S = sqrt((4/3)(A + 14,767)/0.62) + 2.16 um gives
239.76 um, and flow/4l.mk holds PLACED_CELL_AREA = 11403 from here on.

=================================== ===============================================
figure                              run 34 at S = 239.76 um
=================================== ===============================================
utilization over the L              61.7% at placement
placed, SS, ideal clocks            +22.8 ps setup (R1 read into a partial product)
placed floorplan check              lanes in their tiles; tiles 46.3, 47.8, 44.1
                                    and 44.1%
global route                        +8.2 ps setup after repair, no gcell edge
                                    short of tracks
routed, flow's extracted timing     setup +11.6 ps SS, hold +8.3 ps FF
ECO stage                           no swap
wire length (global route)          988,572 um
sign-off (stopped after lvs)        crossings failed; size, structure, placement,
                                    design, grid, equiv, bench, coverage, macros,
                                    electrical, parasitics, corners, slack and lvs
                                    passed
=================================== ===============================================

The crossings check failed on two scan chains that end on a synchronizer's
first stage::

    fail synchroniser/rst_n: reg_rst_n to u_reg_reset_sync.u_sync.sync_stage1_q: stage 1 of 2 ... feeds scan_out[7], ...
    fail synchroniser/u_reg_port.handshake_q: ... u_reg_port.u_request_sync.sync_stage1_q ... feeds scan_out[5], ...

The stitch moves first stages away from a chain's end, but it found them by
D's driver alone, and here one stage sits behind reg_rst_n's port buffer and
the other behind an inverter (run 36). The pin places of this layout are
committed as flow/pin_places_4l.tcl (run 35). The sign-off run was stopped
after lvs, since the layout was to change.
