Run 38: release 3.0 signed off
==============================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 3346e15
with an empty build folder and an empty home, 56 minutes, exit 0.

Releases 1.0 to 1.3 rebuilt to the final DEFs of runs 21 and 22, the grade to
run 27's and release 1.4 to run 33's (``make def-check``, ``make
grade-def-check`` and ``make lp-def-check``). Release 3.0 rebuilt to run 37's
final DEF (sha256 66bc1871cb..., runs/38_final_def.sha256), with no swap in its
ECO stage. The sign-off run on signoff/dml_doa_4l.toml gave::

    PASS  crossings    6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      24 of 24 items passed, 2068 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       6 of 6 items passed
    figures: bench_detection_cycles=24856 bench_candidate_cycles=32 synth_cells=58685 die_area_um2=57485 ... power_mw=87.845 period_ns=0.694 setup_slack_ns=0.019446 hold_slack_ns=0.005182 ...
    SIGNOFF PASS dml_doa_4l: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

(runs/38_signoff_4l.json). The power report of that run (``make
4l-power-report``), the own checks on the derivative's layout (scan shift
through all 8 chains, four-state reset check, floorplan and scan check on
the routed layout, Vt mix, clock report with every port register on its
branch, route check, hold buffers by class, spare check), the floorplan and
scan check on its placed layout with nothing pending, its pins check, its
equivalence check (EQUIVALENT) and the memory clock gate bench on its
wrappers with both broken gates failing all passed. The bench's RTL runs
took 47.0 s, over the 40 s that the sign-off command asks of a bench, as
release 1.4's 46.3 s did in run 33; at 4 lanes the bench simulates twice the
cycles of a detection. The gate-level bench took 2,068 s in all, inside
the time-out that the configuration's patience of 4 gives, so the patience
was not raised.

Before and after
----------------

Release 1.4 is run 33. Power is on the bench's workload at the typical
corner, and the memory figures rest on the kit's typical-only memory views
and a fixed power for each memory, so they are estimates.

======================================= ==================== ====================
figure                                  release 1.4 (run 33) release 3.0 (run 38)
======================================= ==================== ====================
lanes                                   8                    4
cells synthesized                       79,076               58,685
  register-file slices, lanes           23,149, 33,704       20,608, 17,216
  reduction tree, coefficient unit      2,466, 332           1,234, 275
  other units                           19,425               19,352
cells placed (with spares and ties)     96,009               73,331
spare cells and ties                    1,226                1,077
cell area                               15,462 um^2          12,078 um^2
outline S, die area                     252.72 um,           239.76 um,
                                        63,867 um^2          57,485 um^2
utilization over the L at placement     62.3%                61.8%
utilization (sign-off, of the core)     48.4%                47.9%
pair tiles at placement                 46.9 to 49.7%        43.4 to 44.9%
SLVT share of the final cells           12.8%                8.6%
setup, SS                               +8.6 ps              +19.4 ps
hold, FF (func and shift)               +6.5 ps              +5.2 ps
hold, SS (func and shift)               +22.4 ps             +14.1 ps
setup in shift, SS                      +491 ps              +509 ps
ECO swaps after routing                 4                    0
hold buffers                            4,018                2,330
  on port inputs (endpoints)            1,161 (218)          736 (212)
  functional, other branch              1,524                671
  functional, other leaf of the branch  698                  353
  scan shift                            136                  116
  memory inputs                         8                    8
  input buffers of ports, gate inputs   147, 337             136, 310
register file, worst setup SS           +30.6 ps (R2)        +15.3 ps (R2)
register file, worst hold FF            +18.4 ps (R0)        +22.2 ps (W1)
coefficient loop L0, L1, L2, setup SS   +40.8, +190.6,       +41.5, +417.4,
                                        +412.2 ps            +379.6 ps
port slack, res input setup SS, hold FF +10.4, +47.6 ps      +18.4, +21.7 ps
port slack, steer input setup, hold     +4.6, +26.5 ps       +45.7, +10.4 ps
clk skew, port skew (sign-off)          43.1 ps, 14.6 ps     42.3 ps, 9.8 ps
clk mean arrival, SS and FF             385.7, 242.0 ps      369.5, 225.8 ps
power (workload)                        112.95 mW            87.85 mW
clock, sequential, combinational        8.56, 21.69,         7.14, 12.90,
                                        33.91 mW             19.98 mW
lanes and register file                 39.7 mW              21.69 mW
memories (with 45.0 mW fixed part)      48.78 mW             47.82 mW
steering banks, detection buffer,       35.00, 10.53,        34.04, 10.52,
result queue (with fixed part)          3.26 mW              3.26 mW
leakage                                 2.04 mW              1.97 mW
candidate, detection (bench)            16, 12,516 cycles    32, 24,856 cycles
detection at 1.44 GHz                   8.69 us              17.25 us
energy per detection (mean power)       0.981 uJ             1.515 uJ
wire length                             926,941 um           839,964 um
static drop, VDD and VSS                1.60%, 1.43%         1.21%, 1.09%
DRC and router violations               0 and 0              0 and 0
mutants, all and control                28 of 30, 20 of 20   29 of 30, 20 of 20
CI                                      10.1 min (fde11b4)   9.8 min (51bcc6f)
======================================= ==================== ====================

The derivative draws 25.1 mW less than release 1.4, nearly all of it in the
lanes and the register file (18 mW), the repairs' buffers and the clock
tree. The memories draw the same, since their 45 mW of fixed power and their
access rates per cycle barely change, so a detection costs about half again
as much energy: it takes twice the cycles at four fifths of the power.

The hold buffers fall from 4,018 to 2,330. The port inputs keep 736 of
them, since every port input has a minimum external delay of zero from the
port registers' mean arrival and the buffers supply the register's hold
time, the 8 ps uncertainty and the clock's derate (a median of 26.7 ps). The
port registers stay on their edge's branch within 5.3 ps of their mean, and
res_tready, whose fan-out into the result queue's load enables needed four
hold buffers and a swap after routing in release 1.4, needs none here: the
result queue sits at the column's south end over the res\_ pins, and its
port paths keep +18.4 ps of setup and +21.7 ps of hold, the narrowest window
of the port inputs. The steering inputs have the least hold (+10.4 ps) with
+45.7 ps of setup. The register file's R2 read keeps +15.3 ps of setup at
SS against +30.6 ps at 8 lanes, since a slice's read multiplexer has twice
the rows.

Unchecked or open: the sign-off command's release bars (``--release``) were
not run; one mutant survivor (a cycle counter bit stuck at 0) stays, the
bench being locked; the bench's RTL time stays over 40 s.
