dml_doa: deterministic maximum-likelihood direction-of-arrival estimator
=========================================================================

dml_doa estimates the directions of two targets for every radar detection of
a 4D imaging radar. It is a flat hard macro in ASAP7 that runs at 1.44 GHz,
36 times the 40 MS/s chirp sampling rate. The processor carries four of them.
The ports and registers are specified in the interface document (Interface of
dml_doa), and this document gives the function, the number formats, the
schedule, the memories, the clocks and the floorplan.

Function
--------

A detection is a 16-bit tag and a snapshot x of 32 complex samples from a
32-element array. The steering grid holds 256 vectors a(0) to a(255) of the
same format. For each detection we

1. sweep the grid for the best single target, giving index S,
2. run pass 1, which holds a(S) fixed and searches target B,
3. run pass 2, which holds a(B) fixed and searches target A again.

The result is the indices of A and B and their likelihoods, in the order of
the detections.

Every candidate goes through the same four vector operations, so the sweep is
a pass with the fixed vector u set to zero. With u fixed and a = a(i) the
candidate:

====== ==================================== =====================================
step   operation                            result
====== ==================================== =====================================
P1     c = sat16(rhu(u^H a, 20))            Gram-Schmidt coefficient, complex
P2     b = sat18(rhu(a * 2^14 - c * u, 14)) orthogonalized candidate, complex
P3     p = b^H x                            40-bit saturating accumulators
P4     d = b^H b                            40-bit saturating accumulator, real
====== ==================================== =====================================

The likelihood of the candidate is |p|^2 / d. It is the energy of the
snapshot along the part of a(i) that is orthogonal to u.

Number formats
~~~~~~~~~~~~~~

Every rule below applies to the real and imaginary parts separately.

* Inputs. Snapshot and steering samples are signed 16 bits and are sign
  extended to 18 bits in the register file. u is either a(S) or a(B), or zero.
* rhu(v, n) is v shifted right n bits with rounding half up, that is
  floor((v + 2^(n-1)) / 2^n).
* sat16 and sat18 clamp to the two's complement range of 16 and 18 bits.
* Accumulators are 40 bits and clamp symmetrically to -(2^39 - 1) to
  2^39 - 1, so that |p|^2 fits in 79 bits. A pass is LANES-wide: beat r adds
  the exact products of elements (32/LANES) * L + r for every lane L, and the
  accumulator takes acc = sat40(acc + beat sum) once per beat, in beat order,
  starting from zero. With 16-bit inputs no accumulator reaches its limit:
  P1 stays below 2^36, P3 below 2^38, and d at most ||a||^2 + 128|c|^2, which
  is below 5 * 2^36. The saturation stands as the requirements state it, and
  the result is therefore the same at 4 and 8 lanes.
* P1 forms sum(conj(u_k) * a_k), P3 sum(conj(b_k) * x_k) and P4
  sum(b_k.re^2 + b_k.im^2). The product c * u in P2 is not conjugated.
* The coefficient c is rhu(u^H a, 20) saturated to 16 bits, and b is
  rhu(a * 2^14 - c * u, 14) saturated to 18 bits. The product c * u and the
  subtraction are exact, and only their result is rounded and saturated.

The update shift of 14 assumes that the grid is normalized to
\|a_k\| = 2^14.5 (23170 counts) for every element, so that ||u||^2 = 2^34 and
c is the projection coefficient scaled by 2^14. Under that normalization
\|c\| stays below 2^14, \|b_k\| below 2^15.5 and every accumulator below 2^37,
so no saturation acts. The normalization is a requirement on the grid. A grid
that breaks it is processed with exactly the same arithmetic and saturation
rules, and the model reproduces the result bit for bit, but the likelihoods
then no longer rank directions correctly.

Comparison, validity and masking
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A candidate is valid when d is at least 256 and its index is not masked.
Candidates are visited in index order 0 to 255. A valid candidate replaces the
best one so far when the best is invalid, or when

    |p_new|^2 * d_best > |p_best|^2 * d_new

by exact cross-multiplication of the 79-bit |p|^2 and the 40-bit d. Only a
strictly better candidate wins, so ties go to the lower index.

The bound of 256 on d removes candidates whose orthogonalized residual is
rounding noise. A grid point that repeats the fixed vector u (both ends of a
grid that spans -90 to +90 degrees hold (-1)^k * 23170, for example) leaves
b_k of about one count after Gram-Schmidt, because c misses 2^14 by one, and
d = 32. Its likelihood |p|^2 / d would be huge and meaningless. The noise
bound follows from the rounding of c (at most half a count in each part,
which moves each b_k by at most 1.0) and of b (half a count in each part),
which give |b_k|^2 of at most 2.9 and d of at most 94 for 32 elements. A
genuine neighbour of u on the grid lies many orders of magnitude above 256.

Pass 1 masks index S and pass 2 masks index B, because the fixed vector's own
residual is rounding noise as well. If the sweep has no valid candidate, S is
0 and pass 1 runs with u = a(0) and index 0 masked. If pass 1 has no valid candidate, pass 2 runs
with u = 0 and no index masked, so that it repeats the single-target sweep.

Each reported likelihood is min(floor(|p|^2 / d) >> 4, 2^32 - 1) of the
winner, from a sequential divider that runs after the pass. A pass without a
valid candidate reports index 0, likelihood 0 and sets its no-target flag.
Target A is the winner of pass 2 and target B that of pass 1.

Lanes, register file and schedule
---------------------------------

LANES is the sizing parameter, 8 or 4. Elaboration stops on any other value,
because lane L owns elements (32/LANES) * L to (32/LANES) * (L + 1) - 1 of
every vector, one per row of its register-file slice, and only a divisor of 32
gives every element one owner.

The register file holds four vectors: V0 the snapshot x, V1 the fixed vector
u, V2 the candidate a and V3 the orthogonalized b. It has three read ports and
two write ports, each one element per lane per cycle, and fixed roles:

====== ============================================================
port   use
====== ============================================================
R0     multiplier operand A
R1     multiplier operand B
R2     Gram-Schmidt minuend a in P2
W0     loads: snapshot, steering rows and the zero vector
W1     orthogonalized b from P2
====== ============================================================

A read takes one cycle, from the registered address to the lane operand
registers, and a row written in one cycle is readable on every port in the
next. A read samples the row before the clock edge that ends its cycle, so a
row can be written in the cycle of its last read.

At 8 lanes a pass over a vector takes 4 beats and a candidate slot 16 cycles.
Two candidates are in flight, so that the coefficient loop of candidate k+1 is
hidden behind P3 and P4 of candidate k.

=========== =========== ==========================================
slot cycle  operation   reads and writes
=========== =========== ==========================================
0-3         P1 of k+1   R0 = V1 (u), R1 = V2 (a of k+1)
4-7         P3 of k     R0 = V3 (b of k), R1 = V0 (x)
8-11        P4 of k     R0 = V3, R1 = V3
12-15       P2 of k+1   R0 = V1, R2 = V2, c from the coefficient register;
                        V3 written through W1 a few cycles later
13-16       load        V2 row r = a of k+2 through W0, after P2 read it
=========== =========== ==========================================

The coefficient loop has 9 cycles, from the read of P1's last beat (cycle 3)
to the first P2 multiply (cycle 13 uses what is registered at the end of cycle
12). In general, with B = 32/LANES beats, P1 takes cycles 0 to B-1, P3 B to
2B-1, P4 2B to 3B-1 and P2 3B to 4B-1, and the load of V2 takes cycles 3B+1
to 4B. At 4 lanes each pass therefore takes 8 beats and the slot 32 cycles.
The model's slot check (model/slot_check.py) walks this schedule cycle by
cycle at both lane counts.

A detection costs about 20 cycles of snapshot load, 3 x 256 x 16 = 12,288
cycles of sweeps, about 30 cycles of fill and drain for each sweep and two
fixed-vector loads, which is about 12,500 cycles against the specification's
18,000 at 8 lanes, and about 25,000 against 36,000 at 4 lanes. The figure
bounds the cycles from the cycle a detection's last beat is taken to the
cycle its result's beat 0 is valid, with the estimator idle and room in the
result queue. The divider and
the result write overlap the next detection.

Memories
--------

============================ ================ ===============================================
instances                    macro            organization
============================ ================ ===============================================
u_det_buffer bank 0 to 3     fakeram_256x64   detection slot d, beat j in bank j mod 4 at
                                              address 4d + j/4
u_steer_bank 0 to 7          fakeram_256x128  grid point i at address i, bank k holds
                                              elements 4k to 4k+3
u_result_queue bank 0 and 1  fakeram7_128x64  result n at address n mod 128, bank 0 beat 0,
                                              bank 1 beat 1
============================ ================ ===============================================

Every macro sits behind its wrapper (sram_256x64, sram_256x128, sram_128x64),
which registers address, data and enables next to the macro pins and registers
the read data next to its pins. A request made in cycle t is therefore
returned by the wrapper in cycle t + 3. The kit's behavioural models write by
OR, and fakeram7_128x64 has none, so the project keeps its own model of each
macro with the testbench. The macros' Liberty views are typical only, so the
slow and fast corners derate them by 10%, and every figure that rests on them
is an estimate. In release 1.4 each wrapper also passes its macro's clock
through a clock gate, so that the macro is clocked only on the edges of its
accesses (see The low-power revision).

The detection buffer is single ported. The ingress always wins its bank, and
it writes one bank a cycle, so the snapshot load reads the other three and
takes at most six cycles. The words pass through a 256-bit register in the
sequencer into 1,024 bits of staging registers in the lanes (each lane keeps
its own words), and every lane writes its rows of V0 through W0 once all 16
words have arrived. The staging costs about 1,300 flops more than staging in
the steering banks' output registers would, most of them inside the pair
tiles, and is a candidate for the area that the tiles lack (see Floorplan). A
steering load holds all eight steering banks from its first beat to its last,
and no detection starts meanwhile.

Clocks, resets and modes
------------------------

========= ========= =========================================== ===================
clock     port      period                                      uncertainty
========= ========= =========================================== ===================
clk       clk       0.694 ns in func, 10 ns in shift            20 ps setup, 8 ps hold
reg_clk   reg_clk   10 ns in both modes                         300 ps setup, 8 ps hold
========= ========= =========================================== ===================

The two clocks are asynchronous. The only crossing is the register port: a
four-phase handshake whose request and acknowledge pass through sync_2ff,
while address, write data and read data are held stable by the handshake.
The CSR's read data loads only on a request, so a clk reset does not clear it
between the acknowledge and its capture in reg_clk. A flag that the clk side
sets with the acknowledge, and holds with it, marks an access that the clk
reset met, and the register port refuses and counts that access. rst_n is
also synchronized into reg_clk, so that the register port can refuse
clk-domain accesses while that domain is in reset.

rst_n and reg_rst_n are asynchronous, active-low inputs. Each is synchronized
by reset_sync in its own domain and then used as a synchronous reset, because
ASAP7 has no scan flop with an asynchronous reset. Only control registers are
reset. The data path and the memories are not. A clock gate whose group holds
a reset register is enabled by its enable or by the domain's reset, since a
synchronous reset cannot pass a closed gate. What each reset does at the
ports is given in the interface document.

The SDC modes are func and shift. Shift runs both clocks at 100 MHz with
scan_en at 1. Every flop is a scan flop and each chain stays in one clock
domain: chains 0 to 6 in clk and chain 7 in reg_clk. Clock gates (clock_gate,
around the kit's integrated clock gate with its test enable on scan_en) sit at
every register group with an enable, the register-file rows first. Port
registers are the exception. They use load-enable multiplexers and no gate,
so that they stay on plain leaves of one clock branch. The scan ports stand in
the RTL with the outputs tied low, and scan insertion after the floorplan
connects them.

Size and lane count
-------------------

The first synthesis of the whole design at LANES = 8 gave 79,053 cells, and
the RTL of commit 592dd6c gives 78,428 cells with 18,288 registers, at the slow
corner with registers kept (about 5% more cells than a free synthesis). By
unit:

============================== =======
unit                           cells
============================== =======
lanes (8)                      33,185
register-file slices (8)       23,096
compare_unit                    5,726
steering-bank wrappers (8)      3,496
reduce_tree                     2,493
det_ingress                     2,173
sequencer                       1,778
result_queue                    1,209
steer_loader                    1,176
det_buffer                      1,035
csr                               920
accumulate                        733
likelihood_div                    687
reg_port                          369
coef_unit                         338
============================== =======

LANES stays at 8, the planned value. It is the value nearest to the estimate
of 85,000 cells, since 4 lanes give about 54,700, and it is the only one at
which the specification's throughput figures (16 cycles a candidate, 18,000 a
detection) apply. Placement adds taps, port buffers and repair buffers, and
the placed design holds about 85,900 cells.

Floorplan
---------

The outline is a square of side S with its north-east quarter cut out. The
notch has no rows, cells, routing, power grid or pins. S is set so that the
placed design (legal, with taps, before the clock tree) uses 62% of the
L-shaped core:

    S_core^2 = (4/3) * (A_cells + 14,767 um^2) / 0.62

where 14,767 um^2 is the area of the fourteen macros (four 16.72 x 42 um,
eight 16.72 x 84 um and two 16.72 x 21.6 um). The core margin of 1.08 um is
added on both sides and S is rounded up to 0.54 um. The frozen RTL placed at
14,378 um^2 of cells with taps (run 13 in runs/), which gives S = 252.72 um, a
die of 63,867 um^2 and 61.9% over the L. The setting PLACED_CELL_AREA in
flow/config.mk holds that area. The outline was fixed at RTL freeze and does
not move with later runs.

The lanes are grouped in four pair tiles, each two steering banks with two
lanes between them. The banks' pins face the lanes (the west bank MY, the east
bank R0), so the bank read path is one local register stage. A tile is about
70 um wide and spans its arm above a strip of about 11 um along the south edge,
with the banks at one end (the south end in the south arm, the north end in
the north-west arm) and a band of rows at the other.

* In the south arm, tile 0 stands at the west edge, a central column of 34 um
  follows, and tiles 1 and 2 fill the rest.
* Tile 3 stands in the east part of the north-west arm, over the central
  column.
* The central column holds the reduction tree, accumulators, coefficient
  unit, sequencer and, at its south end above the res\_ pins, the two
  result-queue macros.
* The detection buffer (two columns of two macros), the ingress, the compare
  unit and the divider stand in the west part of the north-west arm, next to
  the det\_ pins.
* The south strip holds the port registers, the steering distribution
  registers and the register port.

The plan gave each pair tile about 1,700 um^2 of cells and a density of about
40%, with a limit of 45% at placement. The lanes, register-file slices and bank
wrappers synthesize to about 2,550 um^2 a tile, and at 62% over the L the
tiles hold 46.5 to 47.5% (run 14). Wider tiles, caps on the tiles' density and
60% utilization were tried (runs 04, 05 and 10) without reaching 45%, so the
item stays open.

Pins follow the data flow: det\_ on the west edge, and steer\_, res\_, reg\_,
scan\_, the clocks and the resets on the south edge, none on the notch's edges.
The clk pin sits on the south edge at about 0.42 S, below the L's centroid.

The power grid has M1 and M2 follow-pin rails, M5 and M6 straps, M7 straps
that join M6 to the M8 straps, and M8 and M9 straps that carry the block's
supply pins. Each macro gets M5 straps over its M4 supply pins. Signals route
on M2 to M7. The drop analysis takes 4 mW per 256x128 macro, 2.5 mW per 256x64
and 1.5 mW per 128x64, against 3% on each rail.

Clock structure
~~~~~~~~~~~~~~~

The clk tree starts with a root buffer right above the clk pin and a centre
buffer at the L's centroid (5/12 S from the south and west edges). One branch
buffer is placed at the centre of each group of sinks: the four pair tiles,
the control region (everything else), the 83 port registers of the west edge
and the 200 of the south edge. The tree builder then balances the whole tree
in one call, with its skew bounded at 25 ps and clock wires estimated on M4 to
M7. It keeps the trunk and branch buffers but moves about 1,400 sinks of the
control region and the tiles onto subtrees that it grows from the trunk; the
port registers all stay on their edge's branch. In run 14, with extracted
parasitics, the clk insertion delay is 389 to 427 ps at SS and 234 to 265 ps
at FF, and every port register lies within 10 ps of the port registers' mean
arrival at both corners. reg_clk has a small tree of its own (84 registers,
186 to 189 ps at SS).

The memories' clock pins are held off the tree while it is built. Each then
gets its own buffer at its pin, fed from the net above the leaf buffer of its
wrapper's write-data gate, so a memory is clocked one buffer level above its
wrapper's registers. That puts it 40 to 62 ps ahead of them at FF, because the
macros' 50 ps input hold would otherwise need buffers on all 1,546 memory
inputs, and the read path gains that time. ``make clock-report`` prints these
figures from the arrival at every register and memory pin. In release 1.4
the wrapper's memory clock gate takes that feed, and the memory's buffer
follows the gate (see The low-power revision).

Timing budget
-------------

A stage has 694 ps, less 20 ps of uncertainty, 5% OCV and the register
overhead, which leaves about 550 ps of logic and wire at the slow corner. The
SRAM read takes 218 ps plus the 10% derate of a typical-only view to its
output register. The multipliers take two stages, and the cross-multiplication
of the compare unit is iterative, 3 bits a step. The det\_ inputs have about
420 ps after their 250 ps budget, the steer\_ inputs about 290 ps and the res\_
outputs about 340 ps, so each is a single register at the pin. Long
broadcasts (register-file addresses, coefficient, snapshot rows, steering load
data) are pipelined by replicated registers near their loads. SLVT stays at or
below 32% of the cells, with flops and clock gates in LVT.

At placement (run 08) the worst setup slack is +19.8 ps at the slow corner
with ideal clocks. The tightest stages are the first stage of the lane
multiplier (register-file read to partial products) and the compare unit's
79 x 3-bit step. Routed and extracted (run 14), setup is met by 11.7 ps at SS
and hold by 5.6 ps at FF in the flow's own timing, with about 10,000 hold
buffers, most of them on short paths between registers whose branches differ.
``make regfile-report`` gives the worst slack through each register-file port
at both corners, as the specification's deliverable asks.

Flat timing across a hierarchy does not apply, because dml_doa is one flat
level with no hardened partitions, so the sign-off run's timing of the flat
layout is already the whole block's.

RTL freeze
----------

The RTL is frozen at commit 592dd6c: no file under rtl/ has changed since,
and the first full pass to GDS and the whole sign-off run (runs 12 and 14)
asked for no RTL change. The outline is fixed with it at S = 252.72 um (a die
of 63,867 um^2). From here on, an RTL change needs a reason from a report, a
review or a failing test, and a new run record.

Spare cells
-----------

Release 1.2 carries spare cells in its base layers, so that a later fix can be
made in metal alone. They are added to the routed database of release 1.1 and
move nothing that was there (runs/21_spares.rst). The spares stand in clusters,
and each cluster holds one of every kind that a small fix needs, tied off by a
tie cell of its own.

The mix follows what ECO 1 had to add (17 wide OR gates, 10 inverters, 9 AND-OR
and OR-AND gates, 11 small AND, NAND, NOR and OR gates, and one buffer) and the
usual late fixes: a missed inversion, a gated or cleared term, a wider
decode, a counter bit, a buffer for a long wire and a delay for a hold miss.

================= ===== ===========================================================
cell              count reason
================= ===== ===========================================================
TIELOx1           1     holds every input of the cluster low
INVx1             2     an inversion, or a NAND or NOR turned into AND or OR
NAND2x1, NOR2x1   1, 1  any two-input function, with the inverters
AOI21x1, OAI21x1  1, 1  a term gated by a condition, with a clear or a set
AO21x1, OA21x2    1, 1  the same without inversion, as ECO 1 used nine times
OR4x1             1     all-ones or all-zeros detection on flop outputs (ECO 1's
                        most common gate), or a wide AND on inverted inputs
XOR2x1            1     a counter bit or a compare
BUFx2             1     a buffer for a long or heavily loaded net
HB4xp67           1     the kit's longest delay cell, for a hold miss
XNOR2x1           1     control clusters only: a counter compare
SDFHx1            1     control clusters only: a register of the kind the design uses
================= ===== ===========================================================

A general cluster has 13 cells and a control cluster 15. Every cell is LVT,
as are the flops and most logic of the design. The flow's repair leaves the
kit's xp cells alone, but a hand-made fix may use the delay cell. The
design's registers are SDFH scan flops without a reset pin, since both resets
are synchronized and applied as synchronous resets (see Clocks, resets and
modes), so the spare flop is of that kind and there is no reset to hold.

Every input of a cluster, the flop's D, SI, SE and clock pins included, is on
the net of the cluster's tie cell, and every output is open, so no spare
switches or loads a net of the design. The spare flops are outside the scan
chains and the clock tree, because stitching them or hanging them on the
tree would have changed both. A fix that uses one must connect its clock pin
to a leaf of the clk tree near it and name that flop under the [frozen]
except list of its own sign-off configuration. Its SE pin can stay on the
tie net, which leaves the flop untested by scan, or join scan_en with the
flop stitched into a chain.

Clusters stand on a square grid of 13.5 um over the control logic and on
every second point of it (27 um) elsewhere. A square grid of pitch p leaves
no point farther than p/sqrt(2) from a grid point, which gives 9.5 um and
19.1 um, within the targets of 10 um over the control logic and 20 um over
every standard-cell row. The control logic is every 10 um square that holds
at least 12 registers or named cells of csr, reg_port, sequencer and the
result queue's control (38 squares, 3,800 um^2): the counters, the register
port, the sequencer and the queue pointers, where fixes have come and are
most likely. Each grid point moves to the nearest row position with 3 um of
row on either side and at least 3 um of free row within 4 um of it, on its
own row and the two rows above and below, so that a cluster (4.4 um of cells
in a row, 6.4 um with the flop) does not land among full rows. It stays
outside the macros' halos and the notch, which have no rows, and outside the
pin channels, 7 um bands along the west and south edges, where the port
buffers stand within 6.2 um of the pins. A point that reaches only rows that
other clusters also reach is dropped, and a cluster is added where a row near
a macro is still out of reach. The plan keeps 0.5 um below each target for
the legalizer's moves.

That gives 40 control clusters and 49 general ones, 1,237 cells (1,148
spares and 89 tie cells), which is 1.35% of the 91,443 placed cells of
release 1.1. That is above the aim of about 1%, because the control logic
lies in several separate patches, each of which needs clusters of its own to
meet the 10 um target. A smaller mix
would drop a kind that the fixes above need. The cost is small:

=================== ============ ===============================================
cost                figure       from
=================== ============ ===============================================
cell area           126.7 um^2   0.84% of release 1.1's 14,996 um^2 of cells
leakage             1.3 uW       0.07% of the 2.02 mW of leakage in the sign-off
                                 power run (run 21), at the typical corner
tie wiring          556 um       89 nets, 0.06% of the design's wire
=================== ============ ===============================================

``make spare-plan`` writes the plan (build/spare/plan.txt) from the release
1.1 DEF and the settings in flow/config.mk, and ``make spare-check`` holds the
final layout to it.

ECO 2 on the spare cells
------------------------

Release 1.3 adds GRID_FAULT and the clearing of RUN by a load's framing
fault (Interface of dml_doa, section Grid faults) to the routed layout of
release 1.2, whose base layers count as made. The change is therefore made in
wires and vias alone, on the spare cells. The patch stacks on ECO 1's
(eco/grid_fault_rtl.patch), and its synthesis with the release's script
gives three registers whose next state changes: CTRL.RUN's register
(``u_csr.run_q``), bit 4 of the clk domain's read data (``u_csr.rdata_q[4]``)
and the new ``u_csr.grid_fault_q``.

Cones
~~~~~

``make eco2-map`` derives the gates from the two netlists. Each changed cone
of the patched synthesis is simulated together with the release 1.2 layout
from the same register and port values, and is cut at every net whose
function the layout already computes (scripts/spare_cones.py). A net with up
to 16 registers and ports behind it is compared on every input pattern; a
larger one on 4,608 patterns with ones and zeros drawn at several densities,
which the equivalence check then proves. Where several nets of the layout
compute the function, the nearest one with no wire above M4 is taken,
because a net that gains a pin is routed again. What is left of each cone is
mapped by the synthesis tool onto the spare types alone, every other cell
being dont_use, with each cut net's arrival in the layout as its input delay.

The cuts found that the layout already holds all that the change reads:
the load start (the steering loader's arm, a net beside csr), the inverse
of LOAD_ERRORS' event (error_q's QN and an inverter that ECO 1 added), the
CTRL write decode, the STATUS read select and the synchronized reset. No
wire from the loader is needed.

Bit 4 of the read data cannot take the patched synthesis' cone as it is: that
cone joins GRID_FAULT deep inside the read multiplexer, six spare gates ahead
of a register 140 um away, and missed setup by 101 ps at global route. The
cone is instead written as the old next state OR a term, since setting
GRID_FAULT only ever sets the bit: the term is GRID_FAULT AND the STATUS
select AND NOT reset, which the script finds by holding every net of the
cone that matters only where the old next state is one (26 nets). One AO21
beside the register then joins the term to the old next state, whose path
keeps its own drivers. CTRL.RUN and GRID_FAULT take their cones as
synthesized.

================ ===== ====================================================
type             count use
================ ===== ====================================================
AO21x1           3     two in RUN's next state; one joins the read data term
                       to bit 4's old next state, beside the register
AOI21x1          1     GRID_FAULT's next state: set or held, and cleared
INVx1            3     WDATA bit 0 for RUN, the STATUS select, the fault
NAND2x1          1     GRID_FAULT's clear by a load start or reset
NOR2x1           2     the CTRL write decode for RUN, GRID_FAULT with reset
                       for the read data term
OA21x2           1     RUN held unless a fault comes with no CTRL write
BUFx2            4     three on the term's two inputs, 140 um from csr to
                       bit 4, and one on WDATA bit 0's way to RUN's cone
SDFHx1           1     GRID_FAULT, from control cluster spare_014 beside csr
================ ===== ====================================================

Each gate takes the nearest free spare of its type to the mean place of what
it connects to, and the gate that drives a changed register sits at that
register. A new net driven by a spare over more than 40 um gets a spare
buffer every 40 um. ``build/eco2/spares_used.txt`` lists the 16 spares, from
clusters spare_003, 006, 009, 011, 014, 016, 017, 020 and 050, and
runs/22_eco2.rst gives the gate-to-spare table of the run.

Clock and scan
~~~~~~~~~~~~~~

GRID_FAULT is clocked by the ungated clk, as CTRL.RUN's register is, so its
flop's clock pin joins the nearest leaf of the control subtree that clocks
flops alone (clknet_leaf_30_clk_control_17728, 5.5 um away, which clocks 16 flops). A leaf
that also drives a clock gate is passed over, because a change of its wire
reaches the gate's whole subtree: on the first choice of leaf a gate's output
moved by 46 ps at global route.

The flop keeps SE and SI on its cluster's tie net and stays off the chains,
so no chain changes length or order and the scan checks stay as they were.
The cost is one register in 18,290 that scan cannot set or observe: a
stuck-at fault on GRID_FAULT's flop, its set and clear gates or the term
into bit 4 is not covered by the scan patterns, which the bench covers
instead. The floorplan and scan check and the scan shift simulation leave
cells named spare\_ out of the chains and count them, the used flop among
them.

Routing and masks
~~~~~~~~~~~~~~~~~

The stage (flow/spare_fix.tcl) routes the new and changed nets globally on
M2 to M4. A net that only gains a pin keeps its wire, which is held apart
while the global route runs and attached again after it, so that the
detailed route adds the branch. The detailed route (flow/spare_fix_route.tcl)
routes the changed nets first and without timing, so that they keep to the
layers of their global route. Its top layer stays M7, since a lower one makes
the router take up every net with wire above it (16,519 nets).

A change above M4 is left only where the router must meet an existing wire
there. Bit 4's old next state comes down from M5 to its register, and its new
driver, the AO21 beside that register, moves that net's via from M5 to M4
7.3 um along, which also drops one min-area patch of the net on M6. One
neighbour is moved aside by a short jog through M5. The fix therefore changes
M1 (via pads only), V1 to V4, M2 to M5 and M6 (one patch removed), ten masks,
and holds V5, V6, M7 and everything above in the [frozen] layers item. M1
cannot be held, because every pin of the kit's cells is on M1 and each new
or removed connection adds or removes a via's M1 pad. M5 and M6 could be held
as well by routing the changed nets in a separate session from the DEF, with
every other net made special so that the router cannot move it, and splicing
their wiring into the patched DEF. That was not tried, since the router's own
result leaves 11.6 ps of setup and changes two vias and one patch above M4.

Goals
~~~~~

The goals of signoff/dml_doa_eco2.toml follow from the edit list.

================= ====== ==================================================
figure            goal   reason
================= ====== ==================================================
cells_added       0      a metal-only change adds no cell
cells_removed     0      nor removes one; the unused spares stay tied
cells_resized     0      nor sizes one
cells_moved       0      nor moves one
nets_rerouted     <= 76  the 38 nets whose pins change (16 new ones, 9 tie
                         nets and 2 old next states that lose a pin, 11 nets
                         that gain one), and one net moved aside for each,
                         above release 1.2's 0.88
================= ====== ==================================================

The 1.6 GHz grade
-----------------

Release 2.0 is a speed grade of dml_doa for the radar processor's faster
variant, whose PLL runs at 40 times the 40 MS/s chirp sampling rate: 1.6 GHz,
a main period of 625 ps. It drops into release 1.3's place: the same function,
ports, pins and pin order, notched outline, die and memories, the same limits
but the main period (signoff/dml_doa_1g6.limits.toml), and the same bench. It
synthesizes release 1.3's RTL (release 1.0's with the patches of ECO 1 and
ECO 2, as ``make grade-source`` copies it), and no file in rtl/ changes for
it. Release 1.3 stays the 1.44 GHz part and builds as before; the grade is
laid out in build/1g6/ by the same scripts with its own settings
(flow/grade.mk).

Gap at 625 ps
~~~~~~~~~~~~~

Run 23 timed release 1.3's routed and extracted database (run 22's layout,
rebuilt byte for byte) at 625 ps at SS, with the functional constraints of the
grade (uncertainty 20 ps, 5% OCV, the same port budgets), in the flow's own
timing (``make gap-1.3``). 1,825 setup endpoints fail, by stage
(scripts/gap_classes.py):

=================================================================== ========= ==========
class                                                               endpoints worst (ps)
=================================================================== ========= ==========
lane multiplier first stage (register-file read to partial product)      1033      -60.3
compare unit step                                                         167      -52.5
reduce tree                                                                45      -52.4
lane, later stages                                                        191      -48.1
register-file write port                                                  261      -41.9
likelihood divider                                                          5      -33.4
accumulator                                                                77      -30.4
steering loader                                                             6      -28.7
clock gate enable                                                           1      -27.6
detection ingress                                                          12      -26.9
sequencer                                                                   6      -24.1
register block                                                             21      -21.1
bank or memory read, memory inputs, port registers                          0          -
=================================================================== ========= ==========

No memory read path, memory input or port register fails: the bank reads and
the port registers keep their margin at 625 ps. Every failing stage is logic
between registers, and the worst is 60 ps, a tenth of the period.

Stage budget at 625 ps
~~~~~~~~~~~~~~~~~~~~~~

A stage has 625 ps, less 20 ps of uncertainty, about 24 ps of setup and 66 ps
of clock to output of SDFHx1 at SS, and about 18 ps that OCV takes from the
clock paths below their common point; that leaves about 500 ps of logic and
wire, 70 ps less than at 694 ps, with the 5% late derate inside the delays.
The SRAM read takes 218 ps plus its 10% derate, 240 ps, in place of the
flop's 66, which leaves about 320 ps of wire and logic from the memory's
output to its register; no such path fails. The det\_ inputs keep about
350 ps after their 250 ps budget, the steer\_ inputs 220 ps and the res\_
outputs 270 ps, each into or out of a single register at the pin.

Means and expected gain
~~~~~~~~~~~~~~~~~~~~~~~

================================ ===================================================
means                            for the grade
================================ ===================================================
SLVT on critical stages          SLVT cells are 15 to 20% faster than their LVT twins
                                 at SS (NAND2x1, NOR2x1 and XOR2x1 in the kit's
                                 Liberty), which covers the 12% that the worst stage
                                 misses by. Release 1.3 has 11.9% SLVT against the
                                 32% cap. Flops and clock gates stay LVT.
synthesis for 625 ps             the same script at the grade's constraints: 21.3%
                                 SLVT, the critical cones mapped for 625 ps
sizing that changes Vt           KEEP_SIZING_VT = 0: the placement, tree and
                                 global-route repairs may change a cell's Vt on a
                                 failing path
Vt recovery                      after the last repair, SLVT cells with 20 ps of
                                 slack go back to LVT, the most slack first, each
                                 timed again just before its swap, down to 27% of
                                 the cells (flow/vt_recover.tcl)
placement density                0.56 for the grade against 0.52: its pair tiles
                                 fill to 50 to 51%, and at 0.52 the placer pushed
                                 lane 7's registers out of tile 3
pins                             release 1.3's, placed by flow/pin_places.tcl
                                 (generated from its DEF), since the placer's own
                                 pins follow the netlist
broadcast replication, useful    not used: placed timing met 625 ps with 18 ps to
skew, macro places               spare and the routed layout met it, so none was
                                 needed; the outline and macros stay release 1.3's
RTL re-pipelining                not needed; no patch in eco/ for the grade
================================ ===================================================

Placement, the tree and routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade runs every stage of the 1.44 GHz flow: scan with the same eight
chains (GRID_FAULT's register is an ordinary scan flop here), the power grid,
placement, the clock tree with its port and memory branches, global and
detailed routing with hold repair, then the spare cells of release 1.2's plan
(mix, grid and reach) in its own routed layout, since its base layers carry
their own. The runs that decided the settings are in runs/ (runs 24 to 26):

- Run 24, the 1.44 GHz settings with synthesis at 625 ps and Vt changes in
  sizing: placed -6.4 ps, routed +7.7 ps setup at SS and +7.2 ps hold at FF,
  SLVT 31.3%; but the placer put 345 pins elsewhere and changed the order of
  334, so it is no drop-in.
- Run 25, release 1.3's pins: routed +6.2 ps and +7.8 ps, but SLVT 35.8%,
  over the cap, since the repairs behind the tree size all cells together and
  change Vt on paths that met; and lane 7 kept 89.1% of its registers in tile
  3, under the floorplan check's 90%.
- Run 26, Vt recovery to 27% after the last repair and a placement density of
  0.56: placed +18.0 ps with ideal clocks (the judgement before the tree asks
  for no worse than -31 ps, 5% of the period), global route with 5 overflowing
  gcell edges and +1.5 ps after repair, routed +4.2 ps setup at SS and +4.2 ps
  hold at FF, SLVT 26.7%, lane 7 at 97.8% in its tile.

The last violations would be mended on the routed database by a scripted ECO
stage, but run 26 routed with none, so that stage is not part of the flow.

The low-power revision
----------------------

Release 1.4 is a low-power revision of the 1.44 GHz part. The radar processor
carries four estimators, so their power counts four times, and the revision
must draw at most 125 mW on the bench's workload against release 1.3's
165.1 mW (signoff/dml_doa_lp.limits.toml). It drops into release 1.3's place:
the same function, ports, pins and pin order, notched outline, die and
memories, the same limits with the power goal added, and the same bench. It
synthesizes release 1.3's RTL with one more patch, eco/low_power_rtl.patch,
which ``make lp-source`` applies to a copy after those of ECO 1 and ECO 2. No
file in rtl/ changes, and releases 1.0 to 1.3 and the grade build as before.
The revision is laid out in build/lp/ by the same scripts with its own
settings (flow/lp.mk).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

We grouped the sign-off's per-instance power of release 1.3 (run 27's rebuild
of run 22's layout, signed off by ``make signoff-1.3``) by class and by unit
with ``make power-report`` (scripts/power_report.py). The table sums to the
sign-off's 165.11 mW.

====================================== ====== ========
class                                  cells  mW
====================================== ====== ========
memories, drop analysis's fixed part       14    45.00
memories, the views' own power             14    56.11
clock tree, trunk and branch buffers        9     0.32
clock tree, memory clock buffers           14     0.37
clock tree, other buffers               2,017     8.69
clock gates                               290     0.21
registers on a free clock               6,407    17.67
registers behind a gate                11,881     4.01
hold buffers                            3,593     0.10
repair buffers                          9,488     7.66
other logic                            57,744    24.97
total                                              165.11
====================================== ====== ========

The 45 mW is the macro power of the drop analysis (4, 2.5 and 1.5 mW an
instance), which the sign-off adds to every memory whatever it does, so no
design change moves it. The other 56.11 mW comes from the kit's memory views.
They charge 1.35 pJ on each edge of a macro's clk pin whether ce_in is set or
not, and in release 1.3 every memory clock runs free at 1.44 GHz. The duty of
each memory is the share of the workload's cycles with ce_in high:

====================== ======== ========== ===================== ======== =========
memories               views mW ce_in duty accesses a detection  gated mW saving mW
====================== ======== ========== ===================== ======== =========
steering banks (8)        32.08     0.0619                 774.7     2.97     29.11
detection buffer (4)      16.02   0.000626                   7.8     0.53     15.49
result queue (2)           8.01   0.000156                   2.0     0.26      7.75
total                     56.11                                      3.76     52.35
====================== ======== ========== ===================== ======== =========

A steering bank is read once in each 16-cycle slot, so its duty is about
1/16. The detection buffer and the result queue are used a few times in a
detection of 12,516 cycles. "Gated" is what the views would draw with the
clock passed in access cycles alone (internal power times the duty, leakage
unchanged).

The rest is spread thinly. By unit, the eight lanes draw 38.5 mW, of which
the multipliers' partial products take 17.2 mW, the product sums 3.7 mW and
the register-file slices 14.9 mW (storage rows 5.4, read ports 6.2, write
ports 3.3). The compare unit draws 3.1 mW, the reduce tree 2.2 mW and the
sequencer 1.0 mW. The clock tree's 9.6 mW is mostly its 1,630 leaf buffers.
Registers on a free clock draw 17.7 mW: 605 in each lane (1.8 mW a lane), 384
in the reduce tree (1.2 mW) and 510 in the sequencer (1.0 mW). The 3,593 hold
buffers draw 0.10 mW, and leakage is 2.02 mW, 1.80 mW of it in the memory
views.

Means and budget
~~~~~~~~~~~~~~~~

=========================================== ============ ==========================================
means                                        gain (mW)    taken or left, and why
=========================================== ============ ==========================================
gate on each memory's clock in its wrapper   52.4         taken; costs 14 gates and a gate delay in
                                                          each memory clock, see below
memory clock buffers behind those gates      0.35         taken with the gates
gates on registers that load every cycle     under 0.5    left; the lanes, reduce tree and sequencer
                                                          compute in about 98% of the workload's
                                                          cycles, so a gate would rarely close
operand isolation of the lanes' multipliers  unknown      left; the 16-cycle slot uses the products
                                                          of most cycles, and the goal is met
                                                          without it
fewer hold buffers                           under 0.1    left; they draw 0.10 mW in all
Vt changes for leakage                       under 0.2    left; the cells leak 0.22 mW
=========================================== ============ ==========================================

With the memory gates the estimate is 165.1 - 52.4 - 0.35 = 112.4 mW, about
12.6 mW under the goal. That margin covers the new synthesis, placement and
tree, which move the other classes by a few milliwatts. The memory figures
rest on the kit's typical-only memory views, so they are estimates, and the
gain from gating a memory clock rests on how those views charge the clk pin.

Memory clock gates
~~~~~~~~~~~~~~~~~~

Each wrapper gets one more clock gate, u_macro_gate, between clk and the
macro's clk pin. Its enable is enable_q, the registered request that drives
ce_in, and its test enable is scan_en like every other gate. A request made in
cycle t is registered into enable_q, address, write data and write enable at
the edge that ends cycle t, and the macro takes it at the edge that ends cycle
t + 1. The gate's latch is open while clk is low in cycle t + 1 and passes
exactly that edge. So the macro sees every edge on which it is accessed and
no other, and the wrapper's request-to-data latency stays three cycles.

Some cases, worked through:

- Back-to-back accesses keep enable_q high, and the gate passes an edge in
  every cycle, as the free clock did.
- A read or write in the cycle after an idle one: enable_q rises after the
  edge that ends the request's cycle, the latch takes it in the low phase, and
  the next edge reaches the macro with the access at its pins.
- A read leaves rd_out as it is until the next read, with or without clock
  edges between, and the read data register loads only in the cycle after a
  read, as before.
- A steering load holds all eight banks and writes them in turn, one beat a
  cycle, so a bank's gate opens in the cycles of its own writes.
- Shift (scan_en at 1) opens every gate, so the macros are clocked in every
  shift cycle as in release 1.3. Capture with scan_en at 0 clocks a macro only
  where the captured enable_q is set.
- No reset reaches enable_q, as in release 1.3. A reset holds every request
  low, so enable_q and the gate are closed from the second cycle of a reset,
  and the first access after it opens the gate as any access after an idle
  cycle does.

Clock structure
~~~~~~~~~~~~~~~

The tree is built as in release 1.3. The gates' clock pins are held off the
tree while it is built, in place of the memories' clock pins. Each gate is
then moved to its memory's clock pin and fed from the net above the leaf
buffer of its wrapper's write-data gate, where release 1.3 fed the memory's
own buffer, and that buffer now follows the gate. A memory is therefore still
clocked from one level above its wrapper's registers, one gate delay later
than in release 1.3. In run 22 the memories were 58 to 124 ps ahead of their
wrappers' registers at SS and at least 40 ps at FF, so the gate's delay (about
15 ps at FF and 30 ps at SS) leaves them ahead, which the macros' 50 ps input
hold needs. The gate's enable comes from enable_q on a leaf of the same
wrapper, which the early gate clock leaves about 450 ps at SS. The read path
from the memory to the read data register loses the gate's delay. The gated
memory clocks stay outside the tree's balance, as the memory clocks were
before, and the clock report gives each memory's arrival against its
wrapper's registers at both corners.

In the grade, 180 south port registers hang from copies of their branch
buffer that are fed from a leaf of the trunk. The tree builder made those
copies (it copies clock buffers to share out their loads), and it made five
in the revision's first layout (run 28), which took 156 port registers off
their branch. The revision's tree is built without copies of clock buffers,
and repairs behind the tree leave the clock network alone: every buffer,
inverter and gate from the clock ports to the registers, and the nets
between them, is dont_touch during the repairs after the tree and after
global routing. The clock report fails on any port register that hangs from
a branch other than its edge's.

Layout of the revision
~~~~~~~~~~~~~~~~~~~~~~

The revision runs every stage of the 1.44 GHz flow on its own netlist: scan
with the same eight chains (GRID_FAULT's register is an ordinary scan flop
here, as in the grade), the power grid, placement, the clock tree with its
port and memory branches, global and detailed routing with hold repair, then
the spare cells of release 1.2's plan in its own routed layout. Its settings
(flow/lp.mk) are MACRO_CLOCK_GATES, CLOCK_GATE_COPIES = 0,
LOCK_CLOCK_NETWORK, KEEP_PORT_BUFFERS and a placement density of 0.56. The
runs that set them:

- Run 28, the gates and the clock lock alone: 112.9 mW in a whole sign-off
  run, with every check but the record passing, but the tree builder's
  copies of branch buffers took 156 port registers off their branch.
- Run 29, no copies: every port register on its branch, but lane 6 kept
  only 89% of its registers in tile 3, under the floorplan check's 90%.
- Run 30, a placement density of 0.56: placed +22.9 ps with ideal clocks
  (the judgement before the tree allows down to -35 ps, 5% of the period),
  global route with no edge short of tracks and +9.1 ps after repair,
  routed +11.7 ps setup at SS and +6.3 ps hold at FF, lane 6 at 95.6% in
  its tile.
- Run 31, make signoff from a clean checkout: the sign-off failed on one
  port, reg_addr[3], whose buffer the setup repair before the tree had
  removed. The repairs now keep every port buffer (KEEP_PORT_BUFFERS).
- Run 32, the port buffers kept: routed with one endpoint 0.83 ps short of
  setup at SS in the flow's extracted timing (res_tready to a result
  register, through four hold buffers), where the sign-off found +6.3 ps.

The last misses are mended on the routed database by a scripted ECO stage
(flow/eco_timing.tcl, after the spare cells). It extracts the routed
layout at both corners and lets the setup repair swap cells to another
threshold voltage alone, with a margin of 2 ps. A swap keeps the cell's
footprint and pins, so every wire stays as routed, and the stage fails if a
cell was added or changed in any other way. In run 32 it swapped four hold
buffers on that path to SLVT, for +5.2 ps of setup and hold unchanged at
+6.5 ps. The ECO's layout is the revision's final layout, and run 33 signed
it off from a clean checkout at 112.95 mW, with +8.6 ps of setup at SS and
+6.5 ps of hold at FF in the sign-off's timing.

The 4-lane derivative
---------------------

Release 3.0 is the 4-lane derivative of release 1.4 for a processor that
carries estimators at the specification's lower lane count. It keeps release
1.4's function, ports, memories (all fourteen, same sizes), clocks, port
budgets, corners, modes, layers, threshold mix, drop limit and power goal
(signoff/dml_doa_4l.limits.toml). The lane count, the throughput that follows
from it (a candidate every 32 cycles, a detection within 36,000) and the
outline change. ``make 4l-source`` applies eco/four_lanes_rtl.patch, which
sets LANES = 4 at the top, after the patches of ECO 1, ECO 2 and the low-power
revision; no file in rtl/ changes. The bench is release 1.3's: it reads the
lane count from BLOCK_ID and compares against the exp4\_ cases. The layout runs
in build/4l/ with the same scripts and floorplan queries and the derivative's
settings alone in flow/4l.mk.

Size at 4 lanes
~~~~~~~~~~~~~~~

Trial synthesis at LANES = 4 (``make 4l-synth``, the synthesis script and
settings of release 1.4) gives 58,699 cells, 14 of them memories, against the
plan's 54,700 (7% more) and the locked ceiling of 110,000; release 1.4 has
79,090. SLVT is 11.3% of the standard cells. By unit:

=========================== ========= ========= ===========================================
unit                        4 lanes   8 lanes   what changes
=========================== ========= ========= ===========================================
register-file slices        20,608    23,149    4 slices of 4 vectors x 8 rows x 36 bits
lanes                       17,216    33,704    4 lanes; a lane is the same, with 4 staging
                                                words in place of 2
compare unit                5,721     5,774
steering bank wrappers      3,504     3,504     eight banks as before
detection ingress           2,141     2,158
sequencer                   1,810     1,788
reduction tree              1,234     2,466     three adders in place of seven
result queue                1,216     1,217
steering loader             1,181     1,182
detection buffer            1,037     1,038
others                      3,031     3,122     register port, CSR, accumulator, divider,
                                                coefficient unit, resets
=========================== ========= ========= ===========================================

A slice holds twice the rows, so its read multiplexers gain one level; a lane
keeps its multiplier, its subtract and its operand registers. The scan
netlist has 15,681 flops (15,597 on clk, 84 on reg_clk).

Outline
~~~~~~~

The outline is the same notched L, the north-east quarter cut out, with S
from the plan's formula and the derivative's own placed area:

    S = sqrt((4/3) (A + 14,767 um^2) / 0.62) + 2 x 1.08 um, in steps of 0.54 um

The first placement sized the die from the netlist (S = 235.98 um) and placed
A = 11,403 um^2 of cells with taps, legal and before the tree, 63.8% over the
L. That A gives S = 239.76 um: a die of 57,485 um^2 (release 1.4: 252.72 um
and 63,867 um^2), an L of 43,113 um^2 with a core of 42,340 um^2, and a notch
of 119.88 um square. The second placement in that outline uses 61.7% of the
L. The setting PLACED_CELL_AREA = 11403 in flow/4l.mk holds A, so S does not
move with later runs, and the sign-off configuration holds the die area as a
goal (at most 57,485 um^2).

Floorplan from the 4-lane data flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 4 lanes, lane L reads banks 2L and 2L+1 through the 2:1 bank mux (the plan,
Lanes and the register file): 256 bits a candidate, one register stage from
the banks' output registers. Every bank read therefore stays inside one pair
tile if each tile holds its two banks and the one lane that reads them. The
tile keeps the 8-lane part's shape, but its content is one lane and one slice
between its banks:

* Tile L (0 to 3) holds banks 2L (MY, pins facing east) and 2L+1 (R0, pins
  facing west) with lane L and register-file slice L between them; the
  lane's operand registers, multiplier and subtract sit in the 32.4 um
  channel between the banks and the slice in the band of rows above them.
* Tiles 0, 1 and 2 stand in the south arm: tile 0 at the west edge, the
  central column, tiles 1 and 2. Tile 3 stands in the east part of the
  north-west arm, its banks at the north edge.
* Each south tile is a third of what the column leaves, (S - 2 x 1.08 - 34) /
  3 = 67.87 um, 67.82 um on the site grid. Each macro stands one inset
  (1 um) inside its tile's edge, so neighbouring macros are one halo (2 um)
  apart, and the lane channel between a tile's banks is 32.4 um wide and
  84 um high. The tile spans 106.9 um above the south strip, which leaves
  4,225 um^2 of rows beside the banks for about 2,000 um^2 of cells: a lane,
  a slice and the banks' wrappers, 10,300 cells, against 15,000 for two
  lanes in a tile of 70.3 um at 8 lanes.
* Tile 3 takes the same width west of the notch's edge, from 52.5 to
  118.3 um, with its banks at the north edge.
* The central column keeps 34 um: the result-queue macros need 16.72 um and
  their halos, and the reduction tree (three adders for four lanes), the
  accumulator, the coefficient unit with its two broadcast copies (each to
  two lanes), and the sequencer, about 5,300 cells, fill it to about a third.
  The column stands between tiles 0 and 1, so lanes 0 and 1 reach the
  reduction tree directly, and lanes 2 and 3 over one tile width (about
  110 to 210 um). The reduction's first stage and each broadcast copy
  (copy 0 to lanes 0 and 1, copy 1 to lanes 2 and 3) is a register stage
  of its own, so each of these legs has a cycle.
* The detection buffer (two columns of two 256x64 macros, pins facing each
  other across a 16 um channel), the ingress, the compare unit and the
  divider stand in the west part of the north-west arm, west of tile 3
  (the buffer's east column ends at 50.5 um), next to the det\_ pins.
* The south strip of about 11 um holds the port registers, the steering
  distribution registers and the register port.

All macros keep R0 or MY and lie on the rows' grid, with their M4 pins on
tracks; the floorplan script finds them by instance name as before. A trial
at S = 235.98 um showed one cause that the 8-lane part did not have: at 4 lanes
each tile has room, the placer's start put cells over the banks, the start's
density overflow was above one half, and the placer then kept little of the
start's order and moved lanes 0 and 2 into each other's tiles (their snapshot
staging registers share the detection buffer's read nets). The setting
START_OFF_MACROS = 1 starts no cell on a memory; the start's overflow is then
below one half and every lane stays between its banks (the check wants 90% of a
lane's registers in its tile or the strip below).

Pins
~~~~

The pin plan keeps release 1.4's sides on the shorter edges: det\_ (83 pins) on
the west edge of the north-west arm, between the notch's height (119.9 um) and
the lower detection-buffer macros (151.2 um), 31 um for 83 pins on M4; steer\_,
res\_, reg\_, scan\_, the clocks and the resets on the south edge (239.8 um for
the other 303 pins on M5), res\_ under the central column; clk at 0.42 S
(100.7 um), under the L's centroid; none on the notch's edges. The pin placer
orders the pins within these regions. The pin places of the derivative's
first routed layout at S = 239.76 um (run 34) are committed as
flow/pin_places_4l.tcl, and its floorplan takes them from there, so that they
do not move later.

Grid and drop
~~~~~~~~~~~~~

The grid keeps its layers, widths and pitches (M5 and M6 straps every 5.4 um,
M8 and M9 every 21.6 um). The memories draw the same 45 mW in the drop
analysis (8 x 4 + 4 x 2.5 + 2 x 1.5 mW) in an area 10% smaller, and the logic
draws about half as much at 4 lanes, so the drop is expected near release
1.4's 1.60% and 1.43%, against 3% on each rail.

Clock structure, scan and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree is release 1.4's: root at the clk pin, centre buffer at the L's
centroid, one branch for each pair tile, one for the control region and one
for the port registers of each edge; each memory clocked through the gate in
its wrapper, the gate fed where the memory's buffer was (MACRO_CLOCK_GATES);
no copies of clock buffers by the tree builder; repairs behind the tree leave
the clock network and the port buffers alone. Scan keeps eight chains (seven
on clk of about 2,230 flops, one on reg_clk). Spares follow release 1.2's
plan (mix, grid of 13.5 um, reach of 20 um and 10 um for control), placed by
query into the derivative's free rows; the spare stage reports their count.

Density and timing targets
~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan check measures each pair tile's density against 45% at
placement. At release 1.4's placement density of 0.56, the tiles read 44.1 to
47.8%, while the rows outside the memories average 42%: the placer packs
the tiles toward its target and leaves the strip and the arms' edges thinner.
A narrower column (26 um) widens the tiles, but the column's cells then spill
into tiles 0 and 1 (up to 49.0%). A placement density of 0.50 spreads the
tiles toward the average and gives 43.4 to 44.9%, with every lane's registers
in its tile (run 36). The derivative takes 0.50, so nothing of the floorplan
check is pending for it. The register-file read (one cycle from the registered
address to the lane's operand registers, now through a 32:1 multiplexer) stays
inside a tile and met setup with ideal clocks by +15.3 ps at placement, on the
read from R1 into a partial product.
