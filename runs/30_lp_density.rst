Run 30: the revision's settings
===============================

Settings: run 29's with PLACE_DENSITY = 0.56 (flow/lp.mk at d3f4a6d), eight
threads in the working build folder. Run 31 rebuilt it from a clean checkout
at six threads with the same final DEF (sha256 4b0419cc3d...).

=================================== ===============================================
figure                              run 30
=================================== ===============================================
placed, SS, ideal clocks            +22.9 ps setup (make report)
placed floorplan check              passed; lane 6 holds 95.6% of its registers in
                                    tile 3; tiles at 46.9 to 49.7% (pending row)
tree builder                        no copies; skew 21.0 ps, latency 372.0 to
                                    393.0 ps (estimate)
after the tree's repair             +4.5 ps setup, +6.0 ps hold
global route                        -5.9 ps before repair, +9.1 ps after; hold
                                    +8.6 ps; no gcell edge short of tracks
routed, flow's timing               setup +11.7 ps SS, +164.0 ps FF; hold +6.3 ps
                                    FF, +23.5 ps SS
clock report                        all 283 port registers on their branches,
                                    within 8.6 ps of their mean; memories 27.6 to
                                    56.0 ps ahead of their wrappers' registers at FF
hold buffers                        3,554 (release 1.3: 3,593), 12 of them on 8
                                    memory inputs
SLVT                                11.5% of the final cells
own checks                          make lp-checks, lp-placed-check, lp-pins-check,
                                    lp-equiv (EQUIVALENT), macro-gate-check and
                                    macro-gate-mutant passed
=================================== ===============================================

Judged at placement: +22.9 ps with scan flops, clock gates, OCV and
uncertainty, against the plan's bound of -35 ps (5% of 694 ps). At global
route no gcell edge was short of tracks and setup met after repair, so
detailed routing went ahead. The router left no violation, so no ECO stage
was needed for last violations.

Decision: these are the revision's settings. Run 31 is the whole sign-off
from a clean checkout. It found that this layout's setup repair before the
tree had removed the buffer of reg_addr[3], which the own checks do not
look for.
