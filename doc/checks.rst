Verification and checks
=======================

dml_doa is verified against a Python reference model of its arithmetic and
schedule, by a self-checking testbench on the RTL, and on the built layout by
the ``signoff`` command. Beside these, the project runs checks of its own on
the model, the netlists and the layout, which hold the design to the
specification's targets and to what the flow must produce. Two make targets
run them: ``make ci`` for every change, and ``make signoff`` for a whole run
to the hand-off views.

Running
-------

CI runs ``make ci`` through ``.ci/run``. After the model's checks it starts
the sign-off command's function check of release 1.3.1, the 1.6 GHz grade's
own CI steps (release 2.0.1), those of the low-power revision (release
1.4.1) and those of the 4-lane derivative (release 3.0.1), and runs release
1.3.1's flow beside them, since none reads what another writes. The flow
stops at its first failure, and CI fails at the end if the flow, the
function check, the grade, the revision or the derivative failed. The flow
takes 5 threads, the grade 3, the revision 3 and the derivative 4, within
the machine's 15 cores; the function check's 4 jobs run in the first
minutes, while the layouts are in synthesis. The thread count does not
change a layout (run 29). The steps are these.

1. The model's self-checks and the slot check.
2. The case generator, whose output must equal tests/cases byte for byte.
3. ``signoff run signoff/dml_doa_131.toml --only
   lock,design,bench,mutants,coverage`` on release 1.3.1's patched sources,
   beside steps 7 to 13.
4. The grade (``make ci-grade``), beside steps 7 to 13: its sources at
   0.625 ns, synthesis and placement, ``signoff run
   signoff/dml_doa_1g6.toml --early`` on its placed DEF, its placed slack,
   the clock tree, routing, the spare cells and the ECO of threshold swaps
   to its final layout, the floorplan and scan check on its placed DEF (the
   SLVT share judged on the final cells, since the grade recovers Vt after
   its last repair), its route check and pins check, the equivalence check
   of its final netlist and its DEF check.
5. The low-power revision (``make ci-lp``), beside steps 7 to 13: its
   sources, ``signoff run signoff/dml_doa_lp.toml --only
   lock,design,bench``, the memory clock gate bench and its two broken
   gates, synthesis and placement, ``signoff run --early`` on its placed
   DEF, its placed slack and the floorplan and scan check on its placed
   DEF, the clock tree, routing, the spare cells and the ECO of threshold
   swaps to its final layout, its route check and pins check, the
   equivalence check of its final netlist and its DEF check.
6. The 4-lane derivative (``make ci-4l``), beside steps 7 to 13: its
   sources at LANES = 4, synthesis and placement, ``signoff run
   signoff/dml_doa_4l.toml --early`` on its placed DEF, the floorplan and
   scan check on its placed DEF with nothing pending, its placed slack,
   ``signoff run signoff/dml_doa_4l.toml --only lock,design,bench`` (the
   bench at 4 lanes), the clock tree, routing, the spare cells and the ECO
   of threshold swaps to its final layout, its route check and pins check,
   the equivalence check of its final netlist and its DEF check.
7. Release 1.3.1's synthesis at full size, placement, the clock tree, global
   and detailed routing, the spare cells, the ECO of threshold swaps and the
   GDS (``make ci-131``).
8. The floorplan and scan check on the placed design, and
   ``signoff run --early`` on its DEF.
9. The placed slack, then the route check, which times the final layout at
   SS and FF on extracted parasitics and fails on overflow, a router
   violation or negative slack that signoff/pending does not list, and the
   pins check against flow/pin_places.tcl.
10. The Vt mix of the final netlist.
11. The four-state reset check on the RTL and the synthesized netlist, and
    the LANES elaboration check.
12. The scan shift simulation on the final netlist.
13. The equivalence check of the final netlist with the patched RTL, and the
    final DEF against the checksum of the signed-off one (``make
    131-def-check``).

A DEF check compares a release's final DEF with the checksum of the DEF
that its sign-off run judged (runs/45_final_def.sha256 for release 1.3.1,
runs/41_final_def.sha256 for 1.4.1, runs/42_final_def.sha256 for 2.0.1 and
runs/43_final_def.sha256 for 3.0.1, whose DEFs runs 46, 47 and 44 signed
off; runs/44_mend_signoff.rst). A DEF that equals a recorded one byte for
byte has the same cells, connections and wires, so it has the netlist,
routing and timing that the run's checks saw; CI builds the four releases
at other thread counts than those runs.

Releases 1.0 to 1.3 (release 1.0's flow on rtl/, ECO 1, the spare stage and
ECO 2's metal change) are no longer built by CI or ``make signoff``. Their
make includes, patches and scripts stay in the tree, because releases 1.3.1
and later stack on ECO 1's and ECO 2's patches and take the spare stage. At
commit 1a007f1 ``make signoff`` rebuilt them to the DEFs that runs 21 and 22
signed off, and ``make ci`` ran ECO 2's flow and checks.

On a clean checkout with an empty home and the machine to itself, at
THREADS=8, ``.ci/run`` passed in these times.

=========== ================================================= =========
commit      CI                                                minutes
=========== ================================================= =========
089cf98     release 1.2, every step in turn                   30.1
4911103     ECO 2's steps added and the DEF check in place    37.8
            of the earlier releases' own checks
d1a71c7     the function check beside the flow, and the       23.9
            release 1.1 bench left out
2a2599c     release 1.3's CI with the grade's limits copied   8.6
            in, timed again on the day of run 27
6236f1b     the 1.6 GHz grade beside the flow, the function   8.5
            check at 4 jobs, release 1.3's DEF and the pins
            in the DEF check
b3c5da0     the same, timed again at the start of release     9.0
            1.4's work
fde11b4     release 1.4 beside the flow and the grade (flow   10.1
            8 threads, grade 3, revision 4), the grade's
            placed check
51bcc6f     release 3.0 beside the flow, the grade and        9.8
            release 1.4 (flow 5 threads, grade 3, revision 3,
            derivative 4)
9b390e2     releases 1.3.1, 1.4.1, 2.0.1 and 3.0.1 with the   17.5
            register-read mend: release 1.3.1's flow in place
            of the ECO 2 chain, the derivative's bench
            (``--only lock,design,bench`` at 4 lanes), the
            four DEF checks
830007b     the same, documents only changed                  14.8
=========== ================================================= =========

At 4911103 the function check took 11.3 minutes (its mutants 10.6), the flow
to the GDS 5.5, the early check 5.2, the release 1.1 and 1.3 benches 3.9 and
4.9, the DEF check's rebuild of ECO 1 and the spares 2.3, and ECO 2 with its
three checks 3.9. At d1a71c7 the function check ended 11 minutes into the
run, while the flow was in its early check.

The machine ran the steps two to three times faster on the day of run 27
than when the first three rows were timed, so release 1.3's CI was timed
again that day (2a2599c, which adds only the grade's locked limits, since
without them the lock check fails): 8.6 minutes. With the grade beside the
flow (6236f1b) CI took 8.5 minutes: the 1.44 GHz flow reached its GDS after
2.4 minutes and ended with ECO 2's equivalence check at 8.5, the function
check ended at 6.4, and the grade's steps at 6.3 (its placement at 0.9,
its early check at 3.1, its final layout at 5.6). The grade's steps end
before the flow's, so they add nothing to the time, and no check was left
out for them.

With release 1.4 beside them (fde11b4), CI took 10.1 minutes: the 1.44 GHz
flow reached its GDS after 3.3 minutes and ended with ECO 2's equivalence
check at 10.0, the function check ended at 7.3, the grade's steps at 8.4
and the revision's at 10.2 (its final layout after the ECO at 9.4, its
equivalence check last). The revision's steps end with the flow's, and the
four share the 15 cores, so the flow itself took about a minute longer than
at b3c5da0. No check was left out.

With release 3.0 beside them (51bcc6f), CI took 9.8 minutes: the
derivative's steps ended after 6.6 minutes (its final layout with the ECO and
its equivalence check last), the function check at 6.4, the grade's steps at
7.6 and release 1.4's at 9.7, and the flow, at 5 threads in place of 8,
ended with ECO 2's equivalence check at 9.8. The derivative's final DEF
equalled run 38's at 4 threads. No check was left out, and the four layouts
and the function check share the 15 cores.

With the mended releases (9b390e2, on a clean clone with an empty home and
nothing else running), CI took 17.5 minutes: the
derivative's steps ended after 14.2 minutes, its bench run at 4 lanes
taking 3.4 of them (202 s, of which the simulations 56 s), the function
check at 14.8 (its bench 451 s, of which the simulations 54 s), the grade's
steps at 15.8 and release 1.4.1's at 17.6, last. Every release's final DEF
equalled its signed-off one. The bench simulations took 54 s here, beside
the layouts, against 36 s in run 45 alone. How much of the growth from 9.8
minutes comes from release 1.3.1's whole flow in place of ECO 2's chain,
from the derivative's bench and from the machine's load on the day was not
measured apart.
Timed again on a clean clone of 830007b (documents only beyond 9b390e2),
alone, CI passed in 14.8 minutes, so runs of the same steps vary by some
three minutes here.

``make signoff`` runs outside CI. It signs off the four releases in turn
(``make signoff-1.3.1``, ``make signoff-1.4.1``, ``make signoff-2.0.1`` and
``make signoff-3.0.1``) and then runs their DEF checks (``make
def-checks``). Each release's target builds its layout and its views, runs
the whole sign-off command on its configuration (signoff/dml_doa_131.toml,
dml_doa_lp.toml, dml_doa_1g6.toml and dml_doa_4l.toml), the own checks on
its final layout (scan shift, four-state, floorplan and scan, Vt, clock
report, route check, hold report and spare check), the floorplan and scan
check on its placed DEF, its pins check and its equivalence check. Release
1.3.1 adds its power report, the LANES elaboration check and the bench on
release 1.3's RTL, where the register-read run alone must fail (``make
131-bench-release``); release 1.4.1 the memory clock gate bench with its
broken gates; release 3.0.1 its power report and that bench on its
wrappers. Releases 1.4.1 and 2.0.1 first build release 1.3.1's layout,
whose pins, pin order and outline their [frozen] sections hold. Every step
runs even when one before it failed, and the target fails at the end if any
of them failed or the sign-off run did not pass. A whole sign-off run needs
up to about 45 GB in its faults check, which compiles nine fault benches at
once beside the run's own 8 to 12 GB, so on the 47 GB machine the releases
are signed off one at a time, as ``make signoff`` does, or with swap
(runs/44_mend_signoff.rst).

``make views`` writes the hand-off views of release 1.3.1 into
build/131/views/ (the GDS is build/131/eco_timing/pnr/final.gds): the LEF
abstract, the Liberty models at SS and at FF, each written in a session of
its own with that corner alone and compared with flat timing at ports of
each interface, the final netlist, the SPEF of each corner, the SDC of each
mode, the worst slack at each interface and the register-file report.
``make views-lp``, ``make views-1g6`` and ``make views-4l`` write the same
views of the other releases into build/lp/views/, build/1g6/views/ and
build/4l/views/, and ``make 131-picture``, ``make lp-picture``, ``make
grade-picture`` and ``make 4l-picture`` draw their layouts. The tools behind
each step are listed in the tools document (Tools, section Versions and
steps).

ECO 1
-----

The release's RTL, bench and layout stages stay as they were at release 1.0,
so ``make`` still rebuilds its database, and the lock holds rtl/ as at v1.0.
eco/rtl.patch and eco/tests.patch change a copy: ``make eco-source`` copies
rtl/, tb/ and design.json to build/eco/source/, applies both patches and
points the copy's design description at its files. The sign-off
configuration signoff/dml_doa_eco1.toml reads that copy, the patched
synthesis (build/eco/syn/) and the ECO layout (build/eco/pnr/), with the
release's limits, modes and crossings (signoff/dml_doa.common.toml), a
[frozen] table on the release DEF and goals on the size of the change.
``-D source=build/eco/release_source`` runs it on a copy with the test patch
alone, where the two new runs must fail.

The ECO's stages are in flow/eco.mk: patched synthesis, the edit list
(scripts/eco_cones.py, build/eco/edits.tcl), flow/eco_place.tcl, and the
release's detailed-route and finish scripts on the ECO folder. runs/19_eco1.rst
gives what the change touched.

Spare cells
-----------

Release 1.2 keeps the RTL, bench and design description of release 1.1, so
signoff/dml_doa_spare.toml reads the same patched copy and synthesis, with
the spare layout (build/spare/pnr/) and a [frozen] table on the release 1.1
DEF that keeps ports, pins, pin order, outline, clock tree, placement and
logic, with the spares (spare\_*) excepted. Its goals are the planned number
of cells added, none removed, resized or moved, and the tie nets with the
nets that the router moves aside. The stage is in flow/spare.mk: the plan
(scripts/spare_plan.py, build/spare/plan.txt), flow/spares.tcl, and the
release's detailed-route and finish scripts on the spare folder.
runs/21_spares.rst gives what it added.

ECO 2
-----

eco/grid_fault_rtl.patch and eco/grid_fault_tests.patch stack on ECO 1's
patches: ``make eco2-source`` applies all four to a copy in
build/eco2/source/, and ``-D source=build/eco2/release_source`` runs
signoff/dml_doa_eco2.toml on a copy with the release 1.2 RTL and the new
bench, where the grid fault checks must fail. The configuration reads the
patched synthesis (build/eco2/syn/) and the ECO 2 layout (build/eco2/pnr/),
with a [frozen] table on the release 1.2 DEF that keeps ports, pins, pin
order, outline, base layers, placement, clock tree and logic, and holds the
layers that the fix leaves as they were. The stages are in flow/eco2.mk:
the cut, mapped and assigned cones (scripts/spare_cones.py, the mapping
script in tools/, build/eco2/edits.tcl), flow/spare_fix.tcl and
flow/spare_fix_route.tcl, then the release's finish script. The plan
(ECO 2 on the spare cells) gives the cones and the goals, and
runs/22_eco2.rst what the run changed.

Six deliberate faults of the new logic (tests/faults/grid_fault_*.patch),
each a change to the RTL patch, are [[fault]] entries of
signoff/dml_doa_eco2.toml. The whole sign-off run plants each in a copy of
the project, remakes the patched sources there (``make eco2-source``) and
requires the bench to fail; ``--only faults`` runs that alone.

Release 1.3.1 and the register-read mend
----------------------------------------

The mend of a register read met by a clk reset is eco/reset_read_rtl.patch,
after ECO 2's patch, and its bench run is eco/reset_read_tests.patch, after
ECO 2's test patch. The run (``+test=refusal,reset_read``, after the
refusal run in the same simulation, since the sign-off command allows a
bench twelve runs) reads ID with a clk reset of 400 cycles whose rst_n falls
at each clk period from 0 to 95 after reg_req rises, past reg_ack, and
passes a read only if it returns ID with REFUSED unchanged, or zero with
REFUSED one higher. Every release from 1.3.1 on carries both patches.

signoff/dml_doa_131.toml signs off release 1.3.1. It includes the limits of
the 1.44 GHz part, the shared macros, crossings and exceptions
(signoff/dml_doa.common.toml) and the 1.44 GHz modes. The design description
is the patched copy that ``make 131-source`` writes to build/131/source/, and
its [[fault]] entries are the six deliberate faults of ECO 2 and three of
the mend (tests/faults/reset_read_*.patch: the clk side's flag never set,
the flag left unread by the refusal, the read data cleared by the reset
again), each of which the bench must catch. ``make 131-bench-release`` runs
the bench on release 1.3's RTL with the new run, where that run alone must
fail.

``make 131`` builds the release in build/131 with the 1.44 GHz flow's
targets, settings and pins (flow/131.mk), adds the spare cells and runs the
ECO of threshold swaps. ``make views-131`` writes its views, ``make
131-checks`` runs the own checks below on its final layout, ``make
131-placed-check`` the floorplan and scan check on its placed DEF, ``make
131-pins-check`` compares its pins with flow/pin_places.tcl, ``make
131-equiv`` proves its final netlist equal to its RTL, and ``make
131-power-report`` groups the sign-off's power.

The 1.6 GHz grade
-----------------

signoff/dml_doa_1g6.toml signs off the grade, release 2.0.1. It includes
the grade's locked limits and the shared macros, crossings and exceptions,
and gives its own modes (constraints/func_1g6.sdc and shift_1g6.sdc, the
1.44 GHz constraints at a clk_period of 625 ps). The design description is
release 1.3.1's with the main clock at 0.625 ns (build/1g6/source/design.json,
written by ``make grade-source``), so the same bench runs at that period. A
[frozen] table on release 1.3.1's final DEF keeps ports, pins, pin order and
outline, so the sign-off run proves the drop-in; the nine deliberate faults
are its [[fault]] entries too, planted in the grade's sources.

``make grade`` builds the grade in build/1g6 with the 1.44 GHz flow's
targets and its own settings (flow/grade.mk), adds the spare cells and runs
the ECO of threshold swaps at its period, ``make views-1g6`` writes its
views, ``make grade-checks`` runs the own checks below on its final layout
(spare check included), ``make grade-pins-check`` compares its pins with
flow/pin_places.tcl, and ``make grade-equiv`` proves its final netlist equal
to its RTL.

The low-power revision
----------------------

signoff/dml_doa_lp.toml signs off release 1.4.1. It includes the revision's
locked limits (those of the 1.44 GHz part with the goal of at most 125 mW),
the shared macros, crossings and exceptions, and the 1.44 GHz modes
(signoff/dml_doa.modes.toml). The design description is the patched copy
that ``make lp-source`` writes to build/lp/source/ (release 1.3.1's sources
with eco/low_power_rtl.patch), so the same bench runs on the revision's RTL
and its workload gives the power. A [frozen] table on release 1.3.1's final
DEF keeps ports, pins, pin order and outline, and the nine deliberate faults
are its [[fault]] entries, planted in the revision's sources.

``make lp`` builds the revision in build/lp with the 1.44 GHz flow's targets
and its own settings (flow/lp.mk), adds the spare cells and runs the ECO of
threshold swaps on the routed layout (flow/eco_timing.tcl, whose layout in
build/lp/eco_timing/pnr/ is the final one), ``make views-lp`` writes its views,
``make lp-checks`` runs the own checks below on its final layout (the same
list as the grade's; its clock report also fails when a port register hangs
from any branch but a port branch), ``make lp-placed-check`` runs the
floorplan and scan check on its placed DEF, ``make lp-pins-check`` compares
its pins with flow/pin_places.tcl, ``make lp-equiv`` proves its final
netlist equal to its RTL, and ``make lp-power-report`` groups the sign-off's
power of the revision by class, unit and memory. ``make macro-gate-check``
runs the memory clock gate bench on the revision's wrappers, and ``make
macro-gate-mutant`` the same bench on two broken gates, which must fail.

The 4-lane derivative
---------------------

signoff/dml_doa_4l.toml signs off release 3.0.1. It includes the derivative's
locked limits (those of the low-power part at LANES = 4, with the throughput
of 4 lanes and the goal of at most 125 mW), the shared macros, crossings and
exceptions and the 1.44 GHz modes. The design description is the patched
copy that ``make 4l-source`` writes to build/4l/source/ (release 1.4.1's
sources with eco/four_lanes_rtl.patch), so the same bench runs at 4 lanes,
which it reads from BLOCK_ID. It has no [frozen] table, since the derivative
has an outline of its own, which its limits hold as a goal on the die area;
the nine deliberate faults are its [[fault]] entries.

``make 4l`` builds the derivative in build/4l with the 1.44 GHz flow's
targets and its own settings (flow/4l.mk), adds the spare cells and runs the
ECO of threshold swaps, ``make views-4l`` writes its views, ``make
4l-checks`` runs the own checks below on its final layout (as release
1.4's, the floorplan check with nothing pending), ``make 4l-placed-check``
the floorplan and scan check on its placed DEF, ``make 4l-pins-check``
compares its pins with flow/pin_places_4l.tcl, ``make 4l-equiv`` proves its
final netlist equal to its RTL, ``make 4l-power-report`` groups the
sign-off's power, and ``make 4l-macro-gate-check`` runs the memory clock
gate bench and its broken gates on its wrappers.

The project's own checks
------------------------

Each check below was seen to fail on the bad input given, so that a pass
means something. The last column says what runs it, where "both" stands for
``make ci`` and ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 20 52 28

   * - check
     - seen failing on
     - run by
   * - model self-checks
     - The model without the bound d >= 256, with ties going to the higher
       index, with truncation in place of rounding, and with the wrong
       likelihood shift.
     - model/test_model.py, in make ci
   * - slot check
     - The V2 load moved two cycles early, the W1 write moved, and one wire
       stage added to the loop.
     - model/slot_check.py, in make ci
   * - floorplan and scan check
     - A det\_ pin moved onto an edge of the notch, signoff/pending without
       the tile-density row, and a pending row under which nothing fails.
       With ``--routed`` (the ECO layout, where utilization and tile density
       are printed, not judged), a new ECO cell moved into the notch, and
       the spare layout without ``--spares`` (40 spare flops clocked from
       no clock and on no chain).
     - scripts/check_floorplan.py (make check), in both
   * - supply pins after repair
     - A cell with a supply pin off its net, and the scan-out buffers before
       their supplies were connected.
     - the setup repair stage of the layout flow, in both
   * - placed slack
     - A report with negative slack, and one without a slack line.
     - scripts/placed_slack.py, in make ci
   * - four-state reset check
     - det_ingress with its detection count left out of the reset.
     - make xcheck, in both
   * - equivalence
     - A netlist with one buffer swapped for an inverter, and an older
       netlist against newer RTL.
     - make equiv, in make ci
   * - LANES check
     - Fails by construction unless LANES = 6 is refused with the design's
       own error.
     - make lanes-check, in make ci
   * - scan shift simulation
     - Chain 3 cut at its middle flop and fed from the net in front of
       chain 4's middle flop (make scan-sim-broken), and the netlist of
       the first restitch of run 16, whose chain 6 left 461 flops off
       every chain. The release 1.2 netlist without ``--spares`` (40
       spare flops on no chain).
     - make scan-sim, in both
   * - route check
     - A hold report at -3.2 ps, and a missing router log; for the ECO, its
       global-route log without the router's no-marker line, and with an
       overflow of 3 edges short of tracks added. On the clean ECO 2
       build of run 22 it failed on the missing detail_route.log, before
       it was given the ECO 2 stage's own log.
     - make route-check, in both, make eco-route-check and make
       eco2-route-check
   * - ECO edit list
     - A name that is no clock gate, and the release netlist given as the
       patched one. A clock gate whose enable synthesis merely restructured
       (u_csr.u_rdata_gate) passes, so the list of changed gates comes from
       the patch (ECO_ENABLES in flow/eco.mk) and the equivalence checks
       prove the result.
     - scripts/eco_cones.py (make eco), in both
   * - ECO equivalence
     - The release 1.0 final netlist against the patched RTL (no proof,
       exit 2).
     - make eco-equiv, in make ci
   * - clock summary
     - Arrivals without the fast corner, and arrivals without port
       registers. With ``--ports-on-branches``, run 28's arrivals (156 port
       registers on a copy of the west port branch's buffer fed from the
       trunk) and the grade's (180 on the trunk).
     - make clock-report, in make signoff
   * - Vt mix of the final netlist
     - A limit of 5% against the netlist's 11.4% SLVT.
     - make vt-check, in both
   * - GDS merge
     - The memories taken as cells that need a layout.
     - scripts/merge_gds.py (make gds), in both
   * - LEF abstract check
     - An abstract that obstructs the notch (the one written before the
       notch was opened), and one with part of the north-west arm left
       open.
     - scripts/check_abstract.py (make views), in make signoff
   * - register-file report
     - A missing port, and a line that it could not parse; a slow-corner
       report without the L0 setup section (coefficient loop).
     - make regfile-report (make views), in make signoff
   * - Liberty against flat timing
     - A missing file, a renamed pin, a missing setup group, a truncated
       Liberty, a port missing from or added to the flat report, an
       unreadable line, a report without paths, the fast report given as
       the slow one, and a Liberty value moved by 3.2 ps.
     - scripts/compare_liberty.py (make views), in make signoff
   * - SDC views
     - The shift SDC checked against the func mode's clock period.
     - make views, in make signoff
   * - port slack by interface
     - A report with a line that it could not parse, and the fast corner's
       report given as the slow one.
     - scripts/interface_slack.py (make views), in make signoff
   * - hold buffers by class
     - A clock-place line that it could not parse, and an empty hold path
       report.
     - scripts/hold_classes.py (make hold-report), in make signoff
   * - spare check
     - A DEF with one tie connection removed (spare_005_invx1_1 A), a plan
       with one cluster more than the layout, a DEF with an output given a
       load, a cell moved and a master swapped, and the release 1.1 DEF.
       With the used spares of ECO 2, its DEF with the A input of
       spare_017_nand2x1_0 taken off its net (that input floats); without
       them, the ECO 2 DEF (46 faults on the used spares).
     - scripts/check_spares.py (make spare-check, make eco2-spare-check),
       in both
   * - final DEFs of releases 1.0, 1.1 and 1.2
     - A checksum file with one digit changed.
     - make def-check, in both
   * - ECO 2 cones
     - A register that neither netlist has, and the new register given as a
       changed one. Bit 4's cone taken as synthesized left a path 101 ps
       short at global route, which is why it is written as a term on its
       old next state; the equivalence checks prove the result.
     - scripts/spare_cones.py (make eco2-map), in both
   * - ECO 2 equivalence
     - The ECO 2 netlist without the spare flop's name given to the checker
       (no register pairs with it: no proof, exit 2).
     - make eco2-equiv, in make ci
   * - global-route usage
     - A segment line that it could not parse, and a DEF without its gcell
       grid.
     - scripts/route_usage.py (make route-usage), in make signoff
   * - pins of the grade
     - The final DEF of run 24, whose pins the placer had placed (690 lines
       differ from the committed place_pin file).
     - scripts/pin_places.py (make grade-pins-check and make pins-check),
       in both
   * - floorplan and scan check with the final cells' Vt
     - The grade's placed DEF given as its own final layout with
       ``--slvt-def`` (32.6% SLVT).
     - scripts/check_floorplan.py (make grade-placed-check), in both
   * - final DEF of the grade
     - A checksum file with one digit changed.
     - make grade-def-check, in make signoff
   * - final DEF of release 1.4
     - A checksum file with one digit changed.
     - make lp-def-check, in make signoff
   * - floorplan and scan check at 4 lanes, nothing pending
     - Run 34's first placement, whose lanes 0 and 2 stood in each other's
       tiles (lanes 0, 2 and 3 under 90% of their registers in their
       tiles), and run 35's placement at a density of 0.56 with
       ``--no-pending`` (tiles 0 and 1 at 46.3 and 47.8%).
     - scripts/check_floorplan.py (make 4l-placed-check, make 4l-checks),
       in both
   * - pins of the derivative
     - flow/pin_places_4l.tcl with clk's layer changed (the commands are
       compared, the header's comments are not).
     - scripts/pin_places.py (make 4l-pins-check), in both
   * - power report
     - A missing file, a power table or activity file cut short or with an
       unreadable line, a power table with an instance that the netlist
       lacks, a netlist cut short, and a report.json whose total power was
       raised by 1%.
     - scripts/power_report.py (make lp-power-report), in make signoff
   * - memory clock gate bench
     - Release 1.3's wrappers, whose memory clocks run free (an edge with
       ce_in low in cycle 5), and the two broken gates of make
       macro-gate-mutant (enable tied high, enable from the unregistered
       request). A copy whose read data register's gate was tied high
       failed on read data that changed with no read.
     - make macro-gate-check and make macro-gate-mutant, in both
   * - gap classes
     - A gap report cut short (no count line), and one with a line that is
       no report line.
     - scripts/gap_classes.py (make gap-1.3), by hand

Layout of the repository
------------------------

=================== ============================================================
folder              contents
=================== ============================================================
doc/                specification (plan.rst), interface (interface.rst), design
                    review (design_review.rst), integration notes
                    (integration.rst), verification and checks (checks.rst)
model/              Python reference model, case generator and slot check
rtl/                SystemVerilog of release 1.0, one module per file, top ``dml_doa``
tb/                 self-checking testbench, four-state reset check, scan shift
                    testbench, and behavioural models of the memory macros
tests/cases/        generated grids, detections and expected results
constraints/        SDC of the func and shift modes, the SDC of the flow, and
                    the 1.6 GHz grade's copies of each at 625 ps
flow/               layout scripts and settings by stage, the ECO stages
                    (eco.mk, eco_place.tcl), the 1.6 GHz grade (grade.mk,
                    vt_recover.tcl, pin_places.tcl), the low-power revision
                    (lp.mk, eco_timing.tcl), the 4-lane derivative (4l.mk,
                    pin_places_4l.tcl), the hand-off views and the
                    register-file report
eco/                RTL and test patches of ECO 1 and ECO 2, the low-power
                    patch and the 4-lane patch
scripts/            checks of the floorplan, scan chains, clocks, routing, slack
                    and Vt mix, and the GDS merge
signoff/            sign-off configurations of releases 1.0 to 1.4, 2.0 and
                    3.0, the parts they share, locked limits and open items
runs/               table and records of the layout runs
tools/              commands and versions of the synthesis, layout, simulation
                    and equivalence tools (tools/README.rst)
build/              every generated file, not committed
=================== ============================================================
