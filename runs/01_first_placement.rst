Run 01: first placement
=======================

This is the first run of the flow through placement, on the netlist with
sha256 prefix dba3eec. The floorplan sized the die from the netlist's cell
area, 13,635 um^2 with every flop counted at the area of its scan twin, which
gave S = 247.32 um. Timing closed at the slow corner, but the check found the
L too full and every pair tile above its density limit.

S is meant to give 62% over the L for the placed design (legal, with taps,
before the clock tree), not for the netlist. Placement adds taps, port
buffers and repair buffers, so the legal design held 14,539 um^2 of cells and
the L came out at 65.0%. Run 02 sizes S from the placed area.

From the floorplan check and the timing report::

    utilization over the L: 65.0% (cells 14539 um2, macros 14767 um2, L core 45078 um2, target 62%)
    tile 0: (2.1, 11.3)-(70.4, 123.7) um, 16431 cells, density 52.6%
    tile 1: (106.4, 11.3)-(174.8, 123.7) um, 16562 cells, density 53.4%
    tile 2: (176.8, 11.3)-(245.2, 123.7) um, 15517 cells, density 49.3%
    tile 3: (53.7, 123.7)-(122.1, 246.0) um, 17631 cells, density 51.4%
    SLVT: 10362 of 85867 cells, 12.1%
    worst slack max 18.72
    worst slack min 7.60

================================ =============
figure                           run 01
================================ =============
S                                247.32 um
WNS, TNS at SS                   +18.7 ps, 0
hold WNS at SS                   +7.6 ps
utilization over the L           65.0%
tile densities 0 to 3            52.6, 53.4, 49.3, 51.4%
SLVT                             12.1%
placed cells (without taps)      85,867
placed cell area (with taps)     14,539 um^2
================================ =============

Not checked in this run: hold at the fast corner, the clock tree and routing.
