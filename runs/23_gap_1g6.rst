Run 23: release 1.3 timed at 625 ps
=================================================================== ========= ==========
class (scripts/gap_classes.py)                                      endpoints worst (ps)
=================================================================== ========= ==========
lane multiplier first stage (register-file read to partial product)      1033      -60.3
compare unit step                                                         167      -52.5
other, ending in u_reduce_tree                                             45      -52.4
lane, later stages                                                        191      -48.1
register-file write port                                                  261      -41.9
other, ending in u_likelihood_div                                           5      -33.4
other, ending in u_accumulate                                              77      -30.4
other, ending in u_steer_loader                                             6      -28.7
clock gate enable                                                           1      -27.6
other, ending in u_det_ingress                                             12      -26.9
other, ending in u_sequencer                                                6      -24.1
other, ending in u_csr                                                     21      -21.1
=================================================================== ========= ==========

No endpoint of the classes "bank or memory read", "memory input" or "port
register" fails. The classifier was seen to fail on a report cut short (no
count line) and on a line it cannot read.

Decision: the gap is a tenth of the period, in logic between registers, on
a layout with 11.9% SLVT against a cap of 32%. The grade starts with Vt and
synthesis for 625 ps (runs 24 to 26), and no stage is re-pipelined.
