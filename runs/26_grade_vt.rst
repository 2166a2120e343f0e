Run 26: Vt recovery and placement density
=========================================

Settings: run 25's, with VT_RECOVER_TARGET = 27, VT_RECOVER_MARGIN = 20 and
PLACE_DENSITY = 0.56 (flow/grade.mk at df0daae). Working folder, six threads;
rebuilt from an empty grade folder, it gave the same final DEF (sha256
127b63f4ab...).

=================================== ===============================================
figure                              run 26
=================================== ===============================================
placed, SS, ideal clocks            +17.98 ps setup, +10.71 ps hold (make report)
global route                        -3.12 ps before repair, +1.48 ps after; 5
                                    overflowing gcell edges
Vt recovery                         3,973 cells back to LVT, SLVT 29,498 -> 25,525
                                    of 94,539 (27.0%); 37 fell under the margin
                                    before their turn; worst setup stayed +1.48 ps
routed, flow's timing               setup +4.23 ps SS, +102.93 ps FF; hold +4.23 ps
                                    FF, +13.92 ps SS
SLVT                                26.7% with the spares (25,525 of 95,755)
lane 7 in tile 3                    1,171 of 1,197 registers (97.8%)
own checks                          all of make grade-checks passed; pins check
                                    passed; equivalence EQUIVALENT in 25 s
bench, 0.625 ns                     lock, design and bench passed (12,516 cycles per
                                    detection, 16 per candidate)
=================================== ===============================================

Judged at placement: +18 ps with scan flops, clock gates, OCV and
uncertainty, where the plan allows down to -31 ps (5% of the period) before
the first tree; at global route the overflow was 5 gcell edges and setup met
after repair, so detailed routing went ahead.

Decision: these are the grade's settings. Run 27 is the whole sign-off from a
clean checkout.
