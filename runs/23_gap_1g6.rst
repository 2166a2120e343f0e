Run 23: release 1.3 timed at 625 ps
===================================

Purpose: the cheapest picture of the gap between release 1.3 and the 1.6 GHz
grade, before any run of the grade (the plan, section on the 1.6 GHz grade).

Database: release 1.3's routed and extracted layout, rebuilt from a clean
build folder at 16ea2fb (releases 1.0 to 1.2 equal to run 21's DEFs by
``make def-check``, and the ECO 2 DEF's sha256 f15b80c362..., run 22's).
Timing: the flow's own, at SS with the SPEF of ``make eco2-views``, the
grade's functional constraints (constraints/func_1g6.sdc: 625 ps, 20 ps of
setup uncertainty, 5% OCV, the same port budgets, scan_en held at 0), the
tree propagated (flow/report_gap.tcl, then scripts/gap_classes.py). It ran as
``make gap-report`` with the arguments that ``make gap-1.3`` now gives it.

1,825 setup endpoints fail; the worst misses by 60.3 ps.

=================================================================== ========= ==========
class (scripts/gap_classes.py)                                      endpoints worst (ps)
=================================================================== ========= ==========
lane multiplier first stage (register-file read to partial product)      1033      -60.3
compare unit step                                                          167      -52.5
other, ending in u_reduce_tree                                              45      -52.4
lane, later stages                                                         191      -48.1
register-file write port                                                   261      -41.9
other, ending in u_likelihood_div                                            5      -33.4
other, ending in u_accumulate                                               77      -30.4
other, ending in u_steer_loader                                              6      -28.7
clock gate enable                                                            1      -27.6
other, ending in u_det_ingress                                              12      -26.9
other, ending in u_sequencer                                                 6      -24.1
other, ending in u_csr                                                      21      -21.1
=================================================================== ========= ==========

No endpoint of the classes "bank or memory read", "memory input" or "port
register" fails. The classifier was seen to fail on a report cut short (no
count line) and on a line it cannot read.

Decision: the gap is a tenth of the period, in logic between registers, on
a layout with 11.9% SLVT against a cap of 32%. The grade starts with Vt and
synthesis for 625 ps (runs 24 to 26), and no stage is re-pipelined.
