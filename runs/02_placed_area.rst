Run 02: S from the placed cell area
===================================

Run 01 sized the die from the netlist and ended at 65.0% over the L. The
floorplan now reads the cell area A from ``PLACED_CELL_AREA`` in
``flow/config.mk``, which holds the placed area (legal, with taps, before the
clock tree) of a named earlier run. Only when that setting is empty does it
fall back to the netlist's area. The side is the core side that gives 62%
over the L, plus the core margin on both sides, rounded up to two rows::

    S = sqrt((4/3) (A + 14,767 um^2) / 0.62) + 2 x 1.08 um, in steps of 0.54 um

Here 14,767 um^2 is the LEF area of the fourteen macros. With A = 14,539 um^2
from run 01 the formula gives 253.14 um, and the die becomes 253.26 um.

The L reached 61.8%, inside the point either side of 62% that we aim for. Any
A up to 14,551 um^2 gives the same S, so the 14,471 um^2 of this run would
not move the die, and the iteration stopped here for this netlist. The extra
room took each tile down by 1 to 4 points, still well above the 45% limit.

From the floorplan check::

    utilization over the L: 61.8% (cells 14471 um2, macros 14767 um2, L core 47288 um2, target 62%)
    tile 0: (2.1, 11.3)-(72.4, 126.6) um, 16670 cells, density 50.0%
    tile 1: (108.4, 11.3)-(178.8, 126.6) um, 16817 cells, density 50.0%
    tile 2: (180.8, 11.3)-(251.1, 126.6) um, 16319 cells, density 48.2%
    tile 3: (54.7, 126.6)-(125.0, 251.9) um, 17717 cells, density 47.7%
    VIOLATION tile 1: 1165 of 1327 registers of lane 2 lie in it or the strip below

================================ ======================== ========================
figure                           run 01                   run 02
================================ ======================== ========================
S                                247.32 um                253.26 um
die area                         61,167 um^2              64,141 um^2
WNS, TNS at SS                   +18.7 ps, 0              +22.3 ps, 0
hold WNS at SS                   +7.6 ps                  +7.4 ps
utilization over the L           65.0%                    61.8%
tile densities 0 to 3            52.6, 53.4, 49.3, 51.4%  50.0, 50.0, 48.2, 47.7%
SLVT                             12.1%                    12.4%
placed cells (without taps)      85,867                   85,125
placed cell area (with taps)     14,539 um^2              14,471 um^2
================================ ======================== ========================

Lane 2 kept only 87.8% of its registers in its tile or the strip below,
against the check's 90%. Nearly all of the rest sat in the central column, 98
of them snapshot staging registers (``gen_staging``). Not checked: hold at the
fast corner, the clock tree and routing.
