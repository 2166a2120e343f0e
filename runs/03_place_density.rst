Run 03: placement density near the average
===========================================

After run 02 the tiles still held 48 to 50% while the south strip held only
22% of its free area. The global placer's target density was 0.60, but the
cells need only 0.494 of its free area at this S, as the placement log of run
02 reports. The placer spreads cells only until no bin is above the target, so
every unit stayed packed near 60% around its own connections and the edges of
the L were left empty. The lanes, which hold about 70% of the cell area,
filled their tiles at that density.

We set ``PLACE_DENSITY`` to 0.52, the needed density with 5% added for the
cells that the timing-driven placer and the later repair insert (the cell
area grew by 2.5% from global placement to the legal design in run 02). The
placement is now nearly even, and the strip took 1,064 um^2 of cells against
624 um^2 before. Of these, 650 um^2 belong to the register-file slices of the
south tiles, whose registers the check allows in the strip below their tile.

From the floorplan check::

    utilization over the L: 62.0% (cells 14571 um2, macros 14767 um2, L core 47288 um2, target 62%)
    tile 0: (2.1, 11.3)-(72.4, 126.6) um, 16060 cells, density 47.9%
    tile 1: (108.4, 11.3)-(178.8, 126.6) um, 16498 cells, density 47.9%
    tile 2: (180.8, 11.3)-(251.1, 126.6) um, 15651 cells, density 45.9%
    tile 3: (54.7, 126.6)-(125.0, 251.9) um, 17500 cells, density 47.1%

================================ ======================== ========================
figure                           run 02                   run 03
================================ ======================== ========================
PLACE_DENSITY                    0.60                     0.52
S                                253.26 um                253.26 um
WNS, TNS at SS                   +22.3 ps, 0              +20.2 ps, 0
hold WNS at SS                   +7.4 ps                  +7.6 ps
utilization over the L           61.8%                    62.0%
tile densities 0 to 3            50.0, 50.0, 48.2, 47.7%  47.9, 47.9, 45.9, 47.1%
SLVT                             12.4%                    12.4%
placed cells (without taps)      85,125                   85,993
placed cell area (with taps)     14,471 um^2              14,571 um^2
lanes under 90% of registers     lane 2                   none
================================ ======================== ========================

Counted from the placed DEF over the rows that are free of macros and their
2 um halos, run 03 holds 50 to 53% in the tiles, 50% in the central column,
51% in the west part of the north-west arm and 47% in the strip. The tiles
read lower in the check because it counts the halo rows beside the banks as
tile area, about 8% of each tile. An even placement therefore shows in the
check at about 0.92 of its density, here 47%, and the four tiles can only get
below that if the rest of the L is denser than they are.

Lane 2 now keeps 90.4% of its registers, just above the check's limit. Not
checked: hold at the fast corner, the clock tree and routing.
