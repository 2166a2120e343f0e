Run 33: release 1.4 signed off
==============================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 622a0f8
with an empty build folder and an empty home, 57 minutes, exit 0.

Releases 1.0 to 1.3 rebuilt to the final DEFs of runs 21 and 22 and the
grade to run 27's (``make def-check`` and ``make grade-def-check``), and
release 1.3's own checks and equivalence passed. Release 1.4 rebuilt to run
32's final DEF (sha256 be27365935..., runs/33_final_def.sha256); its ECO
swapped the same four hold buffers to SLVT. The sign-off run on
signoff/dml_doa_lp.toml gave::

    PASS  power        4 of 4 items passed, 1066 s
    PASS  frozen       4 of 4 items passed, 348 s
    PASS  slack        36 of 36 items passed, 564 s
    PASS  electrical   13 of 13 items passed, 562 s
    figures: ... power_mw=112.95 period_ns=0.694 setup_slack_ns=0.00859 hold_slack_ns=0.006504 ...
    SIGNOFF PASS dml_doa_lp: 30 passed; not applicable: antenna, rebuilt, levels, record

(runs/33_signoff_lp.json). The power report of that run (``make
lp-power-report``), the own checks on the revision's layout (scan shift
through all 8 chains, four-state reset check, floorplan and scan check on the
routed layout, Vt mix, clock report with every port register on its branch,
route check, hold buffers by class, spare check), the floorplan and scan
check on its placed layout, its pins check, its equivalence check
(EQUIVALENT) and the memory clock gate bench with both broken gates failing
all passed. The bench's runs took 46 s on this day's machine (38.8 s in run
31), over the 40 s that the sign-off command asks of a bench, as release 1.3's
did in run 22.

Before and after
----------------

Release 1.3 is run 22's layout, rebuilt byte for byte in run 27 and signed
off again by ``make signoff-1.3`` in that build folder; its power by class
and unit comes from ``make power-report`` on that run. Release 1.4 is run 33.
Power is on the bench's workload (106.5 us at 1.44 GHz) at the typical
corner, and the memory figures rest on the kit's typical-only memory views,
so they are estimates. The gain from gating a memory's clock rests on how
those views charge the clk pin: 1.35 pJ on each edge, whatever ce_in does.

======================================= ================== ==================
figure                                  release 1.3        release 1.4
======================================= ================== ==================
power (workload)                        165.11 mW          112.95 mW
internal, switching, leakage            90.44, 27.65,      38.04, 27.86,
                                        2.02 mW            2.04 mW
clock, sequential, combinational        9.59, 21.68,       8.56, 21.69,
                                        32.74 mW           33.91 mW
memories                                101.11 mW          48.78 mW
memories, drop analysis's fixed part    45.00 mW           45.00 mW
memories, the views' own power          56.11 mW           3.78 mW
steering banks (8), with fixed part     64.08 mW           35.00 mW
detection buffer (4), with fixed part   26.02 mW           10.53 mW
result queue (2), with fixed part       11.01 mW           3.26 mW
memory clock pin, steering bank         2.88e9 toggles/s   1.78e8 toggles/s
energy of the workload                  17,580 nJ          12,025 nJ
energy per detection (12,516 cycles     1.434 uJ           0.981 uJ
at the workload's mean power)
clock gates                             290                304 (14 on memories)
registers behind a gate                 11,881             11,881
hold buffers                            3,593 (0.10 mW)    4,018 (0.22 mW)
hold buffers on port inputs             748                1,161
hold buffers on memory inputs           0                  8
setup, SS                               +11.6 ps           +8.6 ps
hold, FF (func and shift)               +6.2 ps            +6.5 ps
hold, SS (func and shift)               +22.3 ps           +22.4 ps
setup in shift, SS                      +433 ps            +491 ps
cells synthesized                       79,044             79,076
cells placed (with spares and ties)     92,680             96,009
SLVT share of the final cells           11.9%              12.8%
cell area                               15,123 um^2        15,462 um^2
utilization (sign-off)                  47.9%              48.4%
static drop, VDD and VSS                2.09%, 1.82%       1.60%, 1.43%
wire length                             904,025 um         926,941 um
DRC and router violations               0 and 0            0 and 0
clk skew, port skew (sign-off)          38.7 ps, 17.2 ps   43.1 ps, 14.6 ps
clk mean arrival, SS and FF (sign-off)  386.7, 238.6 ps    385.7, 242.0 ps
clk insertion, SS (clock report)        390.6 to 429.3 ps  389.9 to 438.6 ps
clk insertion, FF (clock report)        234.1 to 267.3 ps  242.1 to 276.7 ps
port registers off their branch         0                  0
memories ahead of wrapper registers,    33.3 to 73.7 ps    32.5 to 70.2 ps
FF (mean of the wrapper's registers)
register file, worst setup SS           +50.5 ps (R2)      +30.6 ps (R2)
register file, worst hold FF            +17.1 ps (R0)      +18.4 ps (R0)
mutants, all and control                28 of 30, 20 of 20 28 of 30, 20 of 20
======================================= ================== ==================

The revision saves 52.2 mW. The memory views draw 52.3 mW less, as the plan
estimated (52.4 mW), since the memories' clock pins now toggle at the rate
of their accesses (6.2% of clk for a steering bank, 0.06% for a detection
buffer bank). All 304 clock gates draw 0.22 mW and the memory clock buffers
0.01 mW. The rest of the design is within about a milliwatt of release 1.3:
the clock tree draws 1 mW less, and the lanes 1.2 mW more (39.7 against
38.5 mW), since they were synthesized and laid out anew.

The hold buffers grew by 425, most of them on port inputs, whose minimum
external delay is zero: this layout's port registers arrive about 3 ps
later at FF than release 1.3's, and the repair pads more paths from the
ports. They draw 0.22 mW in all. The register file's R2 port keeps 30.6 ps
of setup at SS, against 50.5 ps in release 1.3, with the placement density
of 0.56.

Unchecked or open: the sign-off command's release bars (``--release``) were
not run; the pair tiles stand at 46.9 to 49.7% at placement under the open
floorplan_tile_density row; the two mutant survivors of release 1.3 survive
here too (the bench is locked).
