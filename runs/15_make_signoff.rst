Run 15: make signoff from a clean checkout
==========================================

Run 15 is ``make signoff`` on a fresh clone of commit 3933df0, with an empty
home folder and 8 threads. It rebuilt every stage from synthesis to the GDS
and the hand-off views, ran the whole sign-off command, and then the
project's own checks. It took 45 minutes (06:03 to 06:48), of which the
sign-off run took about 33.

The layout is the same as that of run 14, figure for figure, and the record
check found every figure of runs/signoff.csv again::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dml_doa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SCAN PASS: 8 chains shifted 7803 bits each
    xcheck: rtl passed
    xcheck: netlist passed
    utilization over the L: 61.9% (cells 14378 um2, macros 14767 um2, L core 47085 um2, target 62%)
    4 violations listed in signoff/pending
    97835 cells, SLVT 11.4% of 97821 standard cells
    clock_summary: PASS
    route_check: route_setup_slack_slow 11.67 met
    route_check: route_hold_slack_fast 5.61 met
    regfile_report: worst setup 50.55 ps, worst hold 12.31 ps

The lock check was not applicable in the clone, which had nothing to compare
the limits file with; on the working copy of run 14, with the same limits
file, it passed. The four tile-density violations are the
open row of signoff/pending; nothing else failed.
