Runs 17 and 18: make signoff from a clean checkout, release 1.0
===============================================================

Run 17 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
03656a2, with an empty home folder and 8 threads, from 15:57 to 17:13. It
rebuilt every stage from synthesis to the GDS and the views, and the layout
is that of run 16, figure for figure (setup +11.628 ps, hold +6.284 ps, 14,992
um^2 of cells). Every own check passed, and the sign-off run passed every
check but one::

    FAIL  gatesim      17 of 18 items passed, 4078 s
            fail final/test=backpressure: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
    SIGNOFF FAIL dml_doa (not signed off): 27 passed; failed: gatesim

The four backpressure runs of the final netlist started at 16:27 to 16:31 and
had no verdict at 17:11, under ``patience = 2``. The test simulates about
1.1 ms (1,618,589 clk cycles in the RTL bench), and the final netlist runs at
0.38 us a second in a workload run measured at that time on this machine
(0.63 us a second in run 16's sign-off), so it needs 25 to 50 minutes. Commit
8875846 sets ``patience = 4`` and changes nothing else.

Run 18 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
8875846, started at 17:17 with an empty home folder. Its build folder is a
copy of run 17's, since the two commits differ only in the sign-off
configuration, which no stage of the flow reads. Make rebuilt the GDS merge
and the views, whose scripts were newer in the clone, and no layout stage.
It finished at 18:28, and ``make signoff`` passed. The four backpressure
runs took 1,797 to 1,980 s each (0.59 to 0.64 us a second)::

    PASS  gatesim      18 of 18 items passed, 3941 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dml_doa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SCAN PASS: 8 chains shifted 7803 bits each
    xcheck: rtl passed
    xcheck: netlist passed
    utilization over the L: 61.9% (cells 14378 um2, macros 14767 um2, L core 47085 um2, target 62%)
    4 violations listed in signoff/pending
    91409 cells, SLVT 12.0% of 91395 standard cells
    clock_summary: PASS
    route_check: route_setup_slack_slow 8.66 met
    route_check: route_hold_slack_fast 6.65 met
    regfile_report: worst setup 50.48 ps, worst hold 17.09 ps

The goals check held the die to the locked goal (``die_area_um2`` 63,867 of at
most 63,867.4 um^2), and the lock check passed against the limits copied in at
RTL freeze. The ``limits_cells`` row is gone from signoff/pending, because the
limits file's comment on ``cells`` now says what the command reads (the
planned size for its size check). The four violations are the tile-density
row of signoff/pending; nothing else failed. The record check wrote the
figures to runs/signoff.csv instead of comparing them, and
``18_signoff.json`` is the excerpt of the run's report.json.

Against run 14
--------------

================================ ============== ==============
figure                           run 14         run 18
================================ ============== ==============
verdict                          PASS           PASS
setup slack, func SS             +12.9 ps       +11.6 ps
setup slack, shift SS            +454 ps        +433 ps
hold slack, func FF              +5.0 ps        +6.3 ps
hold slack, func SS              +12.0 ps       +21.1 ps
hold slack, shift FF             +5.0 ps        +6.3 ps
hold slack, shift SS             +12.0 ps       +21.1 ps
hold buffers                     10,059         3,593
placed cells (sign-off)          97,821         91,395
cell area                        15,509 um^2    14,992 um^2
power (workload, estimate)       165.8 mW       165.1 mW
IR drop, VDD / VSS               2.09% / 1.82%  2.09% / 1.82%
wire length                      915,291 um     901,735 um
vias                             1,033,165      1,004,344
overflow (edges short)           0              0
edges over adjusted capacity     9              12
port skew (limit 34.7 ps)        16.6 ps        17.2 ps
================================ ============== ==============

The hold buffers and the causes behind them are in 16_hold_classes.rst. The
global route counts 16 edges over the adjusted capacity before its repair and
12 after it, in tile 1 (16_hold_classes.rst, Global route edges over the
adjusted capacity).

Not run or unchecked
--------------------

The sign-off command was not run with its release bars (``--release``), under
which the open tile-density row would fail. The memories' timing and power
rest on typical-only views, and both corners use one extraction rule set, so
those figures are estimates. The DRC deck ran on a sample of the die's
windows, as the command does.
