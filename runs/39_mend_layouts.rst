Run 39: first layouts of the four releases with the register-read mend
======================================================================

Settings: each release's own settings at the commits before ab0f274, with a
stand-in for the bench patch (the bench is not part of synthesis), in the
working build folder: release 1.3.1 at 4 threads, release 1.4.1 at 4, the
grade at 3 to 6 and release 3.0.1 at 4, side by side. Each layout took 2.5 to
4.5 minutes. The sign-off command ran ``--only
timing,crossings,structure,frozen,size`` on each.

The mend adds one flop and a few gates to the register port and takes the
reset out of the CSR read data's clock gate, so synthesis gave 78,331 cells
at 8 lanes where release 1.3 had 79,044 (release 1.0's netlist with ECO 1's
48 cells); the crossings check found the new flag's crossing under its new
entry in every release (7 of 7 items).

=================== ============================== ===============================
release             first layout                   after the fixes below
=================== ============================== ===============================
1.3.1               every check run passed         every check run passed
1.4.1               electrical: scan_out_buffer_2  every check run passed
                    at 0.333 ns slew at SS (0.32)
2.0.1 (grade)       electrical: rst_n meets logic  first fix: setup -5.9 ps at SS
                    with no buffer                 (15 port inputs); with the ECO
                                                   -1.0 ps (2); second fix: every
                                                   check run passed
3.0.1               every check run passed         every check run passed
=================== ============================== ===============================

Causes and fixes:

* The scan stitch put each scan-out buffer on its chain's last flop. In
  release 1.4.1 chain 2 ended in the detection ingress, some 285 um from its
  pin on the south edge, and the held port buffer drove that wire itself,
  which no repair may buffer while the port buffers are held. The stitch now
  places the buffer at its pin, inside the core, so the long wire runs ahead
  of it where repairs can buffer it (flow/scan_chains.tcl). This moves every
  release's layout.
* The grade's placement repair removed the buffer of rst_n, whose two
  synchronizer first stages it then drove directly, which the sign-off's
  port-buffer item fails. Holding every port buffer in the grade (as
  releases 1.4.1 and 3.0.1 do) left 15 port inputs short of setup at SS by
  up to 5.9 ps, because the repairs could no longer trade the port buffers
  against the hold buffers behind them; the ECO of threshold swaps that
  releases 1.4.1 and 3.0.1 end with, added to the grade, brought that to
  -1.0 ps on two inputs and stopped short of its margin. The grade now holds
  only the reset pins' buffers (KEEP_PORT_BUFFER_PINS) and keeps the ECO
  stage, which then swaps nothing. The grade's Vt recovery tried to swap a
  held port buffer and stopped the run; it now leaves held cells.

Runs 40 to 43 sign off the four releases from clean checkouts.
