--- a/design.json
+++ b/design.json
@@ -39,7 +39,7 @@
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": ["+test=workload", "+test=snapshot", "+test=reload", "+test=framing", "+test=grids",
-                 "+test=resets", "+test=refusal", "+test=backpressure", "+test=registers",
+                 "+test=resets", "+test=refusal,reset_read", "+test=backpressure", "+test=registers",
                  "+test=saturation", "+test=refused_saturation", "+test=grid_fault"]
   },
   "spec": "doc/plan.rst",
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -96,6 +96,14 @@
                    follows as soon as PORT_STATUS clears. Last, clk stops under a
                    write and rst_n falls after it, so the write must complete or be
                    refused without clk.
+reset_read         An ID read meets a clk reset of 400 cycles whose rst_n falls 0 to
+                   95 clk periods after reg_req rises, a period apart, which reaches
+                   past reg_ack. Each read must return ID, or zero with REFUSED one
+                   higher, and the run prints how many did which. STEER_POINTS is
+                   read before each one, so that the read register holds other
+                   data. The run follows refusal in one simulation
+                   (``+test=refusal,reset_read``), because sign-off allows a bench
+                   no more than twelve runs.
 backpressure       Short, early-TLAST and long packets, and one that loses its TLAST
                    and swallows the next (DET_DROPPED exact). With CTRL.RUN clear 64
                    detections fill the buffer (DET_FULL, det_tready low). With RUN
--- a/tb/dml_doa_tb.sv
+++ b/tb/dml_doa_tb.sv
@@ -2470,6 +2470,89 @@
     finish_run();
   endtask
 
+  // ID read met by a long clk reset. rst_n falls at each whole clk period from the rising
+  // reg_req to past reg_ack, timed from the reg_clk edge rather than counted in clk
+  // edges, so that the offsets keep an even step whatever the phase of the two clocks.
+  localparam int RESET_READ_OFFSETS = 96;
+  localparam int RESET_READ_LOW_CYCLES = 400;
+
+  task automatic read_against_clk_reset(real delay_ns, output logic [31:0] value, output bit after_ack);
+    realtime fall_time;
+    realtime ack_time;
+
+    // Other data in the clk domain's read register, so that an ID read that is never
+    // performed cannot pass with the value of the one before
+    expect_register(ADDR_STEER_POINTS, 32'd255);
+
+    @(reg_tick);
+    reg_request(1'b0, ADDR_ID, 32'd0);
+    fork
+      begin
+        #(delay_ns);
+        fall_time = $realtime;
+        assert_clk_reset();
+        wait_cycles(RESET_READ_LOW_CYCLES);
+        rst_n <= 1'b1;
+      end
+      begin
+        wait (reg_ack === 1'b1);
+        ack_time = $realtime;
+      end
+      reg_complete(1'b0, ADDR_ID, value, 16);
+    join
+    after_ack = fall_time > ack_time;
+    wait_cycles(6);
+    wait_port_ready();
+  endtask
+
+  task automatic run_reset_read();
+    logic [31:0] expected;
+    logic [31:0] value;
+    logic [31:0] refused;
+    logic [31:0] previous;
+    real         delay_ns;
+    bit          after_ack;
+    int          completed_reads;
+    int          refused_reads;
+    int          late_falls;
+
+    expected = {BLOCK_CODE, 8'(lanes)};
+    completed_reads = 0;
+    refused_reads = 0;
+    late_falls = 0;
+    read_register(ADDR_REFUSED, refused);
+
+    for (int offset = 0; offset < RESET_READ_OFFSETS; offset++) begin
+      delay_ns = offset * clk_period_ns;
+      previous = refused;
+      read_against_clk_reset(delay_ns, value, after_ack);
+      read_register(ADDR_REFUSED, refused);
+      if (value === expected && refused == previous) begin
+        completed_reads += 1;
+      end
+      else if (value === 32'd0 && refused == previous + 1) begin
+        refused_reads += 1;
+      end
+      else begin
+        fail($sformatf("ID read met by rst_n %0.3f ns after reg_req rose returned %h, REFUSED %0d then %0d",
+                       delay_ns, value, previous, refused));
+      end
+      if (after_ack) begin
+        late_falls += 1;
+      end
+    end
+
+    if (late_falls == 0) begin
+      fail("rst_n fell before reg_ack at every offset");
+    end
+    $display("reset_read: %0d ID reads completed and %0d refused, rst_n after reg_ack in %0d of them",
+             completed_reads, refused_reads, late_falls);
+    expect_register(ADDR_ID, expected);
+    expect_register(ADDR_STATUS, 32'd0);
+    expect_register(ADDR_CTRL, 32'd1);
+    finish_run();
+  endtask
+
   // Run selection
   initial begin
     string name;
@@ -2505,6 +2588,15 @@
         start_run(name, 50000);
         run_refusal();
       end
+      "reset_read": begin
+        start_run(name, 60000);
+        run_reset_read();
+      end
+      "refusal,reset_read": begin
+        start_run(name, 110000);
+        run_refusal();
+        run_reset_read();
+      end
       "backpressure": begin
         start_run(name, 2400000);
         run_backpressure();
