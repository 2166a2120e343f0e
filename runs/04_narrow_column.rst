Run 04: wider tiles and a narrower central column
=================================================

The pair tiles were sized for about 1,700 um^2 of cells, but the lanes,
register-file slices and bank wrappers of a tile come to about 2,550 um^2 at
placement. We tried giving the tiles room from the central column.

The column holds the reduction tree (398 um^2 placed in run 02), the
accumulators (95), the coefficient unit (84), the sequencer (365) and the
result-queue wrappers (224), 1,166 um^2 in all, and the two queue macros at
its south end, which take about 887 um^2 with their halos. The column's rows
are C - 2 um wide between the bank halos and 115.3 um high, so at the
placement density of 0.52 it needs (C - 2) x 115.3 - 887 >= 1,166 / 0.52, or
C >= 29.1 um. We set ``CENTRAL_COLUMN`` to 28 um, which makes the tiles
74.4 um wide instead of 72.4 um.

The tiles did not get lighter. The column's own cells that no longer fitted
moved into tiles 0 and 1, and the narrower west part of the north-west arm
pushed more of the detection ingress into tile 3. Lane 3 also fell under the
check's 90% of registers in its tile.

From the floorplan check::

    tile 0: (2.1, 11.3)-(74.4, 126.6) um, 16743 cells, density 48.0%
    tile 1: (104.4, 11.3)-(176.8, 126.6) um, 17020 cells, density 47.7%
    tile 2: (178.8, 11.3)-(251.1, 126.6) um, 16325 cells, density 46.2%
    tile 3: (52.7, 126.6)-(125.0, 251.9) um, 18564 cells, density 48.0%
    VIOLATION tile 1: 1137 of 1327 registers of lane 3 lie in it or the strip below

================================ ======================== ========================
figure                           run 03                   run 04
================================ ======================== ========================
CENTRAL_COLUMN                   34 um                    28 um
WNS, TNS at SS                   +20.2 ps, 0              +20.5 ps, 0
hold WNS at SS                   +7.6 ps                  +7.2 ps
utilization over the L           62.0%                    62.1%
tile densities 0 to 3            47.9, 47.9, 45.9, 47.1%  48.0, 47.7, 46.2, 48.0%
cells in the central column      1,444 um^2               1,107 um^2
SLVT                             12.4%                    12.2%
placed cells (without taps)      85,993                   85,922
placed cell area (with taps)     14,571 um^2              14,595 um^2
================================ ======================== ========================

With the placement even, a change of geometry only moves the same density
from one part of the L to another. The column stays at 34 um, where its own
units fill about 42% of its rows and the control and status registers
(``u_csr``), the register port and the steering loader take the rest. Not
checked: hold at the fast corner, the clock tree and routing.
