Layout runs
===========

Runs 01 to 11 take dml_doa from the synthesized netlist to a legal placement
with taps, port buffers and setup repair, before the clock tree; their timing
is read at the slow corner with ideal clocks. From run 12 on, each run goes
through the clock tree, routing and the GDS, and WNS and hold are the sign-off
run's (setup at SS, hold at FF, extracted, propagated clocks) where one was
made, else the flow's own extracted timing. Slacks are in ps. The area is the
die's bounding box, S squared in um^2. Overflow counts gcell edges short of
tracks, and the DRC count is the router's.

=== ======================================= ============= ===== === ==== ======== ========= ======
run commit or state                         stage reached WNS   TNS hold overflow DRC count area
=== ======================================= ============= ===== === ==== ======== ========= ======
01  netlist dba3eec, S from the netlist     placement     +18.7 0   +7.6 not run  not run   61,167
02  as 01, S from the placed area of run 01 placement     +22.3 0   +7.4 not run  not run   64,141
03  as 02, PLACE_DENSITY 0.52               placement     +20.2 0   +7.6 not run  not run   64,141
04  as 03, CENTRAL_COLUMN 28                placement     +20.5 0   +7.2 not run  not run   64,141
05  as 03, tile blockages at 80%            placement     +20.5 0   +7.3 not run  not run   64,141
06  as 03, S from the placed area of run 03 placement     +20.2 0   +7.3 not run  not run   64,414
07  netlist f4ea741 (RTL of 592dd6c), as 06 placement     +16.1 0   +7.2 not run  not run   64,414
08  as 07, S from the placed area of run 07 placement     +19.8 0   +7.2 not run  not run   63,867
09  as 08, PLACE_DENSITY 0.60               placement     +19.6 0   +7.1 not run  not run   63,867
10  as 08, CORE_UTILIZATION 60              placement     +19.2 0   +7.2 not run  not run   66,070
11  c347063, clean checkout, make ci        placement     +19.8 0   +7.2 not run  not run   63,867
12  working tree before 2c8e892             GDS, sign-off +15.7 0   +4.8 0        0         63,867
13  4ddb4d0                                 GDS           +11.7 0   +5.6 0        0         63,867
14  e26891e, outline frozen                 GDS, sign-off +12.9 0   +5.0 0        0         63,867
15  3933df0, clean checkout, make signoff   GDS, sign-off +12.9 0   +5.0 0        0         63,867
16  17bcf3c, chains restitched by the tree  GDS, sign-off +11.6 0   +6.3 0        0         63,867
17  03656a2, clean checkout, make signoff   GDS, sign-off +11.6 0   +6.3 0        0         63,867
18  8875846, release 1.0, make signoff      GDS, sign-off +11.6 0   +6.3 0        0         63,867
19  a33c3b4 to 796ef22, ECO 1 on run 18     ECO, by group +11.6 0   +6.2 0        0         63,867
20  796ef22, release 1.1, make signoff      GDS, sign-off +11.6 0   +6.2 0        0         63,867
21  35d65b9, release 1.2, make signoff      GDS, sign-off +11.6 0   +6.2 0        0         63,867
22  2794200, release 1.3, make signoff      GDS, sign-off +11.6 0   +6.2 0        0         63,867
23  16ea2fb, release 1.3 timed at 625 ps    timing only   -60.3 -   +6.2 0        0         63,867
24  grade, 1.44 GHz settings, Vt free       GDS           +7.7  0   +7.2 1        0         63,867
25  grade, release 1.3's pins               GDS, sign-off +8.9  0   +4.8 4        0         63,867
26  grade, Vt recovery, density 0.56        GDS           +4.2  0   +4.2 5        0         63,867
27  df0daae, release 2.0, make signoff      GDS, sign-off +8.9  0   +2.9 5        0         63,867
28  release 1.4, first layout               GDS, sign-off +19.4 0   +8.4 0        0         63,867
29  7cab538, no copies in the tree builder  GDS           +10.1 0   +7.7 0        0         63,867
30  d3f4a6d, placement density 0.56         GDS           +11.7 0   +6.3 0        0         63,867
31  d3f4a6d, clean checkout, make signoff   GDS, sign-off +14.6 0   +4.1 0        0         63,867
32  622a0f8, port buffers kept, ECO         GDS, ECO      +5.2  0   +6.5 0        0         63,867
33  622a0f8, release 1.4, make signoff      GDS, sign-off +8.6  0   +6.5 0        0         63,867
34  release 3.0, first layout               GDS, sign-off +11.6 0   +8.3 0        0         57,485
35  as 34, pins committed                   GDS           +11.6 0   +8.3 0        0         57,485
36  chain ends, tile density (3 trials)     placement     +15.3 0   -    not run  not run   57,485
37  12b7bca, placement density 0.50         GDS, sign-off +19.4 0   +5.2 0        0         57,485
38  3346e15, release 3.0, make signoff      GDS, sign-off +19.4 0   +5.2 0        0         57,485
39  mend, first layouts, four releases      GDS, timing   -     -   -    0        0         both
40  36fd9eb, release 1.3.1, make signoff    GDS, sign-off +18.1 0   +7.8 0        0         63,867
41  36fd9eb, release 1.4.1, make signoff    GDS, killed   -     -   -    0        0         63,867
42  36fd9eb, release 2.0.1, own checks      GDS           -     -   -    0        0         63,867
43  ab0f274, release 3.0.1, make signoff    GDS, killed   -     -   -    0        0         57,485
44  8faa486, release 3.0.1, make signoff    GDS, sign-off +15.1 0   +4.3 0        0         57,485
45  468d4b5, release 1.3.1, make signoff    GDS, sign-off +15.3 0   +0.4 0        0         63,867
46  d22fd62, release 1.4.1, make signoff    GDS, sign-off +17.4 0   +3.6 0        0         63,867
47  d22fd62, release 2.0.1, make signoff    GDS, sign-off +5.7  0   +3.2 0        0         63,867
=== ======================================= ============= ===== === ==== ======== ========= ======

Runs 01 to 06 place the netlist with sha256 prefix dba3eec (78,723 cells),
which was synthesized from an earlier state of the RTL than commit 592dd6c.
Runs 07 to 10 place the netlist of the RTL at 592dd6c (prefix f4ea741, 78,428
cells). The records are:

- ``01_first_placement.rst``
- ``02_placed_area.rst``
- ``03_place_density.rst``
- ``04_narrow_column.rst``
- ``05_tile_blockage.rst``
- ``08_current_netlist.rst`` (runs 06 to 10)
- ``11_clean_checkout.rst``
- ``12_first_full_pass.rst`` (the first routed layout and whole sign-off run)
- ``14_frozen_outline.rst`` (runs 13 and 14)
- ``15_make_signoff.rst``
- ``16_hold_classes.rst`` (hold buffers by class, chains restitched after the tree)
- ``17_release.rst`` (runs 17 and 18, release 1.0, make signoff from a clean checkout)
- ``19_eco1.rst`` (runs 19 and 20, ECO 1 and release 1.1, make signoff from a clean
  checkout of both releases)
- ``21_spares.rst`` (run 21, spare cells and release 1.2, make signoff from a clean
  checkout)
- ``23_gap_1g6.rst`` (release 1.3's failing endpoints at 625 ps, by stage)
- ``24_grade_first.rst``, ``25_grade_pins.rst`` and ``26_grade_vt.rst`` (the
  1.6 GHz grade's three layouts, the failed ones too)
- ``27_signoff_1g6.rst`` (release 2.0, make signoff from a clean checkout, and
  the grade against release 1.3)
- ``22_eco2.rst`` (run 22, ECO 2 on the spare cells and release 1.3, make signoff from a
  clean checkout)
- ``28_lp_first.rst``, ``29_lp_no_copies.rst``, ``30_lp_density.rst`` and
  ``32_lp_port_buffers.rst`` (release 1.4's layouts, the failed ones too)
- ``31_signoff_lp.rst`` (make signoff from a clean checkout, failed on one port
  buffer) and ``33_signoff_lp.rst`` (release 1.4, make signoff from a clean
  checkout, and the revision against release 1.3)

Run 19 is the ECO in the working folder on the release database of run 18's
layout (rebuilt there byte for byte), judged by the sign-off command's frozen,
slack, electrical, clocks and structure checks; its hold figure is the
sign-off's at FF. Run 20 rebuilt release 1.0 (the same DEF as run 18) and the
ECO (the same DEF as run 19) from a clean checkout.

Run 21 rebuilt releases 1.0 and 1.1 (their final DEFs equal run 20's,
runs/20_final_def.sha256) and added the spare cells, with the stage judged
first by group in the working folder on the same plan.

Run 22 rebuilt releases 1.0 to 1.2 (their final DEFs equal run 21's,
runs/21_final_def.sha256) and made ECO 2 on the spare cells, with the stage
judged first by group in the working folder on the same cones.

Run 23 timed release 1.3's routed layout at the 1.6 GHz grade's 625 ps in
the flow's own timing; its WNS is the worst of 1,825 failing endpoints (TNS
not taken), and its hold is release 1.3's. Runs 24 to 26 lay out the grade
in the working folder (six threads); their WNS and hold are the flow's
extracted timing but for run 25, whose sign-off run left out the function
checks, and their overflow is the gcell edges left after the global
route's repair (the detailed router finished each without violation). Run
27 rebuilt releases 1.0 to 1.3 (their final DEFs equal runs 21 and 22's) and
signed off the grade, whose layout equals run 26's.

Runs 34 to 37 lay out release 3.0, the 4-lane derivative, in build/4l of the
working folder at S = 239.76 um (run 34's first placement, at S = 235.98 um
from the netlist, fixed the side). Their WNS and hold are the flow's extracted
timing but for run 37, whose sign-off run gives them; run 36's is the placed
slack of its chosen trial with ideal clocks. Run 38 rebuilt releases 1.0 to
1.4 and the grade to the final DEFs of runs 21, 22, 27 and 33 before it
signed off release 3.0. The records are ``34_4l_first.rst``,
``35_4l_pins.rst``, ``36_4l_tiles.rst``, ``37_4l_density.rst`` and
``38_signoff_4l.rst``.

Run 39 laid out releases 1.3.1, 1.4.1, 2.0.1 and 3.0.1 (the four releases
with the register-read mend) in the working folder and timed them with the
sign-off command's timing checks alone (``39_mend_layouts.rst``); its area
column stands for both outlines. Runs 40 to 43 built them on clean clones;
run 40's sign-off run failed on one item, and runs 41 and 43's were killed
for memory, so their WNS and hold are left out (``40_mend_signoff.rst``,
excerpt ``40_signoff_131.json``). ``40_final_def.sha256`` to
``43_final_def.sha256`` hold their final DEFs. Runs 44 to 47 signed off
releases 3.0.1, 1.3.1, 1.4.1 and 2.0.1 on clean clones; run 45 laid out
release 1.3.1 anew with its port buffers held through the repairs, and runs
44, 46 and 47 built the DEFs of runs 43, 41 and 42 again
(``44_mend_signoff.rst``, excerpts ``44_signoff_4l.json``,
``45_signoff_131.json``, ``46_signoff_lp.json`` and ``47_signoff_1g6.json``).
CI rebuilds the DEFs of ``45_final_def.sha256`` (release 1.3.1) and
``41_final_def.sha256`` to ``43_final_def.sha256``. The pictures
``doc/dml_doa_131.png`` (run 45), ``doc/dml_doa_lp.png``,
``doc/dml_doa_1g6.png`` and ``doc/dml_doa_4l.png`` (runs 41 to 43, whose
DEFs runs 46, 47 and 44 signed off) come from ``make 131-picture`` and the
like.

Runs 28 to 32 lay out release 1.4, the low-power revision, in the working
folder; their WNS and hold are the flow's extracted timing but for runs 28
and 31, whose sign-off runs give them, and run 32's, which are the ECO's.
Their overflow counts gcell edges short of tracks after the global route's
repair. Run 31 rebuilt releases 1.0 to 1.3 and the grade to the final DEFs of
runs 21, 22 and 27, and run 33 did so again before it signed off release 1.4.

The layout picture ``doc/dml_doa.png`` is that of release 1.3 (run 22,
``make eco2-picture``), ``doc/spares.png`` marks the spare clusters of
release 1.2, ``doc/dml_doa_1g6.png`` is the 1.6 GHz grade's (run 27,
``make grade-picture``) until run 42, after which ``doc/dml_doa_1g6.png``,
``doc/dml_doa_lp.png`` and ``doc/dml_doa_4l.png`` show releases 2.0.1, 1.4.1
and 3.0.1.

``signoff.csv`` holds the figures of run 20's sign-off runs of releases 1.0
and 1.1 (dml_doa, dml_doa_eco1), run 21's of release 1.2 (dml_doa_spare),
run 22's of release 1.3 (dml_doa_eco2), run 45's of release 1.3.1
(dml_doa_131), run 46's of release 1.4.1 (dml_doa_lp), run 47's of release
2.0.1 (dml_doa_1g6) and run 44's of release 3.0.1 (dml_doa_4l), written by
``signoff run --record`` (make signoff SIGNOFF_FLAGS=--record); the rows of
runs 27, 33 and 38 (releases 2.0, 1.4 and 3.0) are in its history.
``22_final_def.sha256``
holds release 1.3's final DEF for the DEF check, ``27_final_def.sha256``
the grade's, ``33_final_def.sha256`` release 1.4's and
``38_final_def.sha256`` release 3.0's.
``12_signoff.json``, ``14_signoff.json``, ``18_signoff.json``,
``20_signoff.json``, ``20_signoff_eco1.json``, ``21_signoff_spare.json`` and
``22_signoff_eco2.json``, ``25_signoff_1g6_partial.json`` (every check but
the function group), ``27_signoff_1g6.json`` and ``27_signoff_eco2.json``
(make signoff-1.3 after run 27), ``31_signoff_lp.json`` and
``33_signoff_lp.json``, ``38_signoff_4l.json``, ``40_signoff_131.json`` and
``44_signoff_4l.json`` to ``47_signoff_1g6.json`` are short excerpts of the
sign-off runs' report.json (verdict, figures, each check's status and its failing items),
written by ``scripts/signoff_excerpt.py``, and ``22_bench_release.json`` is
the excerpt of the release 1.3 bench on the release 1.2 RTL, which fails as
it must.

