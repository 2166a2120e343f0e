--- a/design.json
+++ b/design.json
@@ -40,7 +40,7 @@
     "timescale": "1ns/1ps",
     "plusargs": ["+test=workload", "+test=snapshot", "+test=reload", "+test=framing", "+test=grids",
                  "+test=resets", "+test=refusal", "+test=backpressure", "+test=registers",
-                 "+test=saturation", "+test=refused_saturation"]
+                 "+test=saturation", "+test=refused_saturation", "+test=grid_fault"]
   },
   "spec": "doc/plan.rst",
   "model": "model/dml_model.py",
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -70,10 +70,13 @@
                    wraps past 255 (giving grid_mixwrap) while STEER_BASE and
                    STEER_POINTS are rewritten. LOAD_DROPPED and LOAD_ERRORS are
                    exact, and each grid is proved by a detection whose result tells
-                   it from the others.
+                   it from the others. GRID_FAULT must be set and RUN clear while
+                   the cutting load runs, the detection must wait in the buffer
+                   after the lost TLAST until RUN is written, GRID_FAULT must read
+                   zero inside the early-TLAST load, and the reset must set RUN.
 grids              grid_zero (both no-target flags, likelihoods zero), grid_single
                    made by an early TLAST that writes point 77 alone (B absent, A at
-                   77), grid_endfire with the endfire detection (the duplicate point
+                   77, its detection held by the fault until RUN is written), grid_endfire with the endfire detection (the duplicate point
                    is not reported twice), grid_big with the edge set, and grid_sat
                    with two detections of the sat set, which clamp the coefficient
                    and the orthogonalized candidate.
@@ -81,9 +84,11 @@
                    by CTRL.RUN and a packet is half sent, with refused accesses
                    during the reset. A detection, a full load and a register write
                    are offered in the first cycle after the reset, and every register
-                   is then read. reg_rst_n alone, four times, during a held read, two
-                   held writes and with a read raised in its first cycle, while a
-                   detection runs undisturbed.
+                   is then read. reg_rst_n alone, five times, during a held read, two
+                   held writes and with an ID and a STATUS read raised in its first
+                   cycle, while a detection runs undisturbed. An early TLAST sets
+                   GRID_FAULT and the host clears RUN before these resets, and both
+                   must keep their values.
 refusal            rst_n falls during a write and clk then stops. Reads, writes,
                    PORT_STATUS and REFUSED are checked while clk is stopped, and the
                    discarded writes must not appear later. clk restarts, beats and a
@@ -101,8 +106,10 @@
 registers          Byte addresses, read-write registers and their unused bits,
                    unmapped neighbours of every non-zero register, writes to
                    read-only registers, and LOAD_DROPPED, DET_DROPPED, LOAD_ERRORS,
-                   SWEEP_CYCLES and CAND_COUNT cleared while they count. CTRL.RUN
-                   cleared during a detection lets it finish and holds the next.
+                   SWEEP_CYCLES and CAND_COUNT cleared while they count. The loads
+                   cut on every beat leave GRID_FAULT set and RUN clear, and a full
+                   reload and a RUN write follow. CTRL.RUN cleared during a
+                   detection lets it finish and holds the next.
 saturation         One-beat packets on the detection port and stray beats on the
                    steering port, both in every cycle, take DET_DROPPED and
                    LOAD_DROPPED together to 0xFFFE, 0xFFFF and past it (exact). A
@@ -110,12 +117,24 @@
                    LOAD_ERRORS. Each is cleared at 0xFFFF and then counts a few
                    events exactly. Each is taken past 0xFFFF again and cleared while
                    its events still arrive, so the count after the clear must be
-                   small.
+                   small. The run ends with GRID_FAULT set and RUN clear.
 refused_saturation
                    With clk stopped in a clk reset, refused accesses back to back take
                    REFUSED to 0xFFFE, 0xFFFF and past it. A write at 0xFFFF clears it
                    and five refusals must read 5. It is taken past 0xFFFF again, and
                    reg_rst_n with a refused read held across it must leave 1.
+grid_fault         Two detections wait behind a grid_alt load that ends on an early
+                   TLAST, and a third arrives after the fault. None may start (STATUS,
+                   CAND_COUNT) through a reload that loses its last TLAST, which
+                   clears GRID_FAULT at its start and sets it again, and a clean
+                   reload. After RUN is written the three must give their grid_ula
+                   results. A CTRL write of 1 then meets an early TLAST one cycle
+                   before its fault, in its cycle and one cycle after, giving RUN 1,
+                   1 and 0 with GRID_FAULT set. A first beat right behind an early
+                   TLAST starts in the fault's cycle, so GRID_FAULT stays clear and
+                   RUN is cleared. Last, rst_n falls with GRID_FAULT set, a detection
+                   waiting and beats on both ports, and a CTRL read is raised in the
+                   first cycle after it.
 ================== ===================================================================
 
 Run times
@@ -166,6 +185,55 @@
 release 1.0 take over 50 s of that, most of it in backpressure, which needs
 129 detections.
 
+Release 1.3 adds the grid_fault run, and a few register reads and loads in
+framing, grids, resets, registers and saturation. The table below gives the
+simulated time and the wall time of two sign-off runs of each bench, with the
+release 1.1 bench on the release 1.1 RTL before and the new bench on the
+release 1.3 RTL after.
+
+==================== ========== ========== =============== ===============
+run                  simulated  simulated  wall time       wall time
+                     before     after      before          after
+==================== ========== ========== =============== ===============
+grid_fault                      39.5 us                    1.9 s, 1.6 s
+framing              35.0 us    35.8 us    1.0 s, 1.2 s    1.5 s, 1.2 s
+registers            39.5 us    41.2 us    1.2 s, 1.3 s    2.0 s, 1.3 s
+grids and resets     124.2 us   124.8 us   3.5 s, 5.3 s    5.3 s, 3.9 s
+backpressure         1.12 ms    1.12 ms    30.7 s, 36.6 s  48.3 s, 34.0 s
+all runs             7.06 ms    7.10 ms    56.7 s, 69.4 s  94.4 s, 64.8 s
+==================== ========== ========== =============== ===============
+
+The new checks add 43 us of simulation, about 2 s of wall time, which is less
+than the spread between repeats on the shared machine. No run was shortened.
+Most of the time is in backpressure, which must finish 128 detections to fill
+the result queue, and in the two saturation runs, whose length is set by the
+65,536 events of each counter.
+
+Grid fault timing
+-----------------
+
+The interface document does not give the clk cycle in which a register write
+takes effect, so the grid_fault run measures it. Before each trial clk is
+stopped, and it is restarted on a reg_clk edge together with the write
+request. Every trial then has the same phase of clk to reg_clk, and its write
+lands in the same clk cycle after the restart. A LOAD_ERRORS clear is raised
+against an early TLAST offered a given number of cycles after the restart.
+Because the clear wins over a fault in its own cycle, LOAD_ERRORS reads 0 up to
+the offset where the two meet and 1 beyond it, and a binary search between 0
+and 200 cycles finds that offset (22 cycles on the current RTL). The CTRL
+writes then use the offsets one below it, at it and one above it.
+
+This takes a CTRL write and a counter clear to reach the clk domain in the
+same cycle, since both are writes of the one register port. If they did not,
+one of the three CTRL trials would fail, so a difference cannot pass unseen.
+
+A first beat right behind a faulty load's last beat starts its load in the
+cycle that the fault is reported, and the bench sends the two beats back to
+back. The cycle of the start itself cannot be seen at the ports, and a start
+one cycle later would also leave GRID_FAULT clear. The check is shown to reach
+the fault's cycle by the RTL fault in which the fault wins over a start in that
+cycle (``tests/faults/grid_fault_beats_start.patch``), which it catches.
+
 Readings of the interface document
 ----------------------------------
 
@@ -176,6 +244,12 @@
 bench accepts either outcome if REFUSED agrees with it, and requires the next
 access after PORT_STATUS clears to be served.
 
+After a grid fault the document has the host reload the grid before it writes
+RUN, but the block does not require it. The framing and grids runs write RUN
+without a reload, because there the faulty load writes the grid that the next
+detection must show (every point, after a lost TLAST on the last beat, and point
+77 alone). The grid_fault and registers runs reload first.
+
 LANES other than 4 or 8 is not covered here, because the bench does not
 override parameters.
 
--- a/tb/dml_doa_tb.sv
+++ b/tb/dml_doa_tb.sv
@@ -313,13 +313,14 @@
   endfunction
 
   function automatic logic [31:0] status_word(bit busy, bit loading, bit det_full, bit res_full,
-                                              int det_count, int res_count);
+                                              int det_count, int res_count, bit grid_fault = 1'b0);
     logic [31:0] word;
     word = 32'd0;
     word[0] = busy;
     word[1] = loading;
     word[2] = det_full;
     word[3] = res_full;
+    word[4] = grid_fault;
     word[14:8] = det_count[6:0];
     word[23:16] = res_count[7:0];
     return word;
@@ -1280,6 +1281,7 @@
     int set;
     int index;
     int start;
+    int id;
 
     queue_full_load(GRID_ULA);
     wait_steer_done(4 * GRID_WORDS);
@@ -1288,28 +1290,45 @@
     wait_steer_done(200);
     expect_counters(0, 5, 0);
 
-    // Load cut short, then a lost TLAST
+    // Load cut short, then a lost TLAST. The cut load's fault comes after the cutting
+    // load has started, so GRID_FAULT shows while the cutting load runs.
     start = steer_transfers;
     queue_load_beats(GRID_ALT, 0, 0, 300, 1'b1, -1);
     queue_load_beats(GRID_ALT, 0, 0, GRID_WORDS, 1'b1, -1);
     wait_steer_transfers(start + 800, 4 * GRID_WORDS);
+    expect_register(ADDR_STATUS, status_word(0, 1, 0, 0, 0, 0, 1));
+    expect_register(ADDR_CTRL, 32'd0);
     pick_detection(GRID_ALT, 1 << GRID_ULA, 0, set, index);
-    void'(queue_detection(set, index, GRID_ALT, 16'h8200));
+    id = queue_detection(set, index, GRID_ALT, 16'h8200);
+    results_held = 1'b1;
     wait_steer_done(4 * GRID_WORDS);
     queue_strays(3, 1'b1);
     wait_steer_done(200);
+    wait_cycles(300);
+    expect_register(ADDR_STATUS, status_word(0, 0, 0, 0, 1, 0, 1));
+    expect_register(ADDR_CTRL, 32'd0);
+    expect_register(ADDR_CAND_COUNT, 32'd0);
+
+    // The lost TLAST came on the last beat, so the grid is whole and RUN is written back
+    // without a reload. The detection then shows the grid that the faulty load wrote.
+    results_held = 1'b0;
+    write_register(ADDR_CTRL, 32'd1);
     wait_results(detection_budget());
     expect_counters(0, 8, 2);
-    expect_register(ADDR_STATUS, 32'd0);
+    expect_register(ADDR_STATUS, status_word(0, 0, 0, 0, 0, 0, 1));
 
-    // Early TLAST and a one-beat load
+    // Early TLAST and a one-beat load, each starting with GRID_FAULT set
+    start = steer_transfers;
     queue_load_beats(GRID_ULA, 0, 0, 1000, 1'b1, 999);
     queue_strays(2, 1'b0);
     queue_load_beats(GRID_ULA, 0, 0, 1, 1'b1, 0);
+    wait_steer_transfers(start + 300, 2000);
+    expect_register(ADDR_STATUS, status_word(0, 1, 0, 0, 0, 0));
     wait_steer_done(4 * GRID_WORDS);
     wait_cycles(20);
     expect_counters(0, 10, 4);
-    expect_register(ADDR_STATUS, 32'd0);
+    expect_register(ADDR_STATUS, status_word(0, 0, 0, 0, 0, 0, 1));
+    expect_register(ADDR_CTRL, 32'd0);
 
     // rst_n at beat 1003
     start = steer_transfers;
@@ -1325,6 +1344,8 @@
     expect_counters(0, 40, 0);
     expect_register(ADDR_STEER_BASE, 32'd0);
     expect_register(ADDR_STEER_POINTS, 32'd255);
+    expect_register(ADDR_CTRL, 32'd1);
+    expect_register(ADDR_STATUS, 32'd0);
     pick_detection(GRID_ULA, 1 << GRID_ALT, 1, set, index);
     void'(queue_detection(set, index, GRID_ULA, 16'h8201));
     wait_results(detection_budget());
@@ -1355,6 +1376,7 @@
 
   // Empty, duplicated and saturating grids
   task automatic run_grids();
+    int id;
 
     queue_full_load(GRID_ZERO);
     wait_steer_done(4 * GRID_WORDS);
@@ -1364,11 +1386,19 @@
       fail($sformatf("zero grid gave %s", describe(last_result[0], last_result[1])));
     end
 
-    // Point 77 alone by an early TLAST
+    // Point 77 alone by an early TLAST. The fault holds the detection until RUN is
+    // written back, which is done without a reload to keep the one-point grid.
     write_register(ADDR_STEER_BASE, 32'd77);
     queue_load_beats(GRID_ULA, 77, 0, 8, 1'b1, 7);
     wait_steer_done(400);
-    void'(queue_detection(SET_ONE, 1, GRID_SINGLE, snapshot_tags[SET_ONE][1]));
+    id = queue_detection(SET_ONE, 1, GRID_SINGLE, snapshot_tags[SET_ONE][1]);
+    results_held = 1'b1;
+    wait_commit(id, 400);
+    wait_cycles(200);
+    expect_register(ADDR_STATUS, status_word(0, 0, 0, 0, 1, 0, 1));
+    expect_register(ADDR_CTRL, 32'd0);
+    results_held = 1'b0;
+    write_register(ADDR_CTRL, 32'd1);
     wait_results(detection_budget());
     if (last_result[0][33:16] !== {2'b10, 8'd0, 8'd77} || last_result[1][63:32] !== 32'd0) begin
       fail($sformatf("single-point grid gave %s", describe(last_result[0], last_result[1])));
@@ -1496,10 +1526,18 @@
     expect_after_clk_reset(steer_base, refused);
     wait_results(detection_budget() + 4 * GRID_WORDS);
 
-    // reg_rst_n alone
+    // reg_rst_n alone, with GRID_FAULT set by an early TLAST and RUN cleared by the host
+    // while the detection runs
+    queue_load_beats(GRID_ULA, int'(steer_base), 0, 4, 1'b1, 3);
+    wait_steer_done(200);
+    wait_cycles(10);
+    expect_register(ADDR_STATUS, status_word(0, 0, 0, 0, 0, 0, 1));
+    expect_register(ADDR_CTRL, 32'd0);
+    write_register(ADDR_CTRL, 32'd1);
     ids[6] = queue_detection(set[6], index[6], GRID_ULA, 16'h8306);
     wait_commit(ids[6], 400);
     wait_cycles(1000);
+    write_register(ADDR_CTRL, 32'd0);
     write_register(ADDR_STEER_POINTS, 32'h31);
 
     @(reg_tick);
@@ -1539,16 +1577,25 @@
     if (value !== {BLOCK_CODE, 8'(lanes)}) begin
       fail($sformatf("ID read in the first cycle after reg_rst_n rose returned %h", value));
     end
+    @(reg_tick);
+    reg_rst_n <= 1'b0;
+    wait_reg_cycles(5);
+    reg_rst_n <= 1'b1;
+    reg_request(1'b0, ADDR_STATUS, 32'd0);
+    reg_complete(1'b0, ADDR_STATUS, value, 24);
+    if (value !== status_word(1, 0, 0, 0, 0, 0, 1)) begin
+      fail($sformatf("STATUS read in the first cycle after reg_rst_n rose returned %h", value));
+    end
     expect_register(ADDR_PORT_STATUS, 32'd0);
     expect_register(ADDR_REFUSED, 32'd0);
-    expect_register(ADDR_STATUS, status_word(1, 0, 0, 0, 0, 0));
+    expect_register(ADDR_STATUS, status_word(1, 0, 0, 0, 0, 0, 1));
     expect_register(ADDR_STEER_POINTS, 32'h4D);
-    expect_register(ADDR_CTRL, 32'd1);
+    expect_register(ADDR_CTRL, 32'd0);
     expect_register(ADDR_DET_DONE, 32'd1);
 
     wait_results(detection_budget());
     expect_work(2);
-    expect_counters(0, 0, 0);
+    expect_counters(0, 0, 1);
     finish_run();
   endtask
 
@@ -1930,7 +1977,15 @@
     if (value > 32'(steer_transfers - events_request + 4)) begin
       fail($sformatf("LOAD_ERRORS %0d after clearing, with %0d loads since", value, steer_transfers - events_request));
     end
+    expect_register(ADDR_STATUS, status_word(0, 0, 0, 0, 0, 0, 1));
+    expect_register(ADDR_CTRL, 32'd0);
+
+    // Reload and RUN after the faults
+    queue_full_load(GRID_ULA);
+    wait_steer_done(4 * GRID_WORDS);
     expect_register(ADDR_STATUS, 32'd0);
+    expect_register(ADDR_CTRL, 32'd0);
+    write_register(ADDR_CTRL, 32'd1);
 
     // Candidate counters mid-detection
     ids[0] = queue_detection(SET_TWO, 0, GRID_ULA, 16'h8500);
@@ -2153,7 +2208,8 @@
 
     expect_register(ADDR_DET_DROPPED, det_value);
     expect_register(ADDR_LOAD_DROPPED, stray_value);
-    expect_register(ADDR_STATUS, 32'd0);
+    expect_register(ADDR_STATUS, status_word(0, 0, 0, 0, 0, 0, 1));
+    expect_register(ADDR_CTRL, 32'd0);
     expect_work(0);
     finish_run();
   endtask
@@ -2232,6 +2288,188 @@
     finish_run();
   endtask
 
+  // A write raised as clk restarts on a reg_clk edge, against an early TLAST offered delay
+  // clk cycles later. Stopping clk between trials gives every trial the same phase of
+  // clk to reg_clk, so the write reaches the clk domain in the same cycle each time.
+  task automatic write_against_fault(logic [15:0] address, logic [31:0] data, int delay);
+    logic [31:0] ignored;
+    int          beats;
+    queue_load_beats(GRID_ULA, 0, 0, 1, 1'b1, -1);
+    wait_steer_done(100);
+    wait_cycles(10);
+    beats = steer_transfers;
+    clk_running = 1'b0;
+    clk_parked = 1'b1;
+    wait_reg_cycles(2);
+
+    @(reg_tick);
+    clk_running = 1'b1;
+    clk_parked = 1'b0;
+    reg_request(1'b1, address, data);
+    fork
+      begin
+        wait_cycles(delay);
+        queue_load_beats(GRID_ULA, 0, 1, 1, 1'b0, 1);
+      end
+    join_none
+    reg_complete(1'b1, address, ignored, access_limit(address));
+    wait_steer_transfers(beats + 1, delay + 400);
+    wait_cycles(20);
+  endtask
+
+  task automatic clear_against_fault(int delay, output bit counted);
+    logic [31:0] value;
+    write_against_fault(ADDR_LOAD_ERRORS, 32'd0, delay);
+    read_register(ADDR_LOAD_ERRORS, value);
+    if (value > 32'd1) begin
+      fail($sformatf("LOAD_ERRORS %0d after a clear against one fault", value));
+    end
+    counted = value[0];
+  endtask
+
+  // Grid faults
+  task automatic run_grid_fault();
+    int          set [5];
+    int          index [5];
+    int          ids [5];
+    int          start;
+    int          early;
+    int          late;
+    int          middle;
+    bit          counted;
+    logic [31:0] value;
+    logic [31:0] refused;
+
+    queue_full_load(GRID_ULA);
+    wait_steer_done(4 * GRID_WORDS);
+    for (int number = 0; number < 5; number++) begin
+      pick_detection(GRID_ULA, 1 << GRID_ALT, number, set[number], index[number]);
+    end
+    res_mode = READY_HIGH;
+
+    // Fault of a load that holds two detections back
+    start = steer_transfers;
+    queue_load_beats(GRID_ALT, 0, 0, 200, 1'b1, -1);
+    wait_steer_transfers(start + 200, 1000);
+    ids[0] = queue_detection(set[0], index[0], GRID_ULA, 16'h8700);
+    ids[1] = queue_detection(set[1], index[1], GRID_ULA, 16'h8701);
+    wait_commit(ids[1], 400);
+    expect_register(ADDR_STATUS, status_word(0, 1, 0, 0, 2, 0));
+    results_held = 1'b1;
+    queue_load_beats(GRID_ALT, 0, 200, 1, 1'b0, 200);
+    wait_steer_done(100);
+
+    // The buffer still takes detections, and none starts
+    ids[2] = queue_detection(set[2], index[2], GRID_ULA, 16'h8702);
+    wait_commit(ids[2], 400);
+    wait_cycles(2000);
+    expect_register(ADDR_STATUS, status_word(0, 0, 0, 0, 3, 0, 1));
+    expect_register(ADDR_CTRL, 32'd0);
+    expect_register(ADDR_LOAD_ERRORS, 32'd1);
+
+    // A reload that loses its last TLAST clears GRID_FAULT at its start and sets it again
+    start = steer_transfers;
+    queue_load_beats(GRID_ULA, 0, 0, GRID_WORDS, 1'b1, -1);
+    wait_steer_transfers(start + 300, 1000);
+    expect_register(ADDR_STATUS, status_word(0, 1, 0, 0, 3, 0));
+    expect_register(ADDR_CTRL, 32'd0);
+    wait_steer_done(4 * GRID_WORDS);
+    wait_cycles(20);
+    expect_register(ADDR_STATUS, status_word(0, 0, 0, 0, 3, 0, 1));
+    expect_register(ADDR_LOAD_ERRORS, 32'd2);
+
+    // A clean reload leaves RUN clear, and the detections start only when RUN is written
+    queue_full_load(GRID_ULA);
+    wait_steer_done(4 * GRID_WORDS);
+    wait_cycles(500);
+    expect_register(ADDR_STATUS, status_word(0, 0, 0, 0, 3, 0));
+    expect_register(ADDR_CTRL, 32'd0);
+    expect_register(ADDR_CAND_COUNT, 32'd0);
+    results_held = 1'b0;
+    write_register(ADDR_CTRL, 32'd1);
+    wait_results(3 * detection_budget());
+    expect_work(3);
+    expect_register(ADDR_STATUS, 32'd0);
+
+    // The cycle that a write reaches the clk domain, from a LOAD_ERRORS clear that wins
+    // over a fault in that cycle
+    early = 0;
+    late = 200;
+    clear_against_fault(early, counted);
+    if (counted) begin
+      fail($sformatf("LOAD_ERRORS cleared before a fault offered %0d cycles after the write", early));
+    end
+    clear_against_fault(late, counted);
+    if (!counted) begin
+      fail($sformatf("LOAD_ERRORS cleared after a fault offered %0d cycles after the write", late));
+    end
+    while (late - early > 1) begin
+      middle = (early + late) / 2;
+      clear_against_fault(middle, counted);
+      if (counted) begin
+        late = middle;
+      end
+      else begin
+        early = middle;
+      end
+    end
+    $display("a fault offered %0d clk cycles after the restart meets the write", early);
+
+    // CTRL write one cycle before the fault, in its cycle and one cycle after
+    write_register(ADDR_LOAD_ERRORS, 32'd0);
+    for (int offset = 1; offset >= -1; offset--) begin
+      write_register(ADDR_CTRL, 32'd0);
+      write_against_fault(ADDR_CTRL, 32'd1, early + offset);
+      expect_register(ADDR_STATUS, status_word(0, 0, 0, 0, 0, 0, 1));
+      expect_register(ADDR_CTRL, (offset <= 0) ? 32'd1 : 32'd0);
+    end
+    expect_register(ADDR_LOAD_ERRORS, 32'd3);
+
+    // Load start in the fault's cycle, from a first beat right behind an early TLAST
+    write_register(ADDR_CTRL, 32'd1);
+    start = steer_transfers;
+    queue_load_beats(GRID_ULA, 0, 0, 4, 1'b1, 3);
+    queue_load_beats(GRID_ULA, 0, 0, 16, 1'b1, -1);
+    wait_steer_transfers(start + 20, 200);
+    expect_register(ADDR_STATUS, status_word(0, 1, 0, 0, 0, 0));
+    expect_register(ADDR_CTRL, 32'd0);
+    expect_register(ADDR_LOAD_ERRORS, 32'd4);
+    queue_load_beats(GRID_ULA, 0, 16, GRID_WORDS - 16, 1'b0, GRID_WORDS - 1);
+    wait_steer_done(4 * GRID_WORDS);
+    expect_register(ADDR_STATUS, 32'd0);
+    expect_register(ADDR_CTRL, 32'd0);
+
+    // clk reset with GRID_FAULT set, a detection waiting and traffic on both ports
+    write_register(ADDR_CTRL, 32'd1);
+    queue_load_beats(GRID_ULA, 0, 0, 8, 1'b1, 7);
+    wait_steer_done(200);
+    ids[3] = queue_detection(set[3], index[3], GRID_ULA, 16'h8703);
+    wait_commit(ids[3], 400);
+    expect_register(ADDR_STATUS, status_word(0, 0, 0, 0, 1, 0, 1));
+    expect_register(ADDR_CTRL, 32'd0);
+    ids[4] = queue_detection(set[4], index[4], GRID_ULA, 16'h8704);
+    queue_strays(40, 1'b0);
+    wait_cycles(8);
+    assert_clk_reset();
+    wait_cycles(40);
+
+    // CTRL read in the first cycle after rst_n, served with RUN set or refused
+    @(clk_tick);
+    rst_n <= 1'b1;
+    reg_request(1'b0, ADDR_CTRL, 32'd0);
+    reg_complete(1'b0, ADDR_CTRL, value, 16);
+    read_register(ADDR_REFUSED, refused);
+    if (!(refused == 32'd0 && value == 32'd1) && !(refused == 32'd1 && value == 32'd0)) begin
+      fail($sformatf("CTRL read %h in the first cycle after rst_n rose, with REFUSED %0d", value, refused));
+    end
+    $display("the CTRL read in the first cycle after rst_n rose was %s", refused == 32'd0 ? "served" : "refused");
+    wait_port_ready();
+    expect_register(ADDR_STATUS, 32'd0);
+    expect_register(ADDR_CTRL, 32'd1);
+    expect_counters(0, 0, 0);
+    finish_run();
+  endtask
+
   // Run selection
   initial begin
     string name;
@@ -2275,6 +2513,10 @@
         start_run(name, 200000);
         run_registers();
       end
+      "grid_fault": begin
+        start_run(name, 150000);
+        run_grid_fault();
+      end
       "saturation": begin
         start_run(name, 500000);
         run_saturation();
