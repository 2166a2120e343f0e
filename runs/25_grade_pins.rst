Run 25: the grade with release 1.3's pins
=========================================

Settings: run 24's, with PIN_PLACES = flow/pin_places.tcl. Working folder,
six threads.

=================================== ===============================================
figure                              run 25
=================================== ===============================================
global route                        4 overflowing gcell edges after repair, +7.27 ps
                                    on global-route wires
routed, flow's timing               setup +6.19 ps SS, hold +7.83 ps FF, +24.54 ps SS
SLVT by stage                       10.5% after global placement, 30.0% after the
                                    placement repair, 36.3% routed, 35.8% with the
                                    spares
lane 7 in tile 3                    1,066 of 1,197 registers (89.1%)
sign-off, all but function          setup +8.931 ps, hold +4.832 ps, IR drop VDD
                                    2.29%, VSS 1.99% at the scaled macro power,
                                    186.78 mW, DRC and router violations 0
=================================== ===============================================

The sign-off command ran every check but the function group
(runs/25_signoff_1g6_partial.json): frozen (pins, pin order, ports, outline),
timing, layout, decks and logic passed; goals failed only because the bench
that measures the throughput figures was not run.

Two own checks failed: the Vt check (35.8% SLVT against the 32% cap) and the
floorplan check (lane 7 kept 89.1% of its registers in tile 3 and the strip
below it, under 90%).

Causes, read from the logs and the DEF:

- The repairs before detailed routing size all cells together, for slack and
  area, and with Vt free they move cells on paths that met to SLVT as well;
  each repair behind the tree added more.
- The pair tiles fill to 50.3 to 51.1% with the grade's larger cells and
  buffers, against the placer's target density of 0.52, so the placer spread
  lane 7's registers past tile 3's south edge at y = 126.4 um (63 of the
  register-file row flops and 15 coefficient registers lay just below it,
  around y = 120 um).

Decision (run 26): give back to LVT, after the last repair, the SLVT cells
that keep 20 ps of slack, the most slack first and each timed again before
its swap, down to 27% of the cells; place at a density of 0.56.
