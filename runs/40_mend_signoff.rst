Runs 40 to 43: sign-off of the four releases with the register-read mend
========================================================================

Each run is ``make signoff-<release> SIGNOFF_FLAGS=--record`` on a clean
clone with an empty build folder and home: run 40 release 1.3.1 and run 41
release 1.4.1 on commit 36fd9eb (runs 41 and 42 built release 1.3.1's layout
too, for their [frozen] sections), run 42 release 2.0.1 on 36fd9eb (layout,
views and own checks only), and run 43 release 3.0.1 on ab0f274, whose
4-lane flow 36fd9eb leaves as it was.
The layouts took 5 to 15 minutes each beside one another; a whole sign-off
run takes 40 to 80 minutes here, most of it in the gate-level bench.

The machine has 47 GB. A sign-off run holds 9 to 11 GB in its own process
and about 2.5 GB in each timing session, so three runs beside one another,
with other work, ran out of memory: the kernel killed the sign-off process
of a first run 40 (on ab0f274, after its gate-level bench, before its
faults), and later those of run 43 (after goals, before faults and record),
of the second run 40 (after equiv) and of run 41 (after grid). Their make
targets went on with the own checks, which do not need the sign-off's
report. Run 40's sign-off command then ran again on its build folder beside
run 41 (``signoff run signoff/dml_doa_131.toml --record``). No release was
signed off in these runs.

Sign-off
--------

================ ================================================================
run, release     sign-off command
================ ================================================================
40, 1.3.1        SIGNOFF FAIL: 28 checks passed (faults 9 of 9, mutants 28/30 and
                 20/20, gatesim, drc, lvs, slack, crossings), electrical failed:
                 18 ports meet logic with no buffer (reg_addr[10] to [14] and 13
                 more); excerpt runs/40_signoff_131.json
41, 1.4.1        killed for memory after grid (frozen, grid passed)
42, 2.0.1        not run
43, 3.0.1        killed for memory after goals; every check up to then passed
                 (lock, design, bench, coverage, mutants, gatesim, equiv, rtl,
                 structure, crossings, placement, macros, grid, routing, power,
                 ir, drc, lvs, corners, parasitics, slack, clocks, electrical,
                 sdc, constrained, exceptions, goals); faults and record not run
================ ================================================================

Release 1.3.1's figures from run 40: setup +18.1 ps at SS, hold +7.8 ps at FF,
165.8 mW on the workload, 78,799 cells synthesized and 95,976 placed, static
drop 2.06%, port skew 21.4 ps, 16 cycles a candidate and 12,516 a detection,
RTL bench 42.0 s.

Cause of release 1.3.1's failure: it keeps release 1.3's repair settings,
which leave the port buffers free, and its placement repair removed the
buffers of 18 reg_clk-domain inputs (as run 31's repair removed that of
reg_addr[3] in release 1.4). Run 39's first layout kept them; the settings
of 36fd9eb (density 0.56, no start on a memory) moved the placement. The
fix that releases 1.4.1 and 3.0.1 already carry is to hold every port buffer
through the repairs (KEEP_PORT_BUFFERS = 1). It was not made in this
session, because its layout and sign-off could not be finished in it.

Own checks
----------

================ ================================================================
release          own checks (make signoff-<release> and make grade-checks)
================ ================================================================
1.3.1 (run 40)   all passed: scan shift (8 chains), four-state RTL and netlist,
                 floorplan and scan on placed and routed DEF (tiles 47.8 to
                 49.0%, pending), Vt (12.4% SLVT), clock report (run by hand
                 on the same build, the make target's copy was up to date),
                 route check (+13.4 ps setup SS, +8.2 ps hold FF, no overflow,
                 no router violation), hold report (3,299 hold buffers), spare
                 check, LANES check, pins, equivalence (EQUIVALENT), bench on
                 release 1.3's RTL (reset_read alone fails); power report
                 failed for want of the sign-off's report
1.4.1 (run 41)   not run (the make target stopped with its sign-off); placed
                 floorplan check run by hand: no lane out of its tile, tiles
                 48.5 to 49.5%
2.0.1 (run 42)   all passed: grade-checks, placed check (tiles 48.8 to 49.9%),
                 pins, equivalence; SLVT 26.7%, 2,857 hold buffers
3.0.1 (run 43)   all passed: 4l-checks (scan, four-state, floorplan with
                 nothing pending, SLVT 8.2%, clock report, route check +8.4 ps
                 setup SS and +4.8 ps hold FF), placed check, pins,
                 equivalence, memory gate bench and its mutants; power report
                 failed for want of the sign-off's report
================ ================================================================

What was not run or did not finish
----------------------------------

* No release carrying the mend is signed off. Next: hold every port buffer
  in release 1.3.1 (KEEP_PORT_BUFFERS = 1), lay it out again, and run the
  four sign-off runs one at a time.
* Release 2.0.1's sign-off did not run, and release 1.4.1's own checks did
  not run.
* The power reports of releases 1.3.1 and 3.0.1 need their sign-off runs'
  reports.

Runs 44 to 47 (44_mend_signoff.rst) hold release 1.3.1's port buffers and
sign off the four releases.
