Integration of dml_doa
======================

dml_doa estimates the directions of arrival of two targets for every radar
detection. Detections come from the CFAR stage as 16-beat AXI4-Stream packets,
each is swept against a 256-point steering grid held in the block, and one
two-beat result leaves for each detection, in arrival order. It is a flat
ASAP7 hard macro with 14 SRAM macros and about 91,000 placed cells, clocked
at 1.44 GHz on clk, with a 100 MHz register port on reg_clk that is
asynchronous to it. The radar processor carries four copies, and each copy is
integrated as described here.

The releases to integrate are 1.3.1 (the 1.44 GHz part), 1.4.1 (its
low-power revision), 2.0.1 (the 1.6 GHz grade) and 3.0.1 (the 4-lane
derivative), all signed off. They are new layouts of releases 1.3, 1.4, 2.0
and 3.0 with the mend of a register read met by a clk reset, in the same
outlines and pins (see Releases 1.3.1, 1.4.1, 2.0.1 and 3.0.1); the older
releases carry that defect. The sections
below from Outline to Hand-off views describe the 1.44 GHz part. Unless a
figure names another run, it is that of run 18, the sign-off of release 1.0,
whose outline, pins, grid and clock tree plan every 8-lane release keeps;
the release sections give the figures that each release moved. Timing
through the memories rests on typical-only views and is an estimate.

Releases
--------

Each release has its make include, its build folder and its sign-off
configuration; runs/README.rst lists the runs, and the sections below from
Release 1.1 on say what each one changes for the integrator.

* Release 1.0 (commit 8875846, run 18) is the first 1.44 GHz part at 8 lanes.
* Release 1.1 (796ef22, run 20) is release 1.0 with ECO 1, which makes the
  four 16-bit error counters stop at 0xFFFF until a write clears them. ECO 1
  is a patch in eco/ and a script on the routed release 1.0 database that
  adds 48 cells (runs/19_eco1.rst).
* Release 1.2 (35d65b9, run 21) is release 1.1 with 1,237 spare cells in 89
  clusters in its base layers (runs/21_spares.rst).
* Release 1.3 (2794200, run 22) is release 1.2 with ECO 2, made in wires and
  vias alone on 16 spare cells: a steering load that ends in a framing fault
  clears CTRL.RUN and sets STATUS.GRID_FAULT (Interface of dml_doa, Grid
  faults; runs/22_eco2.rst).
* Release 2.0 (df0daae, run 27) is the 1.6 GHz grade of release 1.3, in the
  same outline and pins (flow/grade.mk).
* Release 1.4 (622a0f8, run 33) is the low-power revision of release 1.3 at
  1.44 GHz, each memory clocked through a gate in its wrapper, in the same
  outline and pins (flow/lp.mk).
* Release 3.0 (3346e15, run 38) is the 4-lane derivative of release 1.4, in
  an outline of its own (flow/4l.mk).
* Releases 1.3.1, 1.4.1, 2.0.1 and 3.0.1 are releases 1.3, 1.4, 2.0 and 3.0
  with the mend of a register read met by a clk reset, each laid out anew
  with its release's settings, outline and pins (flow/131.mk for release
  1.3.1). Release 1.3.1 (commit 468d4b5) is signed off in run 45, 1.4.1
  and 2.0.1 (d22fd62) in runs 46 and 47, and 3.0.1 (8faa486) in run 44
  (runs/44_mend_signoff.rst). ``make signoff-1.3.1``, ``make
  signoff-1.4.1``, ``make signoff-2.0.1`` and ``make signoff-3.0.1`` sign
  off one each, and ``make signoff`` all four, after which it compares their
  final DEFs with the signed-off ones.

Releases 1.0 to 1.3, 1.4, 2.0 and 3.0 carry the defect that the mend
removes. Their sign-off targets are those of commit 1a007f1, where ``make
signoff`` rebuilt each of them to its signed-off DEF and ``make views`` wrote
release 1.3's views.

Outline
-------

The die is a square of side S with its north-east quarter cut out, which
leaves an L of three quarters of the square. The range-Doppler FFT block's
SRAM stack sits in that notch, so the block has no pins, rows, cells, routing
or power grid there. The floorplan puts a placement blockage and a routing
obstruction on every routing layer over the notch, and the floorplan check
fails on any row, cell, wire, grid shape or pin in it or on its edges.

=============================== =====================================================
item                            value
=============================== =====================================================
side S                          252.72 um
die                             (0, 0) to (252.72, 252.72) um, 63,867 um^2
core                            (1.08, 1.08) to (251.64, 251.64) um
notch (north-east quarter)      (126.36, 126.36) to (252.72, 252.72) um
rows                            kept 0.54 um clear of the notch (up to 125.82 um)
core area of the L              47,085 um^2
utilization over the L          61.9% at placement
=============================== =====================================================

S was derived from the frozen RTL's placed area at 62% of the L, and it is
fixed with the RTL (dml_doa: deterministic maximum-likelihood
direction-of-arrival estimator, section Floorplan).

The LEF abstract closes every layer from M1 to M9 over the L, so that the top
neither routes across the block nor couples to it with wires that the block's
timing views do not hold, and it leaves the notch open on every layer for the
SRAM stack and its wiring. The kit's technology LEF has no overlap layer, so
the abstract's size is the whole square, and the top's placer must be allowed
to put the SRAM stack inside the block's bounding box.

Pins
----

Pins follow the data flow. The detection input faces the CFAR stage on the
west edge of the north-west arm, and every other pin leaves on the south
edge. No pin lies on either edge of the notch.

=============================== ===== ====== ===== ===================== ===================
pins                            count edge   layer span (um)             faces
=============================== ===== ====== ===== ===================== ===================
det\_ (detections, clk)         83    west   M4    y 126.44 to 164.08    CFAR stage
steer\_ (steering load, clk)    132   south  M5    x 113.77 to 200.94    DMA
res\_ (results, clk)            67    south  M5    x 84.68 to 97.84      network interface
reg\_ in use (reg_clk)          57    south  M5    x 195.95 to 213.42    register host
reg_addr[1:0], reg_wdata[31:8]  26    south  M5    x 0.78 to 1.36,       not read inside
                                                   x 247.21 to 251.15
clk                             1     south  M5    x 105.23
reg_clk                         1     south  M5    x 202.19
rst_n                           1     south  M5    x 194.89
reg_rst_n                       1     south  M5    x 194.80
scan_en                         1     south  M5    x 92.46
scan_out[7:0]                   8     south  M5    x 92.65 to 93.80
scan_in[7:0]                    8     south  M5    x 251.24 to 251.92
=============================== ===== ====== ===== ===================== ===================

The block has 386 signal pins. Each is a 0.084 x 0.024 um shape on M4 at the
west edge, or 0.024 x 0.084 um on M5 at the south edge, and neighbouring pins
are at least 0.096 um apart. The clk pin sits at about 0.42 S, below the L's
centroid, and the trunk's root and centre buffers stand above it, at the
height of the L's centroid (about 105 um). The
register port's unread inputs (byte address bits 1:0 and write data bits
31:8) were placed at both ends of the south edge and are not connected
inside.

Power
-----

VDD and VSS are each one pin made of the block's M8 and M9 straps, and the
top's grid connects to those straps. Every strap is 1.6 um wide at a pitch of
21.6 um, and each VDD strap lies 3.2 um east or north of its VSS strap.

====== =========== ============================= ==========================================
layer  direction   centres (um), k = 0 to 11     extent
====== =========== ============================= ==========================================
M9     north-south VSS x = 3.08 + 21.6k,         k = 0 to 5 run the full height, and
                   VDD x = 6.28 + 21.6k          k = 6 to 11 stop at y 125.36
M8     east-west   VSS y = 3.08 + 21.6k,         k = 0 to 5 run the full width, and
                   VDD y = 6.28 + 21.6k          k = 6 to 11 stop at x 125.36
====== =========== ============================= ==========================================

Below the pins, M7 straps under the M9 straps join the M6 straps to M8, and
M5 and M6 straps at a pitch of 5.4 um feed the M1 and M2 follow-pin rails.
Each memory has M5 straps of its own across its M4 supply pins.

The sign-off run analysed the static drop at the power of the functional
workload, 165.1 mW at the typical corner, of which 101 mW is in the memories.
The configuration names no supply sources, so each rail was fed over its
block pins on their highest layer, that is with every M9 strap held at the
supply.

====== ================ ======= ======================================
rail   drop             limit   worst at
====== ================ ======= ======================================
VDD    2.09% (14.7 mV)  3%      u_result_queue.bank[0].u_sram.u_macro
VSS    1.82% (12.7 mV)  3%      u_result_queue.bank[0].u_sram.u_macro
====== ================ ======= ======================================

The 3% per rail (21 mV of the 0.7 V supply) is the block's own share, from
its M9 straps to its cells. It assumes that the top holds every M9 strap at
the supply, and the drop in the top's grid up to those straps comes on top of
it. The memories' powers (4 mW per 256x128 macro, 2.5 mW per 256x64 and
1.5 mW per 128x64) are estimates.

Clocks
------

clk and reg_clk are asynchronous and must be timed as such at the top. The
only crossing inside is the register port's four-phase handshake, whose
request and acknowledge pass through two-flop synchronizers. The block was
timed with these clock settings.

========= ====================== ================== ================= =================
clock     period                 setup uncertainty  hold uncertainty  derate
========= ====================== ================== ================= =================
clk       0.694 ns in func,      20 ps              8 ps              5% on cells and
          10 ns in shift                                              wires, 10% on
                                                                      memories
reg_clk   10 ns in both modes    300 ps             8 ps              as for clk
========= ====================== ================== ================= =================

The top should balance its clock tree against the insertion delays below, in
ps. The sign-off run gives the mean arrival at each clock's registers, and
the clock report (``make clock-report``) the late arrival at every register,
both on extracted parasitics.

========= ======= ================== =================== =====================
clock     corner  mean at registers  range over          port registers'
                  (sign-off run)     registers (clock    mean (clock report)
                                     report)
========= ======= ================== =================== =====================
clk       SS      386.6              390.6 to 429.3      396.1
clk       FF      238.6              234.1 to 267.2      239.7
reg_clk   SS      175.2              184.1 to 188.6      all 84 registers
reg_clk   FF      106.9              111.8 to 115.0      all 84 registers
========= ======= ================== =================== =====================

The 283 port registers of the det\_, steer\_ and res\_ interfaces have no
clock gate and hang on two branches of their own, one for each edge,
balanced against each other. Each lies within 8.3 ps of the port registers'
mean arrival at SS and within 8.6 ps at FF, against the specification's
window of 30 ps. The sign-off run found the 297 registers on port paths
within 17.2 ps of their mean, against its limit of 34.7 ps (5% of the
period).

Port timing
-----------

Every input is captured by a register at the pin, and every output is driven
from one. The exception is res_tready, which enables the result output
registers directly. Budgets count from the mean clock arrival at the port
registers, so the top times its side of each path against that same
reference. The block's timing drove every input from a BUFx2_ASAP7_75t_L and
loaded every output with 10 fF. The share below is the budget outside the
block as a fraction of its clock's period.

================================= ========= ========== =========== ====== =========
ports                             clock     input max  output max  share  min delay
================================= ========= ========== =========== ====== =========
det\_                             clk       250 ps     250 ps      36%    0
steer\_                           clk       380 ps     380 ps      55%    0
res\_                             clk       330 ps     330 ps      48%    0
reg\_                             reg_clk   4000 ps    4000 ps     40%    0
scan_in, scan_out [6:0] in func   clk       278 ps     278 ps      40%    0
scan_in, scan_out [7] in func     reg_clk   4000 ps    4000 ps     40%    0
every port in shift               its own   4000 ps    4000 ps     40%    0
================================= ========= ========== =========== ====== =========

rst_n and reg_rst_n are bounded to 694 ps from the pin, without clock latency,
and have no hold check, since each is synchronized where it is used.

The sign-off run's worst slack bounds every interface from below. It is
+11.6 ps for setup at SS (a register-file read path inside) and +6.3 ps for
hold at FF in func, a port path from reg_addr[6] to its port register, and
+433 ps for setup at SS and +6.3 ps for hold at FF in shift. The worst
output hold is +45.3 ps at FF (res_tlast). The views time the paths from
each interface's inputs and to its outputs on the same extracted SPEF
(build/views/interface_slack.rst of release 1.0), in ps. Its figures are the flow's own
timing, which read 0.9 ps more hold at reg_addr[6] than the sign-off run.

========== ====== =============== =============== =============== ===============
interface  ports  func setup, SS  func hold, FF   shift setup, SS shift hold, FF
========== ====== =============== =============== =============== ===============
det\_      input  157.90          23.28           5713.90         23.28
det\_      output 160.66          74.16           5716.66         74.16
reg\_      input  5560.68         7.22            5560.68         7.22
reg\_      output 5395.72         52.99           5395.72         52.99
res\_      input  70.70           22.96           5706.70         22.96
res\_      output 138.60          23.65           5774.60         23.65
resets     input  646.06          no path         646.06          no path
scan\_     input  130.93          14.78           5514.22         14.78
scan\_     output 110.42          48.75           5506.78         48.75
steer\_    input  39.05           14.67           5725.05         14.67
steer\_    output 63.80           62.28           5749.80         62.28
========== ====== =============== =============== =============== ===============

The block meets hold with a minimum external delay of zero on every input and
output. The top must therefore keep its own minimum delay into and out of the
block at or above zero against the port registers' mean arrival, after its
own skew to that reference. The block leaves no hold margin beyond the
+6.3 ps above, so the top's flat timing should check hold at the fast corner
across the boundary.

Resets
------

rst_n resets the clk domain and reg_rst_n the reg_clk domain. Both are
asynchronous and active low at the pin. Each is synchronized by two flops in
its own domain and then acts as a synchronous reset, so it takes effect two to
three cycles of its own clock after the pin changes, and only while that
clock runs. rst_n is also synchronized into reg_clk, so that the register
port knows when the clk domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - event
     - what the block does
   * - rst_n falls
     - det_tready, steer_tready and res_tvalid go low. The detection buffer
       and the result queue are emptied, a detection or load in progress is
       dropped (the grid points already written stay), a running estimate
       stops without a result, and the clk-domain registers return to their
       reset values.
       Accesses to clk-domain registers are refused at once (writes
       discarded, reads zero, counted in REFUSED), even with clk stopped.
       An access already under way is completed with its value or refused
       and counted (from release 1.3.1; see Releases 1.3.1, 1.4.1, 2.0.1
       and 3.0.1).
   * - rst_n rises
     - det_tready and steer_tready rise within four clk cycles, and a beat
       offered in the first cycle that they are high is accepted. res_tvalid
       stays low until the first detection after the reset finishes.
       Accesses to clk-domain registers are refused until
       PORT_STATUS.CLK_RESET clears, two to three reg_clk cycles later, and
       served after that.
   * - reg_rst_n falls
     - The register port and the reg_clk-domain registers (PORT_STATUS,
       REFUSED) return to their reset values, and reg_ack goes low. The clk
       domain and its traffic go on undisturbed.
   * - reg_rst_n rises
     - A request held through the reset, or raised in the first cycle after
       it, is served once the port is out of reset.

Beats on the data ports and accesses to reg_clk-domain registers are served
normally from the first cycle after either reset. The memories keep their
contents through both resets, the steering grid included, so the grid needs
loading after power-up and when it changes, and after a clk reset that cut a
load or followed a grid fault, the host must reload the grid before
detections arrive, or write 0 to CTRL.RUN first. The host must not
access clk-domain registers while clk is stopped and rst_n is high, because
such an access waits for clk. The interface document gives the whole
behaviour, including an access cut short by a reg_clk reset (Interface of
dml_doa, sections Resets and Where requests meet).

Scan
----

Every register is a scan flop, and each chain stays within one clock domain:
chains 0 to 6 on clk and chain 7 on reg_clk. Chain k runs from scan_in[k] to
scan_out[k], which is driven by a buffer of its own, and no chain ends on the
first stage of a synchronizer. The chains are first stitched by place after
global placement and then restitched after the clock tree, in the order of
its leaves. The flops of each clock are shared out evenly among its chains,
so the lengths below stay as they are. Whether a chain inverts from end to
end depends on the order, so that column is taken from the final netlist of
run 18 (make scan-sim).

======= ======== ======= ======================
chain   clock    flops   end to end
======= ======== ======= ======================
0 to 5  clk      2,601   inverted
6       clk      2,598   same
7       reg_clk  84      same
======= ======== ======= ======================

In shift mode scan_en is held at 1, both clocks run at 100 MHz, and every
clock gate is held open through its test enable. scan_en must be 0 in
functional operation. It is timed only in the layout's own constraints, with
4 ns of budget outside and a 10 ns bound, because it changes only between
shift cycles. The scan shift simulation shifted 7,803 bits through every
chain of the final netlist without a mismatch.

Registers
---------

The register map (addresses, access, reset values and fields) and the
register port's handshake are given in the interface document (Interface of
dml_doa, sections Registers and Register port). Registers from 0x0000 to
0x7FFC are in the clk domain, and those from 0x8000 up in the reg_clk
domain, whose accesses are shorter (Interface of dml_doa, section Register
port, gives the edge on which reg_ack rises).

In release 1.3, a framing fault that ends a steering load (the event that
LOAD_ERRORS counts) also clears CTRL.RUN and sets STATUS bit 4, GRID_FAULT,
so no detection starts on a partly written grid until the host has reloaded
the grid and set RUN again. The next load start clears GRID_FAULT. Releases
1.0 to 1.2 count the fault and go on, and read bit 4 of STATUS as zero. The
interface document (Interface of dml_doa, section Grid faults) gives the
cycle of each event and what a CTRL write, a load start and each reset do
when they meet it.

In release 1.1, DET_DROPPED, LOAD_DROPPED, LOAD_ERRORS and REFUSED stop at
0xFFFF and hold there until a write clears them, so software can read 0xFFFF
as 65,535 events or more. Release 1.0 wrapped them at 65,536. The 32-bit
counters (DET_DONE, CAND_COUNT and SWEEP_CYCLES) wrap in both releases, so
differences of two readings stay valid.

Hand-off views
--------------

At the current commit, ``make views`` writes the views of release 1.3.1 and
its register-file report from its final database, with one corner loaded in
each session, into build/131/views/; the GDS is
build/131/eco_timing/pnr/final.gds. ``make views-lp``, ``make views-1g6`` and
``make views-4l`` write the same views of releases 1.4.1, 2.0.1 and 3.0.1 into
build/lp/views/, build/1g6/views/ and build/4l/views/, with their GDS in the
eco_timing/pnr/ folder of each.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - view
     - file
     - made
     - checked
   * - GDS
     - build/131/eco_timing/pnr/final.gds
     - The routed DEF is streamed out and the kit's cell layouts are merged
       in (scripts/merge_gds.py).
     - The sign-off run finds every wire, via and pin of the database in it,
       runs DRC and traces LVS.
   * - LEF abstract
     - build/131/views/dml_doa.lef
     - Every occupied layer is closed over the L, and the notch is left
       open.
     - Its pins are checked against the block's ports, and
       scripts/check_abstract.py checks the single macro, the square size, a
       shape for every pin, VDD and VSS, that M1 to M9 cover the L, and that
       no obstruction or pin lies in the notch.
   * - Liberty, SS and FF
     - build/131/views/dml_doa_slow.lib, build/131/views/dml_doa_fast.lib
     - A timing model of each corner alone, with its own SPEF and the tree
       built, from the func SDC without set_driving_cell.
     - Compared with flat timing at a few ports of each interface in
       build/131/views/liberty_check.rst.
   * - netlist
     - build/131/views/dml_doa.v, build/131/views/dml_doa_pg.v
     - Written from the final database, without and with supply pins.
     - The final netlist is proved equal to the RTL and passes the scan
       shift simulation.
   * - SPEF, SS and FF
     - build/131/views/dml_doa_slow.spef, build/131/views/dml_doa_fast.spef
     - Extracted from the routed layout with the kit's extraction rules.
     - The flow's routed timing, the clock report and the register-file
       report read them.
   * - SDC, func and shift
     - build/131/views/dml_doa_func.sdc, build/131/views/dml_doa_shift.sdc
     - The constraints of each mode as they apply to the final layout,
       written with the slow corner's parasitics and the tree built.
     - Each must define clk and reg_clk at its mode's periods. The sign-off
       run times the committed constraints of both modes.
   * - register-file report
     - build/131/views/regfile/regfile_slack.rst
     - Worst setup and hold slack through each register-file port at SS and
       FF, with start and end points.
     - The report fails on a missing port or a line it cannot read.

The views differ from the layout and from each other in these ways.

* The GDS holds the memories as cells with their LEF pins alone, because the
  kit ships no layout for them. They are black boxes in DRC and LVS, and the
  chip's GDS needs their layouts merged in.
* The LEF abstract has the full square as its size, obstructs the L on every
  layer and leaves the notch open (see Outline).
* The Liberty models cover func mode alone. They have no input driver,
  because the driver's delay on the clock port would be added to every arc
  and hide hold at the top, so the top supplies its own drivers. Each was
  written in a session with its corner alone.
* Both corners' SPEF come from the same extraction rules, which hold a single
  model, so the wires are the same at SS and FF and only the cells differ.
* The SDC of both modes were written with the slow corner's parasitics. They
  give the port budgets as numbers from the clock arrival at one register's
  clock pin (set_input_delay and set_output_delay with -reference_pin), where
  the committed SDC call the sign-off command's helper for the mean clock
  arrival, which a top flow may not have.

The Liberty models against flat timing at the same corner, in ps, from
build/views/liberty_check.rst of release 1.0. Setup and hold are the model's constraint
against the flat data delay less the capture clock latency plus the
register's own setup or hold time, and clock-to-output and latency are
compared without derates, as the model holds them. The check covers 13 ports
and both clocks, 120 rows, and the largest difference is 0.56 ps (det_tready,
clock to output at SS) against its 2 ps tolerance.

============== ====================== ========= ========= ========= =========
port           arc                    SS model  SS flat   FF model  FF flat
============== ====================== ========= ========= ========= =========
det_tdata[0]   setup rise             -164.64   -164.64   -112.32   -112.32
det_tdata[0]   hold rise              237.19    237.19    156.26    156.26
det_tready     clock to output, max   578.58    578.03    337.17    336.80
steer_tdata[5] setup rise             -194.80   -194.80   -126.77   -126.77
steer_tdata[5] hold rise              265.19    265.19    168.49    168.49
steer_tready   clock to output, max   547.54    547.04    325.74    325.59
res_tready     setup rise             -119.43   -119.43   -89.07    -89.08
res_tready     hold rise              274.31    274.31    177.31    177.31
res_tdata[3]   clock to output, max   490.32    489.97    285.77    285.50
reg_req        setup rise             -58.17    -58.17    -39.42    -39.42
reg_req        hold rise              102.38    102.38    65.12     65.12
clk            latency, max rise      383.07    383.07    243.00    243.00
reg_clk        latency, max rise      164.56    164.56    102.15    102.15
============== ====================== ========= ========= ========= =========

The register-file report of run 18 (build/views/regfile/regfile_slack.rst of release 1.0),
in ps on extracted parasitics. Read ports run from the registered address and
the rows to the port's output register, and write ports from the data,
address and enable registers to the rows and their clock gates.

.. table::
   :class: longtable

   ====== ====== ====== ======= ======================================================= =========================================================
   port   check  corner slack   startpoint                                              endpoint
   ====== ====== ====== ======= ======================================================= =========================================================
   R0     setup  SS     63.87   gen_lane[4].u_vrf_slice.r0_addr_q[0]$_DFF_P_/QN         gen_lane[4].u_vrf_slice.r0_q[28]$_DFF_P_/D
   R0     setup  FF     338.98  gen_lane[3].u_vrf_slice.r0_addr_q[1]$_DFF_P_/QN         gen_lane[3].u_vrf_slice.r0_q[0]$_DFF_P_/D
   R0     hold   SS     53.18   gen_lane[4].u_vrf_slice.gen_row[4].row_q[10]$_DFF_P_/QN gen_lane[4].u_vrf_slice.r0_q[10]$_DFF_P_/D
   R0     hold   FF     17.09   gen_lane[4].u_vrf_slice.gen_row[4].row_q[10]$_DFF_P_/QN gen_lane[4].u_vrf_slice.r0_q[10]$_DFF_P_/D
   R1     setup  SS     69.07   gen_lane[1].u_vrf_slice.r1_addr_q[0]$_DFF_P_/QN         gen_lane[1].u_vrf_slice.r1_q[8]$_DFF_P_/D
   R1     setup  FF     341.77  gen_lane[3].u_vrf_slice.r1_coef_q$_DFF_P_/QN            gen_lane[3].u_vrf_slice.r1_q[1]$_DFF_P_/D
   R1     hold   SS     78.75   gen_lane[7].u_lane.coef_q[18]$_DFF_P_/QN                gen_lane[7].u_vrf_slice.r1_q[18]$_DFF_P_/D
   R1     hold   FF     29.31   gen_lane[2].u_vrf_slice.gen_row[0].row_q[28]$_DFF_P_/QN gen_lane[2].u_vrf_slice.r1_q[28]$_DFF_P_/D
   R2     setup  SS     50.48   gen_lane[3].u_vrf_slice.r2_addr_q[3]$_DFF_P_/QN         gen_lane[3].u_vrf_slice.r2_q[30]$_DFF_P_/D
   R2     setup  FF     342.83  gen_lane[4].u_vrf_slice.r2_addr_q[3]$_DFF_P_/QN         gen_lane[4].u_vrf_slice.r2_q[10]$_DFF_P_/D
   R2     hold   SS     47.38   gen_lane[5].u_vrf_slice.gen_row[4].row_q[15]$_DFF_P_/QN gen_lane[5].u_vrf_slice.r2_q[15]$_DFF_P_/D
   R2     hold   FF     17.55   gen_lane[4].u_vrf_slice.gen_row[4].row_q[19]$_DFF_P_/QN gen_lane[4].u_vrf_slice.r2_q[19]$_DFF_P_/D
   W0     setup  SS     107.33  gen_lane[1].u_vrf_slice.w0_addr_q[1]$_DFF_P_/QN         gen_lane[1].u_vrf_slice.gen_row[13].row_q[2]$_DFF_P_/D
   W0     setup  FF     373.14  gen_lane[5].u_vrf_slice.w0_addr_q[0]$_DFF_P_/QN         gen_lane[5].u_vrf_slice.gen_row[10].u_row_gate.u_cell/ENA
   W0     hold   SS     73.17   gen_lane[2].u_vrf_slice.w0_data_q[15]$_DFF_P_/QN        gen_lane[2].u_vrf_slice.gen_row[14].row_q[15]$_DFF_P_/D
   W0     hold   FF     33.79   gen_lane[4].u_vrf_slice.w0_data_q[17]$_DFF_P_/QN        gen_lane[4].u_vrf_slice.gen_row[15].row_q[17]$_DFF_P_/D
   W1     setup  SS     202.04  gen_lane[6].u_vrf_slice.w1_addr_q[1]$_DFF_P_/QN         gen_lane[6].u_vrf_slice.gen_row[0].u_row_gate.u_cell/ENA
   W1     setup  FF     424.23  gen_lane[6].u_vrf_slice.w1_addr_q[1]$_DFF_P_/QN         gen_lane[6].u_vrf_slice.gen_row[0].u_row_gate.u_cell/ENA
   W1     hold   SS     65.03   gen_lane[1].u_vrf_slice.w1_data_q[26]$_DFF_P_/QN        gen_lane[1].u_vrf_slice.gen_row[7].row_q[26]$_DFF_P_/D
   W1     hold   FF     28.32   gen_lane[1].u_vrf_slice.w1_data_q[26]$_DFF_P_/QN        gen_lane[1].u_vrf_slice.gen_row[7].row_q[26]$_DFF_P_/D
   ====== ====== ====== ======= ======================================================= =========================================================

Release 1.1
-----------

ECO 1 was made on the routed release 1.0 database (runs/19_eco1.rst). It
added 47 gates that close the clock gates of the four 16-bit error counters
at 0xFFFF, and one buffer on the synchronized clk reset in the register port.
No cell moved and none was removed, and the outline, pins, power grid and
clock tree are unchanged, as the sign-off command's frozen check confirms.
These figures moved, in run 20 against run 18:

================================= =============== ===============
figure                            release 1.0     release 1.1
================================= =============== ===============
hold, func and shift, FF          +6.284 ps       +6.222 ps
hold, func and shift, SS          +21.068 ps      +22.264 ps
setup, shift, SS                  +433.5 ps       +433.1 ps
placed cells                      91,395          91,443
cell area                         14,991.9 um^2   14,996.1 um^2
wire length                       901,735 um      902,859 um
power, workload                   165.106 mW      165.108 mW
================================= =============== ===============

Setup at SS (+11.6 ps), the IR drop, the port skew and the die stay as they
were. Run 20's views of release 1.1 (build/eco/views/) time every
interface within 0.9 ps of release 1.0's views but for the scan outputs,
whose setup at SS reads 104.67 ps in func and 5,469.06 ps in shift (110.42
and 5,506.78 ps before); the register-file report moved by 0.01 ps at most,
and the Liberty models differ from flat timing by 0.56 ps at most, as before.
The worst hold at FF is still the port path from reg_addr[6], +7.21 ps in the
flow's own timing.

Release 1.2
-----------

Release 1.2 is release 1.1 with 1,237 spare cells in 89 clusters, added to
its routed database so that a later fix can be made in metal alone
(runs/21_spares.rst). No cell of release 1.1 moved, changed size or was
removed, and the outline, pins, power grid, clock tree, scan chains and
netlist of the function are those of release 1.1, as the sign-off command's
frozen check confirms. The spares serve later fixes, not the design, so the
placed-cell figures of the README give them apart. These figures moved, in
run 21 against run 20:

================================= =============== ===============
figure                            release 1.1     release 1.2
================================= =============== ===============
hold, func and shift, FF          +6.222 ps       +6.225 ps
hold, func and shift, SS          +22.264 ps      +22.974 ps
placed cells                      91,443          92,680 (1,237 spares)
cell area                         14,996.1 um^2   15,122.8 um^2
wire length                       902,859 um      903,419 um
leakage power                     2.0222 mW       2.0235 mW
power, workload                   165.108 mW      165.110 mW
================================= =============== ===============

Setup at SS (+11.6 ps), the IR drop, the port skew and the die stay as they
were, and the register-file report moved by 0.25 ps at most. The mean clock
arrival of clk moved by 0.007 ps, because the router moved wires of three
leaf nets aside to reach the spares.

Spare cells for a metal-only fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan (Spare cells) gives the mix and why each cluster stands where it
does. ``make spare-plan`` writes the list of clusters and cells
(build/spare/plan.txt), ``make spare-check`` checks the layout against it,
and ``make spare-picture`` draws the clusters over the layout
(doc/spares.png). Every name starts with spare\_ and the cluster's number:
spare_005_nand2x1_0 is the NAND2 of cluster 5, spare_005_tie its tie cell
and spare_005_low the net that ties every input of the cluster low. The 40
clusters numbered 000 to 039 stand over the control logic and also hold an
XNOR2 and a flop; those from 040 up hold the general mix.

A metal-only fix changes wires and vias on M2 to M7 and V1 to V6, and on M1
only the pads of the vias onto the pins that it reconnects, since every pin
of the kit's cells is on M1. It adds, removes, moves and resizes no cell and
leaves the fillers and the power grid as they are, so its sign-off
configuration keeps base_layers in its [frozen] table. To use a spare, the fix takes each input
that it needs off the cluster's tie net and joins it to the logic, and leaves
the other inputs on the tie net, so that none floats. The tie cell itself
stays. The output of a spare has no wire yet, so the fix routes it to the
new loads. A spare flop has its clock pin, D, SI and SE on the tie net. A fix
that uses it connects the clock pin to the nearest leaf net of the clk tree
(the clknet_leaf nets, or the gated clock of the register group that it
joins), which adds one sink to that leaf, so the fix must time hold again
and name the clock tree under its [frozen] except list. The spare flops are
outside the scan chains, because stitching them would have changed the
chains of release 1.1. A flop taken into use stays outside the chains with
SE on the tie net, and the fix's scan check must leave it out by name as
make spare-checks does, or the fix stitches it into the chain next to it,
which changes that chain's length.

ECO 1 left four gates of release 1.0 with no load: _124888_ and _125524_
(NAND2x1), _113862_ (INVx1) and _099876_ (OR3x1), which drove the old
enables of the four counters. Their inputs are still driven by the design,
so they do not float. They were left as they are rather than tied off and
counted as spares, because tying them would have reconnected cells and
rerouted live nets of release 1.1, which the frozen check keeps. A fix may
still take one over by moving its inputs.

Release 1.3
-----------

Release 1.3 is release 1.2 with ECO 2, which makes a steering load's
framing fault clear CTRL.RUN and set STATUS.GRID_FAULT (see Registers). The
base layers of release 1.2 count as made, so the change uses 16 of its spare
cells and is made in wires and vias alone (runs/22_eco2.rst). No cell was
added, removed, moved or resized, and the outline, pins, power grid, clock
tree but for one new sink, scan chains and the rest of the netlist are those
of release 1.2, as the sign-off command's frozen check confirms. The fix
changes ten masks: M1 (via pads only), V1 to V4, M2 to M5, and M6, where one
min-area patch of a rerouted net is gone. V5 and everything above are as in
release 1.2.

The GRID_FAULT flop is the spare flop spare_014_sdfhx1_0, clocked from the
leaf net clknet_leaf_30_clk_control_17728 of the ungated clk, as CTRL.RUN's
register is. It keeps its spare name, and its SE and SI stay on its
cluster's tie net, so it is outside the scan chains: the chains of release
1.2 are unchanged, and scan can neither set nor observe GRID_FAULT. These
figures moved, in run 22 against run 21:

================================= =============== ===============
figure                            release 1.2     release 1.3
================================= =============== ===============
hold, func and shift, FF          +6.225 ps       +6.244 ps
hold, func and shift, SS          +22.974 ps      +22.254 ps
wire length                       903,419 um      904,025 um
vias                              1,009,243       1,009,529
total power, workload             165.110 mW      165.114 mW
sinks on clknet_leaf_30           16              17
load of that leaf, SS             11.58 fF        12.19 fF
================================= =============== ===============

Setup at SS (+11.6 ps), the cell area and leakage, the IR drop, the skew and
port skew of clk and the die stay as they were, and the worst figures of the
register-file report are unchanged (50.49 ps of setup at SS, 17.09 ps of
hold). The leaf's 16 other flops see the clock 0.5 to 0.6 ps later at SS.

Spares left
~~~~~~~~~~~

ECO 2 used spares of clusters spare_003, 006, 009, 011, 014, 016, 017, 020
and 050, and 1,132 spares are left for later fixes.

================== ====== ====== =====================================
type               before used   left
================== ====== ====== =====================================
AO21x1             89     3      86
AOI21x1            89     1      88
BUFx2              89     4      85
HB4xp67            89     0      89
INVx1              178    3      175
NAND2x1            89     1      88
NOR2x1             89     2      87
OA21x2             89     1      88
OAI21x1            89     0      89
OR4x1              89     0      89
SDFHx1             40     1      39
XNOR2x1            40     0      40
XOR2x1             89     0      89
all                1,148  16     1,132
================== ====== ====== =====================================

``make eco2-spare-check`` lists what is left in each used cluster. Rows
whose nearest cluster lost a cell now lie up to 27.6 um from a complete
general cluster and 23.2 um from a complete control cluster, against the
plan's 20 and 10 um. The check reports these figures and does not judge
them, because the plan's targets were set for complete clusters, and a
cluster that lost one gate still offers every other type nearby. A later
fix should take the nearest free spare of each type from
build/eco2/spares_used.txt and the spare check's list.

Release 1.4: the low-power revision
-----------------------------------

Release 1.4 is release 1.3's function at 1.44 GHz with each memory's clock
gated, so that it draws less power on the radar processor's workload (the
plan, The low-power revision). Its RTL is release 1.3's with one patch
(eco/low_power_rtl.patch), synthesized and laid out anew in the same outline
with the same pins, memories and limits, and a goal of at most 125 mW on the
bench's workload. The sign-off run of run 33 proves the drop-in with a
frozen check on release 1.3's DEF, and ``make lp-pins-check`` compares every
pin with flow/pin_places.tcl.

What stays the same for the integrator:

* the outline, notch and die (252.72 um square), the pins with their layers,
  places and order, and the LEF's pin shapes;
* the ports, the registers and their map, the reset scheme, the function,
  the throughput in cycles (16 a candidate, 12,516 a detection in the bench
  at 8 lanes) and every latency at the ports;
* clk at 1.44 GHz and reg_clk at 100 MHz with the same uncertainty and
  derates, the scan shift mode at 100 MHz with the same eight chains and
  ports, and the functional port budgets (det\_ 250 ps, steer\_ 380 ps,
  res\_ 330 ps, reg\_ 4 ns);
* the memories and their places, the power grid and its supply pins on M9.

What differs:

* Power. The bench's workload draws 112.95 mW at 1.44 GHz against release
  1.3's 165.1 mW, 48.78 mW of it in the memories (45.0 mW of that the drop
  analysis's fixed macro power), and leakage 2.04 mW. The four estimators of
  the radar processor draw about 209 mW less. The static drop is 1.60% on
  VDD and 1.43% on VSS against 3% (release 1.3: 2.09% and 1.82%). The
  memory figures are estimates (see Estimates and what was not run).
* Each memory's clock pin is driven through an integrated clock gate in its
  wrapper, enabled by the registered request, so a memory is clocked only on
  the edges that carry an access. Contents still survive every reset. In
  shift mode scan_en opens every gate, so the memories are clocked in every
  shift cycle as before.
* The views are the revision's own: ``make views-lp`` writes them into
  build/lp/views/ from its final database (build/lp/eco_timing/pnr/), with
  the same file names and kinds as release 1.3's (each Liberty corner in a
  session of its own). The cell is named dml_doa in both.
* The netlist is new (79,076 synthesized cells, 96,009 placed, 4,018 hold buffers), so its instance names, hold buffers and
  spare clusters are its own: an ECO on it takes its spares from
  build/lp/spare/plan.txt (1,138 spares and 88 ties in 88 clusters, none
  used). GRID_FAULT's register is an ordinary scan flop, and chain 6 holds
  2,599 flops and inverts, as in the grade. Test patterns are the
  revision's own.
* Timing at the pins, from the sign-off run of run 33 and the clock report:

========================= ==================== ====================
figure                    release 1.3 (run 22) release 1.4 (run 33)
========================= ==================== ====================
clk mean arrival, SS      386.7 ps             385.7 ps
clk mean arrival, FF      238.6 ps             242.0 ps
reg_clk mean arrival, SS  175.3 ps             144.0 ps
reg_clk mean arrival, FF  106.9 ps             88.5 ps
clk skew (sign-off)       38.7 ps              43.1 ps
port skew (sign-off)      17.2 ps              14.6 ps
setup, SS                 +11.6 ps             +8.6 ps
hold, FF, both modes      +6.2 ps              +6.5 ps
========================= ==================== ====================

The memories stay clocked ahead of their wrappers' registers, 32.5 to
70.2 ps at FF (release 1.3: 33.3 to 73.7 ps), so their pins need no
change at the top. The memory clock gates and the buffers behind them sit
at the memories' clock pins, inside the block.

Release 2.0: the 1.6 GHz grade
------------------------------

Release 2.0 is a speed grade of release 1.3 for a main clock of 1.6 GHz
(0.625 ns), the radar processor's faster variant (the plan, The 1.6 GHz
grade). It has release 1.3's function and RTL (release 1.0's with the
patches of ECO 1 and ECO 2), synthesized and laid out anew for 625 ps, and
drops into release 1.3's place. The sign-off run of run 27 proves the
drop-in with a frozen check on release 1.3's DEF, and ``make
grade-pins-check`` compares every pin with flow/pin_places.tcl.

What stays the same for the integrator:

* the outline, notch and die (252.72 um square), the pins with their layers,
  places and order, and the LEF's pin shapes;
* the ports, the registers and their map, the reset scheme, the function
  and the throughput in cycles (16 a candidate, 12,516 a detection in the
  bench at 8 lanes);
* the memories and their places, the power grid and its supply pins on M9;
* reg_clk at 100 MHz, the scan shift mode at 100 MHz with the same eight
  chains and ports, and the functional port budgets in ps (det\_ 250 ps,
  steer\_ 380 ps, res\_ 330 ps, reg\_ 4 ns), so the neighbours keep their
  delays.

What differs:

* clk runs at 1.6 GHz (0.625 ns) in func, with the same 20 ps setup and 8 ps
  hold uncertainty and the same derates. The register-port crossings and
  the asynchronous resets are bounded to one clk period, now 625 ps, and
  the scan ports of clk to 40% of it, 250 ps.
* The views are the grade's own: ``make views-1g6`` writes them into
  build/1g6/views/ from the grade's final database (build/1g6/spare/pnr/),
  with the same file names and kinds as release 1.3's (each Liberty corner
  in a session of its own) and the func SDC at 625 ps. The cell is named
  dml_doa in both, so a top takes one grade's views or the other's.
* The netlist is new (82,277 synthesized cells, 95,755 placed), so its
  instance names, hold buffers and spare clusters are its own: an ECO on the
  grade takes its spares from build/1g6/spare/plan.txt (1,128 spares in 88
  clusters, none used).
* GRID_FAULT's register is an ordinary scan flop on chain 6, which is 2,599
  flops long and inverts, against 2,598 and not inverting in release 1.3;
  the other chains are as long as before. Test patterns are the grade's own.
* Timing at the pins, from the sign-off run of run 27 and the clock report:

========================= ==================== ====================
figure                    release 1.3 (run 22) grade (run 27)
========================= ==================== ====================
clk mean arrival, SS      386.7 ps             376.4 ps
clk mean arrival, FF      238.6 ps             233.4 ps
reg_clk mean arrival, SS  175.3 ps             179.6 ps
reg_clk mean arrival, FF  106.9 ps             107.4 ps
clk skew (sign-off)       38.7 ps              37.3 ps
port skew (sign-off)      17.2 ps              5.9 ps
setup, SS                 +11.6 ps at 694 ps   +8.9 ps at 625 ps
hold, FF, both modes      +6.2 ps              +2.9 ps
========================= ==================== ====================

* Power and drop at the workload, from the sign-off runs: 185.6 mW at
  1.6 GHz against 165.1 mW at 1.44 GHz, 112.1 mW of it in the memories at
  the scaled macro power (101.1 mW), leakage 2.15 mW against 2.02 mW; the
  static drop is 2.29% on VDD and 1.99% on VSS against 3% (release 1.3:
  2.09% and 1.82%). The supply must carry about 12% more current.
* A detection takes 12,516 cycles, 7.82 us at 1.6 GHz against 8.69 us at
  1.44 GHz.

Release 3.0: the 4-lane derivative
----------------------------------

Release 3.0 is release 1.4 at LANES = 4, for a processor that carries
estimators at the specification's lower lane count (the plan, The 4-lane
derivative). It has release 1.4's function, ports, registers, memories (all
14, same sizes), clocks, port budgets, modes and memory clock gates, in a
smaller notched outline of its own. Run 38 signed it off.

What stays the same for the integrator:

* the port list, the pin sides (det\_ on the west edge of the north-west arm,
  every other pin on the south edge, none on the notch's edges), and the
  layers (M4 on the west edge, M5 on the south edge, 0.084 x 0.024 um);
* the registers and their map, the reset scheme and the function; ID reports
  the lane count, which software reads to expect the throughput below;
* clk at 1.44 GHz and reg_clk at 100 MHz with the same uncertainty and
  derates, the shift mode with eight chains (seven on clk, one on reg_clk)
  and the functional port budgets (det\_ 250 ps, steer\_ 380 ps, res\_ 330
  ps, reg\_ 4 ns);
* the power grid's layers, pitches and supply pins on M9.

What differs:

* Outline. S = 239.76 um (release 1.4: 252.72 um): a die of 57,485 um^2, a
  core of 237.6 um square at 1.08 um margin, and a notch of 119.88 um square
  at the north-east corner, which leaves a north-west arm and a south arm
  each 119.88 um wide. The block is not a drop-in for release 1.4.
* Pins (flow/pin_places_4l.tcl, which ``make 4l-pins-check`` compares with
  the final DEF):

============================== ===== ===== ===== ================================
pins                           count edge  layer span (um)
============================== ===== ===== ===== ================================
det\_                          83    west  M4    y 120.59 to 151.12
steer\_                        132   south M5    x 125.29 to 197.00
res\_                          67    south M5    x 91.88 to 98.60
reg\_ in use, reg_clk, resets  60    south M5    x 192.97 to 207.47
reg_addr[1:0], reg_wdata[31:8] 26    south M5    x 0.78 to 2.03, 235.60 to 236.65
clk                            1     south M5    x 99.76
scan_out[7:0]                  8     south M5    x 89.29 to 89.96
scan_en                        1     south M5    x 205.26
scan_in[7:0]                   8     south M5    x 236.75 to 238.96
============================== ===== ===== ===== ================================

* Throughput. A candidate takes 32 cycles and a detection 24,856 cycles in
  the bench (17.25 us at 1.44 GHz), against 16 and 12,516 at 8 lanes; the
  limits are 32 and 36,000.
* Power and drop at the workload, from the sign-off run: 87.85 mW (goal
  125 mW; release 1.4 112.95 mW), 47.82 mW of it in the memories (45.0 mW
  the drop analysis's fixed part), leakage 1.97 mW. A detection costs about
  1.52 uJ against 0.98 uJ at 8 lanes, because the memories' fixed power runs
  twice as long. The static drop is 1.21% on VDD and 1.09% on VSS.
* Timing at the pins, from the sign-off run: clk mean arrival 369.5 ps at SS
  and 225.8 ps at FF, reg_clk 148.7 and 89.0 ps, clk skew 42.3 ps, port
  skew 9.8 ps; setup +19.4 ps at SS, hold +5.2 ps at FF in both modes. The
  port registers stay within 5.3 ps of their mean, every one on its edge's
  branch.
* Port inputs carry 736 hold buffers on 212 inputs (release 1.4: 1,161 on
  218), steer_tdata and det_tdata most of them, none on res_tready. Their
  windows meet on the inputs with the least setup: res_tready keeps +18.4 ps
  of setup at SS and +21.7 ps of hold at FF, steer\_ inputs +45.7 and
  +10.4 ps, det\_ inputs +175.1 and +17.7 ps.
* The netlist is its own (58,685 synthesized cells, 73,331 placed, 2,330 hold
  buffers), so its instance names, hold buffers and spare clusters are its
  own: an ECO takes its spares from build/4l/spare/plan.txt (1,000 spares
  and 77 ties in 77 clusters). Test patterns are the derivative's own.
* The views are its own: ``make views-4l`` writes them into build/4l/views/
  from its final database (build/4l/eco_timing/pnr/final.gds), with the same
  file names and kinds as release 1.4's. The register-file report there also
  times the coefficient loop's wire stages.

Releases 1.3.1, 1.4.1, 2.0.1 and 3.0.1
--------------------------------------

These releases mend one behaviour of the register port. In the releases
before them, a read of a clk-domain register that met a clk reset could
return zero with reg_ack and no count in REFUSED, whatever the reset's
length, or a value torn between zero and the register's, because the clk
side acknowledged every request during its reset and the reset cleared the
read data before reg_clk captured it. Now an access that reaches the clk
domain while its reset acts is refused and counted, and the read data of an
access that was performed stays still until reg_clk has captured it
(Interface of dml_doa, section Resets). A read now returns either the
register's value, or zero with REFUSED one higher.

Each release is its predecessor's RTL with the mend, laid out anew with its
predecessor's outline, pins, power grid, clocks, modes and port budgets, so
ports, pin places (flow/pin_places.tcl at 8 lanes, flow/pin_places_4l.tcl at
4) and the abstract's shape are unchanged. The netlists are new, so instance
names, hold buffers, scan chain orders and spare clusters are each release's
own: an ECO takes its spares from the release's build folder
(build/131/spare/plan.txt, build/lp/spare/plan.txt, build/1g6/spare/plan.txt
and build/4l/spare/plan.txt). Test patterns must be generated again. The
flow changed in ways that show in the layouts: each scan-out buffer stands
at its pin, the 8-lane releases start no cell on a memory, release 1.3.1
places at a density of 0.56 with no copies of clock buffers and holds its
port buffers through the repairs (as release 1.4.1), and the grade holds its reset pins' buffers and ends with the ECO of
threshold swaps (runs/39_mend_layouts.rst).

The four are signed off (runs/44_mend_signoff.rst). Figures of their
sign-off runs and own checks:

================================ ========== ========== ========== ==========
figure                           1.3.1      1.4.1      2.0.1      3.0.1
================================ ========== ========== ========== ==========
run, commit                      45,        46,        47,        44,
                                 468d4b5    d22fd62    d22fd62    8faa486
setup at SS (sign-off)           +15.3 ps   +17.4 ps   +5.7 ps    +15.1 ps
hold at FF, both modes           +0.4 ps    +3.6 ps    +3.2 ps    +4.3 ps
power on the workload            166.4 mW   114.31 mW  185.85 mW  86.55 mW
static drop, VDD                 2.07%      1.23%      2.29%      1.47%
port skew at SS                  12.1 ps    14.3 ps    13.3 ps    13.2 ps
cells placed                     95,384     95,957     96,607     71,490
hold buffers                     3,188      2,988      2,857      3,009
SLVT share                       11.4%      11.8%      26.7%      8.2%
tile density at placement        47.9 to    48.5 to    48.8 to    41.7 to
                                 49.1%      49.5%      49.9%      44.4%
================================ ========== ========== ========== ==========

Release 1.3.1's hold at FF is the thinnest: +0.4 ps from steer_tlast to the
steering loader's last-beat register, whose port buffer the repairs hold.
It holds at the steering inputs' minimum input delay of 0 (Port timing):
steer_tlast must not change earlier than that at the pin.

Estimates and what was not run
------------------------------

These figures are estimates:

* All timing through the memories, the register-file read ports included,
  rests on the kit's typical-only memory views, derated by 10% at both
  corners.
* The SPEF, and all timing on them, use the kit's single extraction rule set
  for both corners.
* The memories' power (101 of 165.1 mW in release 1.3, 48.8 of 112.95 mW in release
  1.4), and with it the IR drop, rests on a fixed power for each macro and
  on the kit's typical-only memory views, and the gain of release 1.4 rests
  on how those views charge the clk pin (1.35 pJ an edge, whatever ce_in
  does).

These were not run:

* timing views at the typical corner, and Liberty models of shift mode
* flat timing of the block inside the radar processor
* dynamic drop and current density, as the drop analysis is static
* antenna checks, as the kit has no antenna rules
* DRC over the whole die, as the deck ran on a sample of its windows (73,652
  markers there lie in rules that stock blocks break too)
* DRC and LVS inside the memories, which are black boxes
