Run 37: the derivative at a placement density of 0.50
=====================================================

Settings: run 36's with PLACE_DENSITY = 0.50 (flow/4l.mk at 12b7bca), eight
threads in the working build folder, then the sign-off command on a copy of
the build folder (``signoff run signoff/dml_doa_4l.toml -D l4=...``).

=================================== ===============================================
figure                              run 37
=================================== ===============================================
placed, SS, ideal clocks            +15.3 ps setup (make 4l-placed-check: tiles
                                    44.9, 44.6, 43.4 and 44.6%, 0 violations with
                                    nothing pending)
global route                        +9.4 ps setup and +8.1 ps hold after repair; no
                                    gcell edge short of tracks
routed, flow's extracted timing     setup +13.7 ps SS, hold +5.6 ps FF
ECO stage                           no swap
sign-off setup, SS                  +19.4 ps
sign-off hold, FF and SS            +5.2 ps and +14.1 ps, both modes
power (workload)                    87.85 mW (goal 125), 47.82 mW of it in the
                                    memories
static drop, VDD and VSS            1.21% and 1.09%
hold buffers                        2,330; 736 of them on 212 port inputs, none on
                                    res_tready
bench                               32 cycles a candidate, 24,856 a detection
=================================== ===============================================

Every check of the sign-off run passed but ``record``, which wants the
configuration's first row in runs/signoff.csv and so passes only under
``--record``::

    PASS  crossings    6 of 6 items passed, 97 s
    PASS  gatesim      24 of 24 items passed, 2004 s
    PASS  goals        4 of 4 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    figures: bench_detection_cycles=24856 bench_candidate_cycles=32 ... power_mw=87.845 period_ns=0.694 setup_slack_ns=0.019446 hold_slack_ns=0.005182 ...

The gate-level bench took 2,004 s in all, the four backpressure runs about
25 minutes each beside one another, inside the time-out that patience 4
gives. The first attempt at this run judged a copy whose GDS was still run
36's (the copy was taken while the GDS merge ran), and lvs failed on every
shape; the run was stopped and made again on the right GDS.

The own checks on the final layout passed (make 4l-checks, 4l-equiv,
4l-pins-check, 4l-macro-gate-check). Decision: this is the derivative's
layout; run 38 signs it off from a clean checkout.
