Run 29: no copies in the tree builder
=====================================

Settings: run 28's with CLOCK_GATE_COPIES = 0 (working tree at 7cab538, six
threads). The same layout was also made with four threads and gave the same
final DEF (sha256 20e743010e...), so the thread count does not change a
layout.

=================================== ===============================================
figure                              run 29
=================================== ===============================================
tree builder                        no copies; clk skew 19.1 ps, latency 380.5 to
                                    399.6 ps (estimate)
placed, SS, ideal clocks            +23.3 ps setup
after the tree's repair             +13.1 ps setup, +6.2 ps hold
global route                        +7.6 ps setup, +8.5 ps hold after repair; no
                                    gcell edge short of tracks
routed, flow's timing               setup +10.1 ps SS, hold +7.7 ps FF
clock report                        PASS: all 283 port registers on their branch
                                    (200 on port_south, 83 on port_west), within
                                    7.1 ps of their mean at SS and 4.3 ps at FF
own checks                          make lp-checks passed
placed floorplan check              FAIL: lane 6 keeps 1,064 of 1,197 registers in
                                    tile 3 and the strip below, under 90%
=================================== ===============================================

The placed check fails on one lane. At a placement density of 0.52 the placer
spreads lane 6 out of tile 3 (lane 6 and 7 share it), as it spread lane 7 in
the grade's run 25. We placed the revision again at 0.54 and 0.56 (place, the
placed report and the check, four threads each):

================= ================= ============= =====================
placement density lane 6 in tile 3  placed setup  tile densities
================= ================= ============= =====================
0.52 (run 29)     89.7%             +23.3 ps      46.7 to 48.2%
0.54              93.0%             +20.3 ps      46.5 to 49.0%
0.56              95.6%             +22.9 ps      46.9 to 49.7%
================= ================= ============= =====================

(lane shares counted by register name, as the check does but without its
staging filter.) Both pass. We took 0.56, the grade's value, for the larger
margin on the lane check at the same placed slack. The tiles stay over the
plan's 45% under the open item floorplan_tile_density.
