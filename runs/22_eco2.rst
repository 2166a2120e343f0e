Run 22: ECO 2 on the spare cells of release 1.2, release 1.3
=============================================================

Release 1.3 makes a steering load's framing fault clear CTRL.RUN and set the
new STATUS.GRID_FAULT (Interface of dml_doa, section Grid faults). The base
layers of release 1.2 count as made, so ECO 2 is made on its spare cells in
wires and vias alone; the plan (ECO 2 on the spare cells) gives the cones,
the gates and the goals, set before the stage first ran. Run 22 is ``make
signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 2794200 with an
empty build folder: it rebuilt releases 1.0, 1.1 and 1.2 from synthesis to
their GDS, compared their final DEFs with run 21's, made ECO 2, and ran the
whole sign-off command on signoff/dml_doa_eco2.toml and the own checks on
the release 1.3 layout. The stage was first built and judged by group in the
working folder, where the findings below were made; run 22 rebuilt the same
ECO 2 DEF byte for byte (sha256 f15b80c362).

Gates and spares
----------------

scripts/spare_cones.py cut the patched cones at 12 nets that the release 1.2
layout already computes (11 compared on every input pattern, and bit 4's old
next state, which is the cone's own input), which left 7 gates and 3
registers. The synthesis tool mapped them onto the spare types alone, and
the assignment took the nearest free spare of each type and added a spare
buffer every 40 um on the new nets. RUN's new next state (eco2_d_0, on the D
of u_csr.run_q) comes from the first six rows, GRID_FAULT's (eco2_d_2) from
the next four, and bit 4's (eco2_d_1, on the D of u_csr.rdata_q[4]) from the
last six. Places are in um.

====================== ======== ======= =============== ==================================================== ================
spare                  type     cluster place           inputs                                               output
====================== ======== ======= =============== ==================================================== ================
spare_020_ao21x1_0     AO21x1   020     102.06, 87.75   A1=eco2_01_020_1 A2=eco2_02 B=eco2_05                Y=eco2_d_0
spare_017_ao21x1_0     AO21x1   017     101.36, 73.98   A1=_028768_ A2=eco2_04 B=_018149_                    Y=eco2_05
spare_017_oa21x2_0     OA21x2   017     100.49, 73.71   A1=_022773_ A2=_034896_ B=_018244_                   Y=eco2_04
spare_017_nor2x1_0     NOR2x1   017     100.87, 73.71   A=_022773_ B=_034896_                                Y=eco2_02
spare_011_invx1_1      INVx1    011     101.57, 46.71   A=_000302_                                           Y=eco2_01
spare_014_bufx2_0      BUFx2    014     101.82, 67.23   A=eco2_01                                            Y=eco2_01_020_1
spare_014_sdfhx1_0     SDFHx1   014     leaf 30         D=eco2_d_2 CLK=clknet_leaf_30_clk_control_17728      QN=eco2_new_7
spare_014_aoi21x1_0    AOI21x1  014     100.76, 60.75   A1=eco2_08 A2=eco2_new_7 B=eco2_03                   Y=eco2_d_2
spare_016_nand2x1_0    NAND2x1  016     88.40, 73.17    A=_035439_ B=net8691                                 Y=eco2_03
spare_017_invx1_0      INVx1    017     100.93, 74.25   A=eco1_20_Y                                          Y=eco2_08
spare_003_ao21x1_0     AO21x1   003     168.26, 7.83    A1=eco2_06_003_2 A2=eco2_07_003_1 B=_049669_         Y=eco2_d_1
spare_011_nor2x1_0     NOR2x1   011     101.52, 48.33   A=_018149_ B=eco2_new_7                              Y=eco2_06
spare_050_invx1_1      INVx1    050     142.07, 34.29   A=_034894_                                           Y=eco2_07
spare_050_bufx2_0      BUFx2    050     123.77, 34.83   A=eco2_06                                            Y=eco2_06_003_1
spare_006_bufx2_0      BUFx2    006     146.02, 21.33   A=eco2_06_003_1                                      Y=eco2_06_003_2
spare_009_bufx2_0      BUFx2    009     155.17, 21.06   A=eco2_07                                            Y=eco2_07_003_1
====================== ======== ======= =============== ==================================================== ================

The flop's clock pin joined clknet_leaf_30_clk_control_17728, 5.5 um away,
which clocks 16 flops of the control subtree and no clock gate. Its SE and SI
stay on spare_014_low, so it is outside the scan chains.

Nets and layers
---------------

38 nets changed: 16 new ones (eco2_*), 9 tie nets that lost the inputs taken
off them (spare_003_low, 006, 009, 011, 014, 016, 017, 020 and 050), 2 old
next states that lost the register's D pin (_046616_ of RUN, whose driver
stays with no load, and _049669_ of bit 4, which now feeds the AO21 beside
it), and 11 nets that gained a pin (the cut nets _000302_, _018149_,
_018244_, _022773_, _028768_, _034894_, _034896_, _035439_, net8691 and
eco1_20_Y, and the clock leaf).
flow/spare_fix.tcl held the wires of the 22 nets that only gain or lose a
pin apart during the incremental global route and attached them again, so
the detailed route only added or trimmed branches. The global route gave
+8.05 ps of setup and +7.04 ps of hold in the flow's estimate. The detailed
route (flow/spare_fix_route.tcl) took the changed nets first and without
timing and ended with no violation.

The first frozen check in the working folder held every layer and failed on
four of them: M1 (36 VIA12 pads, added or removed with the connections to
the spares' pins, all of which are on M1), V4 and M5 (two vias: the router
moved the via down to bit 4's old next state 7.3 um along to meet its new
driver, and jogged one neighbour aside) and M6 (one min-area patch of that
net removed). None of these can be avoided by the router's own settings,
so the plan's routing section gives the reason, and the configuration holds
V5, V6, M7 and everything above. The fix changes ten masks (M1 to M6 and V1
to V4). In run 22 the frozen check passed every item::

    PASS  frozen       18 of 18 items passed, 876 s
            note: clock_tree: frozen.except allows 1 changes
            note: logic: frozen.except allows 3 changes

with ports, pins, pin order, outline, base layers, placement, clock tree
and logic unchanged but for the excepted flop and two registers, and no
change on V5 to V9, M7 to M9 or Pad. The goals measured 0 cells added,
removed, resized and moved, and 39 nets rerouted against the plan's 76: the
38 changed nets and one neighbour.

The release 1.2 bench and RTL
-----------------------------

The new bench (eco/grid_fault_tests.patch) on the release 1.2 RTL (``signoff
run signoff/dml_doa_eco2.toml -D source=build/eco2/release_source --only
design,bench``) fails in the six runs that carry the new checks, and passes
the other ten::

    fail run/test=framing: STATUS read 00000002, expected 00000012
    fail run/test=grids: STATUS read 00000001, expected 00000110
    fail run/test=resets: STATUS read 00000000, expected 00000010
    fail run/test=registers: STATUS read 00000000, expected 00000010
    fail run/test=saturation: STATUS read 00000000, expected 00000010
    fail run/test=grid_fault: STATUS read 00000201, expected 00000310

The six deliberate faults of tests/faults, each a change to the RTL patch,
are [[fault]] entries of the configuration. ``signoff run --only faults``
in the working folder planted each in a copy and found every one caught
(``PASS faults 6 of 6 items passed, 727 s``):

====================== ================================== ==================
fault                  change                             caught by
====================== ================================== ==================
grid_fault_never_set   a fault never sets GRID_FAULT      framing
grid_fault_run_kept    a fault leaves RUN set             framing
grid_fault_start_kept  a load start does not clear it     framing
grid_fault_beats_start a fault wins over a load start     grid_fault
                       in its cycle
grid_fault_beats_write a fault wins over a CTRL write     grid_fault
                       in its cycle
grid_fault_reset_kept  a clk reset keeps GRID_FAULT       grid_fault
====================== ================================== ==================

The spare check seen failing
----------------------------

``scripts/check_spares.py --used build/eco2/spares_used.txt`` on a copy of
the ECO 2 DEF with the A input of spare_017_nand2x1_0 taken off its net
failed::

    spare_check: FAIL: input spare_017_nand2x1_0 A floats (on no net)
    spare_check: FAIL (1 faults)

On the DEF itself it passes, lists the 16 used spares and the 1,132 left by
type and by used cluster, and reports without judging the distances that
the plan's targets no longer cover::

    not judged: 6058 general row positions whose nearest planned cluster was
    used; the worst lies 27.59 um from whole cluster spare_054
    not judged: 2701 control row positions whose nearest planned cluster was
    used; the worst lies 23.21 um from whole cluster spare_002

Sign-off (run 22)
-----------------

Run 22 started at 18:21 and ended at 20:22 (122 minutes at THREADS=8). The
rebuilt final DEFs of releases 1.0, 1.1 and 1.2 matched run 21's checksums
(``make def-check``)::

    build/pnr/final.def: OK
    build/eco/pnr/final.def: OK
    build/spare/pnr/final.def: OK

and ECO 2 rebuilt the DEF of the working folder byte for byte. The sign-off
run of signoff/dml_doa_eco2.toml passed every check::

    PASS  equiv        6 of 6 items passed, 587 s
    PASS  mutants      2 of 2 items passed, 1067 s
    PASS  slack        36 of 36 items passed, 1089 s
    PASS  rtl          7 of 7 items passed, 2150 s
    PASS  gatesim      24 of 24 items passed, 4821 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       6 of 6 items passed, 578 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dml_doa_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

The gate-level runs of the new bench passed on the patched synthesis and on
the ECO 2 netlist from every start. The mutants passed 28 of 30 and 20 of
20, with two survivors outside the change (bit 24 of a 32-bit cycle counter
stuck at 0, and one write address bit of a register-file slice inverted).
The draw named no mutant in the new logic, which the six deliberate faults
cover instead. runs/22_signoff_eco2.json is the excerpt of this run's
report.json, runs/22_bench_release.json that of the bench on the release
1.2 RTL, and runs/signoff.csv now holds the figures of release 1.3.

The own checks on the release 1.3 layout passed but two: the scan shift
simulation (8 chains, 7,803 bits each, no mismatch, the 40 spare flops
left out by name, GRID_FAULT's among them), the four-state check on the
patched RTL and its synthesis, the floorplan and scan check (18,288 flops
stitched), the Vt mix (SLVT 11.9% of 92,680 cells), the clock summary, the
hold report (3,593 buffers, the same classes as release 1.2) and the
equivalence check of the ECO 2 netlist (EQUIVALENT). The two that failed
were the flow's, not the layout's:

- The route check read detail_route.log, the log of the release's detailed
  route, where ECO 2's is spare_fix_route.log. In the working folder a
  stale log of an earlier trial stood there, which hid it; the clean build
  had none (``route_check: build/eco2/pnr/logs/detail_route.log is
  missing``). The check now takes the log's name, and on the same layout
  it passes: no overflow, no router violation, +8.66 ps of setup at SS and
  +6.64 ps of hold at FF in the flow's timing.
- The spare check ran with the ECO 2 layout's make variables, under which
  its prerequisites rebuilt ECO 1's sources and synthesis from the ECO 2
  RTL, and ECO 1's cone script then stopped. It now runs outside them. On
  the same DEF it passes (see above).

After the fix (commit 4911103), ``make eco2-route-check eco2-spare-check
def-check`` on run 22's build passed: the route check with the figures
above, the spare check (``spare_check: PASS``, 16 used and 1,132 left), and
the three DEFs of releases 1.0 to 1.2 still matching. The whole of ``make
signoff`` was not run again on that commit.

Before and after
----------------

Release 1.2 is the sign-off of run 21 (runs/21_signoff_spare.json), release
1.3 that of run 22. Slacks in ps, from the sign-off command on extracted
parasitics; the clock figures are from the sign-off command (latency, skew,
port skew) and from ``make clock-report`` and ``make eco2-leaf-report``.

=============================== =============== ===============
figure                          release 1.2     release 1.3
=============================== =============== ===============
setup, func, SS                 +11.628         +11.629
setup, shift, SS                +433.1          +433.0
hold, func and shift, FF        +6.225          +6.244
hold, func and shift, SS        +22.974         +22.254
placed cells                    92,680          92,680
cells synthesized               78,337          79,044
registers                       18,288          18,289
cell area                       15,122.8 um^2   15,122.8 um^2
leakage power                   2.0235 mW       2.0235 mW
total power, workload           165.110 mW      165.114 mW
static IR drop, VDD             2.09%           2.09%
wire length                     903,419 um      904,025 um
vias                            1,009,243       1,009,529
DRC violations                  0               0
router violations               0               0
clk latency, SS (mean)          386.66 ps       386.66 ps
clk skew, SS                    38.7 ps         38.7 ps
clk port skew, SS               17.21 ps        17.20 ps
clk insertion, SS (own report)  390.6 to 429.3  390.6 to 429.3
leaf 30 sinks                   16              17
leaf 30 load, SS max            11.58 fF        12.19 fF
=============================== =============== ===============

The worst hold at SS is a port path (steer_tdata[114] into the steering
loader's pin register), 0.7 ps below run 21's figure and 0.01 ps below
release 1.1's; hold at FF is still the port path from reg_addr[6]. The leaf
that GRID_FAULT's flop joined gained 0.61 fF at SS (0.15 fF of it wire),
and its 16 other flops now see the clock 0.49 to 0.64 ps later at SS and
0.22 to 0.38 ps later at FF (the clock arrivals of ``make clock-report``
compared flop by flop). 234 other clock pins moved by more than 0.05 ps at
SS, by 0.79 ps at most, which keeps the skew at 38.7 ps. GRID_FAULT's flop
is clocked at 407.99 ps at SS, 0.85 ps after CTRL.RUN's register.
The synthesized cell count is that of the patched
synthesis, which the equivalence checks use and the layout does not carry;
the layout has no new cell.


Bench times
-----------

The grid_fault run adds 1.3 to 2.0 s of wall time, and the extra reads and
loads in framing, grids, resets, registers and saturation stay within the
spread between repeats. The bench of release 1.2 (signoff/dml_doa_spare.toml)
and that of release 1.3, run twice each in turn with ``--only bench -j 4``
in the working folder while run 22's rebuild shared the machine, took 90.2
and 74.5 s (release 1.2) and 86.2 and 73.1 s (release 1.3) for all runs
together, against 82.8 s in run 21. tb/README.rst in the patch gives the
same comparison against release 1.1. The bench stays over the 40 s that the
sign-off command asks.

CI
--

``.ci/run`` on clean checkouts with an empty home and the machine to itself
(THREADS=8) passed in 37.8 minutes at commit 4911103, with the ECO 2 steps
added and the DEF check in place of the earlier releases' own route,
spare and equivalence checks, and in 23.9 minutes at commit d1a71c7, with
the function check of release 1.0 run beside the flow and the release 1.1
bench left to the release 1.3 bench and the DEF check (30.1 minutes at
089cf98 for release 1.2). Both rebuilt the three DEFs with run 21's
checksums. doc/checks.rst gives the steps and what covers each check that
left CI.

Not run
-------

- ``make signoff`` end to end on a commit after the two fixes to its own
  checks; the fixed checks ran on run 22's build.
- The sign-off command's mutant draw named no mutant in the new logic of
  csr (the RUN and GRID_FAULT registers and STATUS bit 4); the six
  deliberate faults stand for it, and no other draw (``--seed``) was run.
- The sign-off command with its release bars (``--release``), under which
  the open tile-density row would stand.
