Run 27: make signoff of the 1.6 GHz grade from a clean checkout
===============================================================

Command: ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
df0daae with an empty build folder, THREADS=8 for the 1.44 GHz flow and six
threads for the grade (GRADE_THREADS). It took 41.8 minutes and exited 0.

Releases 1.0 to 1.3
-------------------

Releases 1.0, 1.1 and 1.2 rebuilt from synthesis, and ECO 2 on the spares,
gave the final DEFs that runs 21 and 22 signed off (``make def-check``: all
four OK, release 1.3 against runs/22_final_def.sha256). Release 1.3's own
checks passed on its layout: scan shift (8 chains, 7,803 bits each, no
mismatch), four-state, floorplan and scan, Vt (11.9% SLVT), clock report,
route check, hold report (3,593 hold buffers) and spare check with the used
spares; its equivalence check ended EQUIVALENT. This closes the gap of run
22, whose own route and spare checks failed on the flow before 4911103.

Then ``make signoff-1.3`` ran in the same clone and build folder (34.3
minutes, exit 0): it rebuilt nothing, gave SIGNOFF PASS for
signoff/dml_doa_eco2.toml (31 checks passed, the record check within 2% of
run 22's figures: setup +11.629 ps, hold +6.244 ps), and passed release
1.3's own checks and equivalence again. Its bench took 33.3 s
(runs/27_signoff_eco2.json).

The grade
---------

The grade's layout is run 26's, byte for byte (final DEF sha256
127b63f4ab...). The sign-off run on signoff/dml_doa_1g6.toml gave SIGNOFF
PASS: 30 checks passed; antenna, rebuilt, levels and record were not
applicable (record wrote the grade's 15 figures to runs/signoff.csv).
runs/27_signoff_1g6.json is the excerpt of its report.json. Among its items:
frozen 0 changes to ports, pins, pin order and outline against release 1.3;
bench, gatesim on the synthesized and final netlists from every start, and
coverage passed at 0.625 ns; mutants 28 of 30 and 20 of 20, with the same
two survivors as run 22 (bit 24 of the 32-bit detection cycle counter stuck
at 0, and bit 0 of a register-file slice's write address inverted); the six
deliberate faults of ECO 2 all caught by the bench; goals 12,516 cycles a
detection, 16 a candidate, die 63,867 um^2.

The grade's own checks passed: scan shift (8 chains, 7,803 bits each, no
mismatch, 38 spare flops left out by name; GRID_FAULT's flop is on chain 6,
2,599 flops, inverting), four-state on the RTL and its synthesis, floorplan
and scan with ``--routed`` (utilization over the L 64.5%, tile densities
50.9 to 52.0% printed and not judged after routing), Vt (26.7% SLVT), clock
report (port registers within 5.5 ps of their mean at SS, 6.2 ps at FF),
route check (no overflow in the spare stage's incremental route, no router
violation, +4.23 ps setup and +4.23 ps hold in the flow's timing), hold
report (2,499 buffers), spare check (88 complete clusters, 1,128 spares,
worst distances 19.54 and 9.67 um against 20 and 10), pins check, and
equivalence (EQUIVALENT). The register-file report came with the views.

Before and after
----------------

Release 1.3 is run 22's sign-off (runs/22_signoff_eco2.json) and, for the
own checks and the drop per rail, run 27's rebuild of the same DEF (the
drop per rail from ``signoff run signoff/dml_doa_eco2.toml --only power,ir``
on that DEF in the working folder). The grade is run 27.

=================================== ==================== ====================
figure                              release 1.3          grade
=================================== ==================== ====================
main period                         0.694 ns             0.625 ns
setup, SS, func (sign-off)          +11.63 ps            +8.87 ps
setup, SS, shift                    +433.0 ps            +405.3 ps
hold, FF, func and shift            +6.24 ps             +2.85 ps
hold, SS, func and shift            +22.25 ps            +12.99 ps
cells synthesized                   79,044               82,277
cells placed and routed             92,680               95,755
SLVT share (final cells)            11.9%                26.7%
hold buffers                        3,593                2,499
cell area                           15,123 um^2          15,428 um^2
utilization (sign-off)              47.9%                48.4%
utilization over the L (own check)  63.9%                64.5%
leakage power, workload             2.02 mW              2.15 mW
total power, workload               165.1 mW             185.6 mW
memory power (at each grade's)      101.1 mW             112.1 mW
static drop VDD, VSS                2.09%, 1.82%         2.29%, 1.99%
wire length                         904,025 um           882,143 um
vias                                1,009,529            1,066,710
DRC, router violations              0, 0                 0, 0
clk insertion, mean, SS (sign-off)  386.7 ps             376.4 ps
clk skew (sign-off)                 38.7 ps              37.3 ps
port skew (sign-off)                17.2 ps              5.9 ps
clock slew (sign-off)               23.0 ps              23.9 ps
register file, worst setup SS       R2 +50.49 ps         R2 +0.70 ps
register file, worst hold FF        R0 +17.09 ps         R2 +17.90 ps
detection, 12,516 cycles            8.69 us              7.82 us
=================================== ==================== ====================

Register-file setup by port at SS, release 1.3 against the grade: R0 +63.87
and +22.17, R1 +68.82 and +29.84, R2 +50.49 and +0.70, W0 +107.24 and
+49.50, W1 +202.04 and +108.06 ps; hold at FF: R0 +17.09 and +18.06, R1
+29.32 and +30.10, R2 +17.56 and +17.90, W0 +33.79 and +22.73, W1 +28.32 and
+20.95 ps.

Observations
------------

- The register-file report's worst setup, +0.70 ps through R2 (lane 4's
  read address to r2_q[22]), is the flow's timing with the func constraints
  and one corner loaded; the sign-off run's worst setup is +8.87 ps. The
  Vt recovery had put six cells of that path back to LVT with 20 ps to
  spare on global-route wires; detailed routing took most of it. A trial
  with a margin of 35 ps (working folder) raised that path to +5.48 ps but
  lowered the flow's hold at FF from +4.23 to +1.96 ps, so the margin stays
  20 ps.
- Hold at FF is +2.85 ps in the sign-off run, above 0 with the 8 ps hold
  uncertainty included, but half of release 1.3's margin.
- At placement, before the Vt recovery, the grade's database has 32.6% SLVT
  and its pair tiles 48.5 to 49.8% density. The floorplan check on the
  placed DEF (``make grade-make GRADE_TARGETS=check``, run by hand) fails on
  both: the tile density is the open floorplan_tile_density row, and the
  SLVT share is judged on the final cells, where the check passes at 26.7%.
  That placed check is not part of CI or make signoff for the grade.
- The clock report names the branch of each register by the first branch
  buffer above it. In the grade it finds that buffer above only 20 of the
  200 south port registers and names the trunk for the rest (the tree stage
  put all 200 on that branch, as in release 1.3, whose report finds all of
  them there). A walk up the tree from u_result_queue.out_data_q[0] shows
  why: a setup repair behind the tree cloned the branch buffer
  (clone_6_clk_branch_port_south_15961, a BUFx24 fed from a leaf of the
  trunk's tree), and the report's name pattern takes clk_branch_* alone, so
  it walks past the clone to the trunk. The repair was not stopped from
  cloning clock buffers. All 283 port registers stay within 5.5 ps of their
  mean at SS and 6.2 ps at FF, and the sign-off run's port skew is 5.9 ps.
  Run 28 corrected the diagnosis: the clone and seven more copies of that
  buffer are already in the grade's database after the tree stage
  (build/1g6/pnr/10_clock_tree.odb), made by the tree builder,
  not by a repair.
