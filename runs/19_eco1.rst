Runs 19 and 20: ECO 1, saturating error counters, release 1.1
==============================================================

ECO 1 makes DET_DROPPED, LOAD_DROPPED, LOAD_ERRORS and REFUSED stop at 0xFFFF
(interface document, Registers). The RTL change (eco/rtl.patch) closes the
clock gates of those four counters at all ones, since the registers load the
incremented value whenever their gate opens. It touches the enables of four
clock gates and nothing else: u_csr.gen_counter[0..2].u_gate.u_cell in clk
and u_reg_port.u_refused_gate.u_cell in reg_clk.

Run 19 is the first ECO on the routed release database in the working folder,
at commits a33c3b4 to 796ef22, with the sign-off command run by group on its
result. Run 20 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
commit 796ef22 with an empty build folder and home, which rebuilt release 1.0
from synthesis, ran the ECO on it and signed off both.

How the gates were found
------------------------

The patched RTL was synthesized with the release's script. That netlist is
no copy of the release netlist plus a patch: synthesis restructured logic all
over the design, so its gates cannot simply replace the release's.
scripts/eco_cones.py therefore walks only the enable cone of each of the four
clock gates in the patched netlist back to registers and ports, and maps the
registers to the layout by name. A gate whose structure over the same
registers the release netlist also has, and which is still in the layout, is
reused there; 12 were. The other 47 gates are new. We chose synthesis over
writing the gates out by hand because each enable also needs the clear and
reset terms of its counter, whose decoding the layout holds only inside
merged gates, and because synthesis maps the 16-input AND to the library's
wide OR gates on the flops' QN outputs.

============================= ===== ===========================================
new cells                     count used for
============================= ===== ===========================================
OR3, OR4, OR5 (x1)            17    all-ones detection on the counters' QN
INV (x1)                      10    event and counter-bit polarity
AO21, AO221, AO32, OA21       9     event gated by saturation, with clear and
                                    reset
AND2, AND3, AND4, NAND2,      11    refusal and clear terms of REFUSED, and
NOR2, OR2                           the low counter bits
============================= ===== ===========================================

The four gates that drove the old enables (two NAND2, one INV and one OR3)
lose their only load. They stay placed and unconnected at their outputs, so
that no start cell is removed.

Layout steps
------------

flow/eco_place.tcl reads the routed release database, removes the fillers,
locks every placed cell and opens an incremental global route. It adds the
47 cells, connects their inputs and the four enables, starts each new cell at
the mean place of the cells it connects, and legalizes them into free sites.
The wires of the 137 nets whose pins changed (90 of the release and 47 new
ones) are removed, and the incremental route closes. Timing at global-route estimates was then +8.05 ps setup and
+7.64 ps hold at the worst endpoint, the same as before the edit, so repair
had nothing to mend. repair_design added one buffer (load_slew34685) on the
output of the clk-reset synchronizer in the register port, which the REFUSED
cone loads twice. The release's detailed-route and finish scripts then ran on
the ECO folder: the router started with 8 violations around the new wires and
ended with none after two iterations (4 s), and fillers were placed again.
The ECO takes 2.4 minutes from the release database to the GDS.

The first try repaired hold with a margin of 0. The router's hold repair then
padded 131 release endpoints that meet hold narrowly and added 153 buffers on
release nets, which is not where the change reaches. A margin of -0.01 ps
keeps repair to failing endpoints, and none failed.

What the change touched, from the sign-off command's frozen check against the
release DEF (run 19, equal in run 20):

======================= ====== ===============================================
figure                  value  goal
======================= ====== ===============================================
cells_added             48     at most 60 (47 gates and up to 13 buffers)
cells_removed           0      0
cells_resized           0      0
cells_moved             0      0
nets_rerouted           142    at most 165
======================= ====== ===============================================

The [frozen] table keeps ports, pins, pin order, outline, clock tree and
placement, and all six held. The 142 rerouted nets are the 48 new ones (the
outputs of the 47 gates and of the repair buffer), the 90 release nets whose
pins changed (the counters' QN nets, the reused gates' outputs and the four
old enables), and four release nets that the router moved aside (compared
net by net in the two DEFs).

Tests on the release RTL
------------------------

The test patch (eco/tests.patch) adds the runs saturation and
refused_saturation. With that patch alone on the release 1.0 RTL
(``signoff run signoff/dml_doa_eco1.toml -D source=build/eco/release_source
--only bench``), both fail and the nine earlier runs pass::

    FAIL  bench        13 of 15 items passed, 208 s
            fail run/test=saturation: BENCH FAIL: DET_DROPPED read 00000002, expected 0000ffff,
              LOAD_DROPPED read 00000002, expected 0000ffff, LOAD_ERRORS read 00000002,
              expected 0000ffff after 65538 dropped packets, 65538 stray beats and
              65538 one-beat loads
            fail run/test=refused_saturation: BENCH FAIL: REFUSED read 00000002, expected
              0000ffff (test refused_saturation, 2621993000 ps, clk cycle 301,
              reg_clk cycle 262199)

On the patched RTL the bench passes 15 of 15 items. The two runs simulate
367 us and 5.2 ms and took 14 s and 8 s in the RTL bench. All eleven runs took
75 s on a busy machine, over the 40 s that the sign-off command asks of a
bench, which it notes and which slows its gate-level and mutant checks.

Weaknesses of the tests, as found while writing them: LOAD_ERRORS events
cannot come in every cycle (a load start needs an idle cycle before the next),
so its clearing write meets an event only when the timing falls that way; a
clear that meets a stream of events is checked against a bound of four
events, because the bench cannot know the clk cycle in which a register write
lands; and reg_rst_n is not aligned to the exact cycle of a refusal.

Equivalence
-----------

make eco-equiv proved the ECO's final netlist equal to the patched RTL in
73 s. The same target on the release 1.0 netlist against the patched RTL
ended INCONCLUSIVE (exit 2) after 22 minutes, which fails it.

A metal-only version
--------------------

Release 1.0 has no spare cells, so this ECO adds cells on the base layers.
Done on metal alone, it would have needed spare gates placed before the
release was routed, with tied inputs: at least the 47 gates above, or their
equivalent in the spare mix, that is 17 wide OR gates (or about 40 two-input
gates in their place), 10 inverters, 9 AND-OR gates and 11 small gates, plus
a buffer for the synchronizer's output. They would have to sit within about
10 um of the csr counters (x 80 to 100 um, y 72 to 99 um) and spread over the
register port (x 127 to 173 um, y 2 to 33 um), where the REFUSED cone gathers
flops 50 um apart. The frozen table would then also keep base_layers, and the
router would have been held to the metal layers with every other wire fixed.

Sign-off of the ECO (run 20)
----------------------------

The ECO configuration ran first, from 22:54 to 00:31, and passed every check::

    PASS  frozen       6 of 6 items passed, 844 s
    PASS  equiv        6 of 6 items passed, 628 s
    PASS  rtl          7 of 7 items passed, 1956 s
    PASS  mutants      2 of 2 items passed, 708 s
    PASS  gatesim      22 of 22 items passed, 5366 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dml_doa_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The mutant draw on the patched RTL caught 28 of 30 and 20 of 20, with the two
survivors of release 1.0 (DET_CYCLES bit 24, and bit 0 of one lane's W0 row
address; tb/README.rst gives why no test at the ports can reach them).
Coverage stayed at 98.8% of lines and 98.4% of branches. On the final
netlist, the saturation run took 827 to 915 s from each of the four starts
(0.40 to 0.45 us a second) and refused_saturation 418 to 420 s (12.6 us a
second, with clk parked); backpressure, still the longest, took 2,557 to
2,866 s, within the time-out of 80 minutes that ``patience = 4`` gives.
Gatesim as a whole took 5,366 s, against 3,941 s in run 18.

runs/20_signoff_eco1.json is the excerpt of this run's report.json.

Release 1.0 in run 20
---------------------

Run 20 started at 22:42 on commit 796ef22 and ended at 01:35 (173 minutes).
The rebuilt release 1.0 DEF has the same sha256 as the layout of runs 16 to
18 (4155627469), and the ECO DEF the same as run 19's (7f5217a8f2). The
release configuration's sign-off ran from 00:22 to 01:35, with every figure
equal to run 18's but the bench's RTL time::

    PASS  gatesim      18 of 18 items passed, 4162 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS dml_doa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks then passed on both layouts (make signoff and make
eco-checks): the scan shift simulation (8 chains, 7,803 bits each, no
mismatch), the four-state check on the RTL and the synthesized netlist, the
floorplan and scan check (on the ECO layout with ``--routed``), the Vt mix
(12.0% SLVT on both), the clock summary, the route check (overflow 0, no
router violation, routed slacks +8.66 ps setup at SS and +6.64 ps hold at FF
for the ECO) and the hold report (3,593 buffers on both). The global-route
usage ran on the release layout alone. runs/20_signoff.json is the excerpt
of the release run's report.json, and runs/signoff.csv holds the recorded
figures of both configurations.

Before and after
----------------

Release 1.0 is run 18 (runs/18_signoff.json), release 1.1 the ECO sign-off of
run 20. Slacks in ps, from the sign-off command on extracted parasitics.

=============================== =============== ===============
figure                          release 1.0     release 1.1
=============================== =============== ===============
setup, func, SS                 +11.628         +11.628
hold, func, FF                  +6.284          +6.222
hold, func, SS                  +21.068         +22.264
setup, shift, SS                +433.5          +433.1
hold, shift, FF and SS          +6.284, +21.068 +6.222, +22.264
placed cells                    91,395          91,443
cell area (um^2)                14,991.9        14,996.1
power, workload (mW)            165.106         165.108
static IR drop, VDD and VSS     2.09%, 1.82%    2.09%, 1.82%
wire length (um)                901,735         902,859
vias                            1,004,344       1,005,109
DRC violations                  0               0
router violations               0               0
port skew, clk (ps)             17.2            17.2
hold buffers                    3,593           3,593
RTL bench (s, eleven runs)      56 (nine runs)  78
=============================== =============== ===============

The hold report on the ECO layout (make eco-checks) counts the same 3,593
hold buffers by the same classes as release 1.0, because the ECO's repair
added none. The worst hold path at SS is the same in both releases, from
steer_tdata[114] to its port register. Its input delay counts from the clock
pin of the register nearest the registers' mean clock arrival. That mean
moved by 0.012 ps (386.640 to 386.652 ps at SS), no clock cell having
changed, which picked another register (gen_lane[5]...row_q[22] at 357.8 ps
in run 16's sign-off report, gen_lane[7]...row_q[6] at 358.7 ps in run 20's).
We take the move to come from the extraction of clock wires beside the
rerouted nets, and did not trace it further. The path therefore reads 1.2 ps more hold slack, with no cell or
wire of it changed.
