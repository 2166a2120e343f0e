Run 12: first full pass to GDS and the first whole sign-off run
===============================================================

Run 12 took the netlist of the RTL at 592dd6c through every stage for the
first time: clock tree, repair behind it, global route, detailed route on M2
to M7, fillers and the GDS merge. It ran from the working tree just before
commit 2c8e892, whose only difference is how the memory clock pins are
tapped (below). The whole sign-off run then read its DEF and GDS.

Stages and figures
------------------

The tree was built from the clk pin through a root and a centre buffer and
seven branch buffers (two port branches, the control region and the four
tiles). From the stage logs::

    [INFO CTS-0901]  Latency 444.1 - 461.3 ps, skew 17.2 ps, largest slew at a register 32.4 ps
    [INFO RSZ-0032] Inserted 9352 hold buffers.            (repair behind the tree)
    [INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.
    [INFO RSZ-0032] Inserted 2200 hold buffers.            (repair at global route)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO DPL-0001] Placed 449033 filler instances.

Global route ended with no edge short of tracks. Seven gcell edges used part
of the reserve that the layer adjustments keep for detailed routing (50% on
M2, 30% on M3, 15% above). Detailed routing took 13 s on 8 threads and left
no violation. The kit's LEF has no antenna rules, so antenna repair found
nothing, as expected.

Sign-off
--------

``signoff run signoff/dml_doa.toml`` ran whole on the copy of this layout in
about 35 minutes. Its verdict::

    SIGNOFF FAIL dml_doa (not signed off): 26 passed; failed: structure, crossings, record

============ ======= ==============================================================
group        result  lines from the report
============ ======= ==============================================================
lock, size   pass    78,010 logic cells of the 170,000 in the limits file
design       pass    14 of 14
structure    FAIL    26 unread inputs not listed under [[allow]]
placement    pass    4 of 4
bench        pass    detection_cycles 12,516, candidate_cycles 16
crossings    FAIL    57 crossings with no [[crossing]] entry (the register port)
coverage     pass    98.8% of lines, 98.4% of branches
equiv, rtl   pass    2,208 of 56,525 rtl points rest on 20,000 random cycles
grid, ir     pass    IR drop 2.10% (14.7 mV), limit 3%
lvs, drc     pass    0 DRC violations; 75,784 markers in 15 rules that stock blocks
                     break too; the memories are black boxes
electrical   pass    13 of 13
slack        pass    36 of 36: setup +15.7 ps at SS, hold +4.8 ps at FF (func);
                     shift mode hold +4.8 ps at FF
clocks       pass    16 of 16: latency 433 ps at SS, skew 37.6 ps, port skew 8.0 ps
mutants      pass    28 of 30 (survivor det_cycles_q[24], as before)
power        pass    166.9 mW, of which 101.1 mW in the memories
routing      pass    0 router violations, 918,605 um of wire
gatesim      pass    18 of 18
record       ERROR   runs/signoff.csv has no row for dml_doa yet
============ ======= ==============================================================

Both failures are in the configuration, not the layout. The register port's
synchronized request and acknowledge, and the address, data and read data
that the handshake holds, had no [[crossing]] entries. The 26 unread inputs
are byte address bits 1:0, which the interface ignores, and write data bits
31:8, which no register field reads. Commit 9a2d42f lists both with their
reasons. The record check wants a run with ``--record``, which the next
whole run (run 14) makes.

Memory clock pins
-----------------

The plan taps each memory clock pin one buffer level above its wrapper's
registers (DR-9). We tried three taps on this placement before run 12, with
hold read at the fast corner on placement estimates before repair:

================================================== ============== =============
tap                                                worst hold     hold buffers
================================================== ============== =============
input net of the leaf buffer of the wrapper's      -132 ps        14,562
enable register
input net of the nearest leaf buffer               -61 ps         not repaired
own BUFx8 beside the write-data gate, fed from the -15 ps at 428  8,991 + 2,200
gate's clock net (run 12)                          memory pins
own BUFx12 at the memory pin, fed from the net     -28 ps at 159  7,851 + 2,209
above the gate's leaf buffer (runs 13, 14)         memory pins
================================================== ============== =============

The first tap put the pin on a net whose wire ran 130 ps to the memory. The
last keeps the wire behind the memory's own buffer and clocks the memory 40
to 62 ps ahead of its wrapper's registers at FF (run 14, clock summary), which
is what DR-9 asked for. Most hold buffers are not at the memories: before
repair, the endpoints short of hold are the lanes' staging registers, the
steer_ and det_ port registers (in the trial before run 12 they sat about
30 ps after the reference register at the mean arrival, from which the input
budgets count) and the detection buffer's read data. Their number stays the main cost of this tree (about 10,000
buffers, 11% of the final cells).

What was not run
----------------

The project's own checks on this layout (scan shift, clock summary, route
check) were written during this run and first ran on run 13.
