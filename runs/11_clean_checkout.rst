Run 11: the flow from a clean checkout
======================================

We ran ``.ci/run`` on a fresh clone of commit c347063, with an empty build
folder, an empty HOME and 8 threads. It synthesized the RTL (unchanged since
592dd6c) to the same netlist as run 07 (78,428 cells, sha256 prefix f4ea741)
and placed it with the settings of run 08. The placement came out the same as
run 08, so the layout repeats from committed files alone. The whole of
``make ci`` took 10 min 46 s.

Since run 08 the repair stage connects the supply pins of the cells that it
and the scan stitching add, and fails on any supply pin off its net. Before
that change the five scan-out buffers that stitching inserts after the power
grid had no supply connection, which no earlier step reported. The floorplan
check no longer counts a lane's snapshot staging registers among the
registers that must stay in its tile, because they are loaded once a
detection from the detection buffer and may sit anywhere on that path. Lane 7
of run 08 then passes (its staging registers were most of those outside).

From the reports of this run::

    placed_slack: setup WNS 19.76 ps, met
    worst slack min 7.23
    utilization over the L: 62.1% (cells 14463 um2, macros 14767 um2, L core 47085 um2, target 62%)
    tile 0: (2.1, 11.3)-(72.2, 126.4) um, 15937 cells, density 47.7%
    SLVT: 10925 of 85852 cells, 12.7%
    4 violations listed in signoff/pending
    Verdict: EQUIVALENT (exit 0) ... mode replace, with registers free

================================ ============ ============
figure                           run 08       run 11
================================ ============ ============
netlist                          f4ea741      f4ea741
setup WNS / TNS at SS            +19.8 / 0    +19.8 / 0
hold WNS at SS                   +7.2         +7.2
utilization over the L           62.1%        62.1%
pair tiles                       46.5-47.7%   46.5-47.7%
supply pins off their net        5 buffers    0
================================ ============ ============

The pair-tile density stays open in ``signoff/pending``. Hold at the fast
corner, the clock tree and routing were not run.
