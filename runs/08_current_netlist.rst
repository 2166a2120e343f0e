Run 08: the current netlist at 62%
==================================

The RTL changed after the netlist of runs 01 to 06 was made, so we
synthesized the RTL of commit 592dd6c (78,428 cells, sha256 prefix f4ea741)
and placed it with the settings of run 03. This record covers runs 06 to 10.

Run 06 took the placed area of run 03 (14,571 um^2) on the old netlist, which
raised S by one step to 253.80 um. Run 07 placed the new netlist on that die
and held 14,423 um^2 of cells, 61.5% of the L. Run 08 takes that area, which
gives S = 252.72 um and 62.1% over the L. The cell area moves by up to 1%
from one run to the next, while one 0.54 um step of S stands for about
126 um^2 of cells at this size, so further rounds would only step S up and
down. We stop here, with ``PLACED_CELL_AREA`` at 14,423 um^2 from run 07. A
second run with the settings of run 08 gave the same DEF.

Run 09 repeats run 08 at the old placement density of 0.60. Every tile is 1.4
to 2.2 points denser there, and three lanes fall under 90% of their registers
in their tiles, which confirms the change of run 03 on this netlist.

From the floorplan check and the timing report of run 08::

    die 252.720 um square, notch from (126.360, 126.360)
    utilization over the L: 62.1% (cells 14463 um2, macros 14767 um2, L core 47085 um2, target 62%)
    tile 0: (2.1, 11.3)-(72.2, 126.4) um, 15937 cells, density 47.7%
    tile 1: (108.2, 11.3)-(178.3, 126.4) um, 15676 cells, density 47.5%
    tile 2: (180.4, 11.3)-(250.6, 126.4) um, 15893 cells, density 46.5%
    VIOLATION tile 3: 1122 of 1327 registers of lane 7 lie in it or the strip below
    tile 3: (54.6, 126.4)-(124.8, 251.4) um, 18136 cells, density 47.6%
    SLVT: 10925 of 85852 cells, 12.7%
    worst slack max 19.76
    worst slack min 7.23

============================ =========== =========== =========== =========== ===========
figure                       run 06      run 07      run 08      run 09      run 10
============================ =========== =========== =========== =========== ===========
netlist                      dba3eec     f4ea741     f4ea741     f4ea741     f4ea741
CORE_UTILIZATION             62          62          62          62          60
PLACED_CELL_AREA             14,571 um^2 14,571 um^2 14,423 um^2 14,423 um^2 14,423 um^2
PLACE_DENSITY                0.52        0.52        0.52        0.60        0.52
S                            253.80 um   253.80 um   252.72 um   252.72 um   257.04 um
die area                     64,414 um^2 64,414 um^2 63,867 um^2 63,867 um^2 66,070 um^2
WNS, TNS at SS               +20.2 ps, 0 +16.1 ps, 0 +19.8 ps, 0 +19.6 ps, 0 +19.2 ps, 0
hold WNS at SS               +7.3 ps     +7.2 ps     +7.2 ps     +7.1 ps     +7.2 ps
utilization over the L       62.1%       61.5%       62.1%       61.9%       60.0%
tile 0 density               48.1%       47.0%       47.7%       49.9%       46.2%
tile 1 density               48.8%       47.1%       47.5%       48.9%       46.3%
tile 2 density               46.1%       45.8%       46.5%       48.1%       44.9%
tile 3 density               47.2%       47.1%       47.6%       49.6%       46.6%
lanes under 90% of registers none        7           7           3, 4 and 5  4, 5 and 7
SLVT                         13.1%       13.0%       12.7%       13.1%       13.0%
placed cells (without taps)  87,120      85,645      85,852      84,366      85,246
placed cell area (with taps) 14,710 um^2 14,423 um^2 14,463 um^2 14,373 um^2 14,443 um^2
============================ =========== =========== =========== =========== ===========

The tiles stay 1.5 to 2.7 points above the 45% limit, and none of the changes
we tried reaches it while the lanes stay beside their banks. At 62% over the L
the cells fill about 51% of the rows that macros and halos leave free, and the
lanes, register-file slices and bank wrappers are about 70% of all cell area.
A tile reads about 0.92 of the density around it, because the check counts the
halo rows beside its banks, so an even placement shows 46 to 48%. Holding the
tiles lower needs the rest of the L above 55%, and run 05 showed that the
lanes' own registers then leave their tiles. Run 10 placed this netlist at 60%
over the L (S = 257.04 um) and still read 46.2, 46.3, 44.9 and 46.6%, because
the lanes kept more of their cells inside the larger tiles. Reaching 45% thus
needs a lower utilization than 60% or fewer cells in the lanes, and either is
a change of the floorplan's targets.

In runs 07 and 08 lane 7 keeps only 85% of its registers in tile 3. The rest
are mostly snapshot staging registers (``gen_staging``, 129 of them in run
08) and lane products, which the placer draws out of the tile into the
central column below it. Other lanes lose the same staging registers in other
runs (lane 2 in run 02, lanes 4 and 5 in run 10), so the check's 90% rule
passes or fails on placement noise until these registers are tied to their
tile. Not checked: hold at the fast corner, the clock tree and routing. The
picture ``doc/dml_doa_placed.png`` is that of run 08.
