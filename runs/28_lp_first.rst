Run 28: the low-power revision's first layout
=============================================

Settings: the 1.44 GHz part's, with MACRO_CLOCK_GATES = 1 and
LOCK_CLOCK_NETWORK = 1, on release 1.3's RTL with eco/low_power_rtl.patch
(working tree before 7cab538, eight threads). The layout went from synthesis
to GDS and the spare cells, and a whole sign-off run judged it.

=================================== ===============================================
figure                              run 28
=================================== ===============================================
synthesized cells                   79,076 (release 1.3: 79,044)
after the tree's repair             +15.5 ps setup, +5.6 ps hold (flow's timing)
global route                        +10.1 ps setup, +7.1 ps hold after repair; no
                                    gcell edge short of tracks
routed, flow's timing               setup +15.3 ps SS; hold +8.6 ps FF
sign-off (no --record)              30 checks passed; setup +19.4 ps SS, hold
                                    +8.4 ps FF in both modes; power 112.91 mW;
                                    drop 1.54%; record failed (figures not yet in
                                    runs/signoff.csv)
memory clock pins                   1.78e8 toggles a second on each steering bank
                                    (6.2% of clk), from the sign-off's simulation of
                                    the final netlist
clock report                        FAIL: 156 of the 283 port registers hang from
                                    the trunk
=================================== ===============================================

The power goal is met with the margin that the plan estimated (112.4 mW).
The memories now draw 48.8 mW, of which 3.8 mW is the views' own power and
45.0 mW the drop analysis's fixed part.

The clock report finds 156 port registers off their branch, such as
u_det_ingress.pin_data_q[52] on clk. Its leaf net is driven by
clone_1_clk_branch_port_west_18615, one of five copies of clock buffers that
the tree builder made (its log counts them), fed from a leaf of the trunk. It was there in the database right after clock_tree_synthesis, so the
repairs behind the tree, which the clock lock holds, did not make it. The
grade's database shows the same: its ten copies, among them eight of the
south port branch buffer, are in build/1g6/pnr/10_clock_tree.odb and not in
the placed database. The grade's clone came from the tree builder too.

Fix: CLOCK_GATE_COPIES = 0, which gives the tree builder its option for no
copies of gates (tools/layout_hooks.tcl), and a clock report that fails when
a port register hangs from any branch but a port branch
(--ports-on-branches). On this run's arrivals that check fails at both
corners. On release 1.3's it passes, and on the grade's it finds 180, so the
grade's clock report runs without it and the case stays listed.
