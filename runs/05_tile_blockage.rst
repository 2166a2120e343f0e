Run 05: tiles held below the rest of the L
==========================================

Runs 03 and 04 showed that an even placement reads as about 47% in the tiles
at 62% over the L. To test whether the tiles can be held lower, we put a
partial placement blockage over each tile box before global placement
(``create_blockage -max_density``) with the target density back at 0.60.
The placer reads a blockage's density as a share of its own target, so 80%
holds the tiles at 0.48 of their free rows while the rest of the L may fill
to 0.60. The legalizer reads the same blockages as full ones and found no room in the
first attempt, so the blockages were removed again at the end of global
placement.

The tile figures then met the limit, or nearly, but the lanes paid for it.
Each tile gave up 140 to 210 um^2 of cells, and the placer moved whole
register-file rows over the bank ends into the central column and the
north-west arm. Lane 1 kept only 903 of its 1,327 registers in its tile, and
318 register-file row registers of it ended in the column. The column, the
west part of the north-west arm and the strip rose to 57 to 59% of their
free rows, which is the crowding the tile limit is meant to avoid, only in
another place.

From the floorplan check::

    tile 0: (2.1, 11.3)-(72.4, 126.6) um, 15588 cells, density 44.0%
    VIOLATION tile 0: 903 of 1327 registers of lane 1 lie in it or the strip below
    VIOLATION tile 1: 1157 of 1327 registers of lane 2 lie in it or the strip below
    tile 1: (108.4, 11.3)-(178.8, 126.6) um, 15701 cells, density 45.3%
    VIOLATION tile 2: 1190 of 1327 registers of lane 4 lie in it or the strip below
    tile 2: (180.8, 11.3)-(251.1, 126.6) um, 15174 cells, density 43.4%
    tile 3: (54.7, 126.6)-(125.0, 251.9) um, 16751 cells, density 43.9%

================================ ======================== ========================
figure                           run 03                   run 05
================================ ======================== ========================
tile blockages                   none                     80% of 0.60
WNS, TNS at SS                   +20.2 ps, 0              +20.5 ps, 0
hold WNS at SS                   +7.6 ps                  +7.3 ps
utilization over the L           62.0%                    62.2%
tile densities 0 to 3            47.9, 47.9, 45.9, 47.1%  44.0, 45.3, 43.4, 43.9%
lanes under 90% of registers     none                     1, 2 and 4
SLVT                             12.4%                    12.8%
placed cells (without taps)      85,993                   86,788
placed cell area (with taps)     14,571 um^2              14,631 um^2
================================ ======================== ========================

The blockages break the floorplan's rule that every bank stands next to the
lanes it feeds, so they were taken out of the flow and no run after this one
uses them. Not checked: hold at the fast corner, the clock tree and routing.
