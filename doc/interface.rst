Interface of dml_doa
====================

dml_doa takes detections from the CFAR stage, estimates two directions of
arrival for each against a steering grid held in the block, and queues one
result for each detection. Three AXI4-Stream ports carry detections, grid
loads and results in the ``clk`` domain. A request and acknowledge register
port in the ``reg_clk`` domain configures the block and reads its status and
counters. This document gives what is seen at the ports and registers, and
is meant to be complete enough to verify the block from.

Sample format
-------------

Every antenna sample, of the snapshot and of the steering grid, is a complex
number packed into 32 bits, two's complement in each part.

======= ========== ===========================
bits    field      meaning
======= ========== ===========================
15:0    I          real part, signed 16 bits
31:16   Q          imaginary part, signed 16 bits
======= ========== ===========================

Ports
-----

All data ports are sampled and driven on the rising edge of their clock.
Every input is captured by a register at the pin, and every output, ready
signals included, is driven from a register. The one exception is res_tready,
which enables the result output registers directly, because an AXI4-Stream
source must not wait a cycle to see its ready.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============= ===== ====== ================================================
port          dir   width  description
============= ===== ====== ================================================
clk           in    1      main clock, 1.44 GHz (0.694 ns); 1.6 GHz
                           (0.625 ns) in the speed grade of release 2.0
reg_clk       in    1      register-port clock, 100 MHz, asynchronous to clk
rst_n         in    1      reset of the clk domain, active low, asynchronous
reg_rst_n     in    1      reset of the reg_clk domain, active low, asynchronous
scan_en       in    1      scan shift enable, 0 in functional operation
scan_in       in    8      scan chain inputs (0 to 6 clk, 7 reg_clk)
scan_out      out   8      scan chain outputs, low until scan is inserted
============= ===== ====== ================================================

Detection input (``det_``, clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============= ===== ====== ================================================
port          dir   width  description
============= ===== ====== ================================================
det_tdata     in    64     two samples: element 2j in 31:0, 2j+1 in 63:32
det_tuser     in    16     detection tag, read on the first beat only
det_tlast     in    1      last beat of a detection
det_tvalid    in    1      beat valid
det_tready    out   1      beat accepted when high together with det_tvalid
============= ===== ====== ================================================

A detection is one packet of exactly 16 beats. Beat j (0 to 15) carries
elements 2j and 2j+1 of the snapshot x, and det_tlast is set on beat 15
alone. The tag is taken from det_tuser of beat 0 and returned with the
result.

A packet of any other length is dropped whole and counts once in
DET_DROPPED. A det_tlast before beat 15 ends the packet there. A packet
without det_tlast on beat 15 is dropped at its next det_tlast, and every beat
up to that one is accepted and thrown away.

The block buffers 64 detections. det_tready is low while 64 detections wait
in the buffer, and rises when the oldest one has been read into the
estimator. It may also be low for single cycles while 63 wait, and is high
otherwise outside a reset. A detection is taken into the estimator at most
once and in arrival order.

Steering load (``steer_``, clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============= ===== ====== ================================================
port          dir   width  description
============= ===== ====== ================================================
steer_tdata   in    128    four samples: element 4w+m in bits 32m+31:32m
steer_tuser   in    1      first beat of a load
steer_tlast   in    1      last beat of a load
steer_tvalid  in    1      beat valid
steer_tready  out   1      beat accepted when high together with steer_tvalid
============= ===== ====== ================================================

The grid holds 256 steering vectors a(0) to a(255), each of 32 samples in
the format above. A load is one packet of 8 x N beats, where N is
STEER_POINTS + 1, read together with STEER_BASE on the load's first beat.
Beat k of a load carries word w = k mod 8 of grid point
(STEER_BASE + k / 8) mod 256, that is elements 4w to 4w+3. A load may wrap
past point 255 to point 0.

A load starts on a beat with steer_tuser set and ends on its 8N-th beat,
which must carry steer_tlast. Framing faults are handled as follows.

================================== ===========================================
beat                               outcome
================================== ===========================================
no load running, steer_tuser low   dropped, counts in LOAD_DROPPED
steer_tuser high (any time)        starts a new load; if a load was running it
                                   ends there and counts once in LOAD_ERRORS
steer_tlast before the 8N-th beat  the beat is written, the load ends there,
                                   and counts once in LOAD_ERRORS
8N-th beat without steer_tlast     the beat is written, the load ends there,
                                   and counts once in LOAD_ERRORS
================================== ===========================================

Beats that follow a load which ended without its steer_tlast are dropped as
beats outside a load, up to the next beat with steer_tuser, so a load that
lost its last beat's steer_tlast never holds the grid.

A load holds the grid from its start to its last beat. A detection already
running when a load's first beat arrives finishes on the old grid, and the
load waits for it with steer_tready low. No detection starts while a load
holds the grid. When a load and a detection both wait for the grid, the load
goes first. Every detection is therefore estimated on exactly one grid.
A load that waits for the grid is taken into the port's registers for up to
four beats before steer_tready falls. A load that does not wait is taken at
one beat a cycle, except that steer_tready is low for two cycles after its
second beat (one when its first beat cuts a running load). The
grid memory keeps its contents through every reset, and a load cut short by
a reset or a framing fault leaves the points it has written.

A load starts in the cycle that its first beat reaches the head of the
port's registers and arms the load, which is the cycle before LOADING rises.
For a first beat that cuts a running load, LOADING simply stays set. A load's
framing fault is reported in the cycle after the beat that ended the load,
which is the cycle that LOAD_ERRORS counts it.

Grid faults
~~~~~~~~~~~

A framing fault leaves the grid partly written, so the block stops starting
detections and says why. In the cycle that a fault is reported, CTRL.RUN is
cleared and STATUS.GRID_FAULT is set. Detections that wait in the buffer stay
there, and the buffer goes on taking new ones until it is full. No detection
runs at that moment, because a load holds the grid from its start to its
last beat and a detection never starts while it does. The host recovers by
loading the grid again and then writing 1 to CTRL.RUN, after which the
waiting detections start in order.

GRID_FAULT is cleared by the next load start, so it reads zero in every
STATUS read that also shows LOADING set for the new load. A beat with
steer_tuser that cuts a running load starts its own load before the cut
load's fault is reported, so after a cut GRID_FAULT stays set while the
cutting load runs and until a later load starts. A load start in the cycle
that a fault is reported (a first beat right behind the faulty load's last
one) belongs to a later load and wins, so GRID_FAULT stays clear, while RUN
is still cleared. Clearing on the level of LOADING would have cost one wire
less in the change, but would have cleared the bit inside the load that cut
the faulty one and so hidden that fault from the host.

Results (``res_``, clk)
~~~~~~~~~~~~~~~~~~~~~~~

============= ===== ====== ================================================
port          dir   width  description
============= ===== ====== ================================================
res_tdata     out   64     result beat
res_tlast     out   1      set on beat 1
res_tvalid    out   1      beat valid
res_tready    in    1      beat taken when high together with res_tvalid
============= ===== ====== ================================================

A result is two beats, in the order of the detections.

======= ====== ==============================================================
beat    bits   field
======= ====== ==============================================================
0       15:0   tag of the detection
0       23:16  index of target A (the winner of the second pass)
0       31:24  index of target B (the winner of the first pass)
0       32     no target A: the second pass had no valid candidate
0       33     no target B: the first pass had no valid candidate
0       63:34  zero
1       31:0   likelihood of target A
1       63:32  likelihood of target B
======= ====== ==============================================================

The block queues 128 results. When the queue is full, a finished detection
waits for room before its result is written, and the next detection does not
start until then. Detections keep arriving into the detection buffer until it
too is full. Once res_tvalid is high it stays high, and res_tdata and
res_tlast hold their value, until the beat is taken.

Register port (``reg_``, reg_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============= ===== ====== ================================================
port          dir   width  description
============= ===== ====== ================================================
reg_req       in    1      access request, four-phase
reg_we        in    1      1 for a write, 0 for a read
reg_addr      in    16     byte address, bits 1:0 ignored
reg_wdata     in    32     write data
reg_ack       out   1      access done
reg_rdata     out   32     read data, valid while reg_ack is high
============= ===== ====== ================================================

An access is a four-phase handshake. The host raises reg_req with reg_we,
reg_addr and reg_wdata, and holds all four until reg_ack is high. The block
performs the access exactly once and raises reg_ack, with the read data on
reg_rdata for a read. The host then lowers reg_req, the block lowers reg_ack,
and the host may start the next access once reg_ack is low. reg_rdata is zero
after a write. With clk at its rated frequency, reg_ack rises on the fifth
reg_clk edge after reg_req rises for a clk-domain register, and on the
second edge for a reg_clk-domain register.

Registers
---------

Addresses are byte addresses. Registers at 0x0000 to 0x7FFC are in the clk
domain, and those at 0x8000 and above in the reg_clk domain. A read of an
unmapped address returns zero, and a write to it or to a read-only register
is ignored. Bits outside a register's fields read zero. Writing any value
to a counter clears it, and when the block counts an event in the same cycle
as the clearing write, the write wins and the event is not counted. The
16-bit counters (DET_DROPPED, LOAD_DROPPED, LOAD_ERRORS and REFUSED) stop at
0xFFFF and hold there until a write clears them, so that a link which lost
more events than they can count never reads as clean. The 32-bit counters
(DET_DONE, CAND_COUNT and SWEEP_CYCLES) wrap at their width, because the
host takes differences of them. REFUSED counts in the reg_clk domain. A
write to it and a refusal are separate accesses and never fall in one
reg_clk cycle, and a reg_clk reset (reg_rst_n) clears it, also in a cycle
with a refusal.

======= ============= ====== ============ =========================================
address name          access reset        fields
======= ============= ====== ============ =========================================
0x0000  ID            RO     0x0D0A_0008  31:8 block code 0x0D0A00, 7:0 lane count
0x0004  CTRL          RW     0x0000_0001  0 RUN: detections start only while set
0x0008  STATUS        RO     see fields   0 BUSY, 1 LOADING, 2 DET_FULL, 3 RES_FULL,
                                          4 GRID_FAULT, 14:8 DET_COUNT,
                                          23:16 RES_COUNT
0x000C  STEER_BASE    RW     0            7:0 first grid point of the next load
0x0010  STEER_POINTS  RW     255          7:0 points in the next load, less one
0x0014  DET_DROPPED   RC     0            15:0 detection packets dropped
0x0018  LOAD_DROPPED  RC     0            15:0 steering beats dropped outside a load
0x001C  LOAD_ERRORS   RC     0            15:0 steering loads ended by a framing fault
0x0020  DET_DONE      RC     0            31:0 results written to the queue
0x0024  CAND_COUNT    RC     0            31:0 candidates issued
0x0028  SWEEP_CYCLES  RC     0            31:0 clk cycles spent issuing candidates
0x002C  DET_CYCLES    RO     0            31:0 clk cycles of the last detection
0x8000  PORT_STATUS   RO     0            0 CLK_RESET: the clk domain is in reset
0x8004  REFUSED       RC     0            15:0 accesses refused during a clk reset
======= ============= ====== ============ =========================================

RO is read only, RW read and write, and RC read only and cleared by any write.

STATUS fields:

* BUSY is set from the cycle a detection is taken from the buffer until its
  result is written to the queue.
* LOADING is set from a load's start to its last beat, including while it
  waits for a running detection.
* DET_FULL is set while 64 detections wait, and DET_COUNT (0 to 64) gives how
  many wait, a detection being counted from its last beat.
* RES_FULL is set while 128 results wait, and RES_COUNT (0 to 128) gives how
  many wait. A result leaves the count when its beat 1 is taken.
* GRID_FAULT is set by a steering load's framing fault and cleared by the
  next load start (see Grid faults). Its reset value is 0. Releases 1.0 to
  1.2 of the block read this bit as zero, and there a fault left RUN set.

Counters:

* CAND_COUNT counts one for each candidate that the sequencer issues, 256 for
  the sweep and each pass, so 768 for each detection.
* SWEEP_CYCLES counts the clk cycles of the candidate slots of every sweep
  and pass, 16 for each candidate at 8 lanes, without the fill and drain of
  the pipeline. CAND_COUNT counts a candidate at its first P1 beat.
  The candidate interval is SWEEP_CYCLES / CAND_COUNT, 16 at 8 lanes and 32
  at 4.
* DET_CYCLES holds, for the last detection finished, the clk cycles from the
  cycle it was taken from the buffer to the cycle its result was written.
* The detection time of the specification (18,000 cycles at 8 lanes, 36,000
  at 4) bounds the cycles from the cycle a detection's last beat is taken to
  the cycle its result's beat 0 is valid, with the estimator idle and room in
  the result queue. At 8 lanes the block takes 12,513 such cycles (DET_CYCLES
  12,507, and 12,472 cycles between the results of back-to-back detections),
  at 4 lanes 24,853 (24,847 and 24,812).
* DET_DROPPED, LOAD_DROPPED, LOAD_ERRORS and REFUSED saturate. At 0xFFFF a
  further event leaves the count at 0xFFFF, and after a clearing write the
  count starts again from 0 with the next event. Release 1.0 of the block
  wrapped these four at 65,536 like the 32-bit counters, so on that release a
  count of 65,536 events read as 0.

STEER_BASE and STEER_POINTS are read when a load starts. A write during a
load applies to the next one. CTRL.RUN cleared during a detection lets it
finish and holds the next one in the buffer. Hardware clears RUN on a grid
fault, and a CTRL write in the same cycle wins, as the write does for every
register that hardware also updates.

Resets
------

Each reset is asynchronous at its pin and is synchronized inside the block,
so it acts two to three cycles of its own clock after the pin changes. No
port accepts a transfer while the logic behind it is in reset. The memories
(detection buffer, grid and result queue) keep their contents, but the
pointers that describe them are reset.

A reset of the clk domain (rst_n low) alone:

* lowers det_tready, steer_tready and res_tvalid, and they stay low until
  the reset has ended;
* empties the detection buffer and the result queue, drops a detection or a
  load in progress (its points written so far stay in the grid), and stops a
  running estimate without a result;
* returns every clk-domain register to its reset value, so RUN is set and
  GRID_FAULT cleared. The grid keeps what a cut or faulty load wrote, so
  after a clk reset that cut a load or followed a grid fault, the host must
  reload the grid before detections arrive, or write 0 to CTRL.RUN first.

det_tready and steer_tready rise within four clk cycles after rst_n rises, and
a beat offered in the first cycle that they are high is accepted. Queued
results are lost, so res_tvalid stays low until the first detection after
the reset finishes.

A reset of the reg_clk domain (reg_rst_n low) alone returns the register
port and the reg_clk-domain registers to their reset values, and lowers
reg_ack. The clk domain, its registers and its traffic are not disturbed,
so RUN and GRID_FAULT keep their values. A
request held during the reset, or raised in the first cycle after it, is
served once the port is out of reset. An access that a reg_clk reset cuts
short may already have reached the clk domain, and it can then be performed
there twice, once before and once after the reset. For this register map
that is harmless, except that a counter is cleared twice.

While the clk domain is in reset, as seen through rst_n synchronized into
reg_clk, the register port refuses accesses to clk-domain registers at once:
a write is discarded, a read returns zero, reg_ack is raised as usual, and
REFUSED counts the access. This holds even while clk is stopped. An access
that is under way when rst_n falls is either completed with its value or
refused and counted, whatever the reset's length. It is refused if it reaches
the clk domain while the reset acts there. Otherwise the read data stays as
read until reg_clk has captured it. A write performed before the reset is
overwritten by it, and a write that reaches the clk domain after a short
reset has ended is performed and kept. The host must not access clk-domain
registers while clk is stopped and rst_n is high, because such an access
waits for clk.

Where requests meet
-------------------

=================================== =========================================
requests                            outcome
=================================== =========================================
detection arrives during the        the arriving detection is written first;
snapshot load of another            the load reads the other banks around it
                                    and takes at most six cycles while the
                                    ingress writes whole detections; a stream
                                    of packets shorter than four beats holds
                                    bank 0, and the load waits for it
load's first beat during a running  the detection finishes on the old grid;
detection                           the load then holds the grid
load waiting and detections queued  the load goes first
load's first beat and a detection's with RUN set, the estimator idle and the
last beat                           port empty, the load goes first when its
                                    first beat is taken in the same cycle as
                                    the detection's last beat or earlier, and
                                    the detection when its last beat was
                                    taken a cycle or more before
load start while a finished result  the load starts at once; the waiting
waits for room in the result queue  result stays as estimated on the old
                                    grid
detection buffer full               det_tready low until a slot frees
result queue full                   the finished result waits; no new
                                    detection starts; the buffer fills
register write and hardware update  the write wins in that cycle (counters,
of one register                     and CTRL.RUN against a grid fault)
grid fault and CTRL write in one    RUN takes the written value; GRID_FAULT
cycle                               is set
grid fault while detections wait    they stay in the buffer and start, in
in the buffer                       order, only after RUN is written to 1
load start while GRID_FAULT is set  GRID_FAULT clears as LOADING rises; RUN
                                    stays as it is until the host writes it
load start in the cycle that a      the start wins: GRID_FAULT stays clear,
fault is reported                   RUN is cleared
first beat that cuts a running      the fault sets GRID_FAULT and clears RUN
load                                while the cutting load runs; a later
                                    load start clears GRID_FAULT
event at a 16-bit counter that      the count stays at 0xFFFF; a clearing
holds 0xFFFF                        write in that cycle still wins
STEER_BASE or STEER_POINTS written  the running load keeps the values read
during a load                       at its first beat
access during a clk reset           for addresses below 0x8000, refused at
                                    once and counted in REFUSED, whether
                                    the address is mapped or not
access during a reg_clk reset       held until the reset ends, then served
first cycle after either reset      beats and reg_clk-domain accesses are
                                    served normally; a clk-domain access is
                                    refused until PORT_STATUS.CLK_RESET
                                    clears, two to three reg_clk cycles after
                                    rst_n rises, and served after that
=================================== =========================================
