Run 24: the grade with the 1.44 GHz settings
============================================

Settings: release 1.3's RTL synthesized for 625 ps (constraints/flow_1g6.sdc,
leak price 0.1), every layout setting of the 1.44 GHz part but
KEEP_SIZING_VT = 0, so that the repairs may change a cell's Vt; pins placed
by the placer, as in the 1.44 GHz flow. Six threads, working folder (the
flow of df0daae without the pin file, the Vt recovery and the density).

=================================== ===============================================
figure                              run 24
=================================== ===============================================
synthesis                           82,291 cells, 21.3% SLVT; -163 ps before any
                                    repair (result queue fan-out, ideal wires)
placed, SS, ideal clocks            -6.4 ps at one clock-gate enable (repair's last
                                    row), SLVT 30.6% after the placement repair
repairs behind the tree             76,081 cells resized, 52,386 of them to another
                                    Vt
global route                        1 overflowing gcell edge after repair
routed, flow's timing               setup +7.71 ps SS, hold +7.24 ps FF, +12.23 ps SS
SLVT                                31.3% (30.9% with the spares)
router violations                   0
own checks                          scan shift, four-state, floorplan and scan, Vt,
                                    clock, route, hold and spare checks passed
=================================== ===============================================

The sign-off command's frozen check, against release 1.3's DEF, failed: the
placer put 345 pins elsewhere and changed the order of 334, since its pin
places follow the netlist. Its slack, electrical, parasitics and corners
checks passed; the run was stopped there, as the layout was replaced.

Decision: the grade is no drop-in with its own pins. The floorplan takes
release 1.3's pins from a committed place_pin file (flow/pin_places.tcl,
written by scripts/pin_places.py from release 1.3's DEF), and
``make grade-pins-check`` compares the grade's final DEF with it; that check
was seen to fail on this run's DEF (690 differing lines).
