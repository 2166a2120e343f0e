--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -30,6 +30,7 @@
   input  logic        det_dropped,
   input  logic        load_dropped,
   input  logic        load_error,
+  input  logic        load_start,
   input  logic        det_done,
   input  logic        cand_issue,
   input  logic        sweep_cycle,
@@ -57,6 +58,7 @@
   logic [13:0]         word;
   logic                write;
   logic                run_q;
+  logic                grid_fault_q;
   logic [7:0]          steer_base_q;
   logic [7:0]          steer_points_q;
   logic [31:0]         det_cycles_q;
@@ -74,12 +76,26 @@
   assign word = csr_addr[15:2];
   assign write = csr_req & csr_we;
 
-  // Configuration
+  // Configuration. A load ended by a framing fault clears RUN, so that no
+  // detection starts on a partly written grid, and a CTRL write in that cycle wins.
   always_ff @(posedge clk) begin
     if (rst) begin
       run_q <= 1'b1;
     end else if (write & (word == ADDR_CTRL)) begin
       run_q <= csr_wdata[0];
+    end else if (load_error) begin
+      run_q <= 1'b0;
+    end
+  end
+
+  // Grid fault, set by a load's framing fault and cleared by the next load start.
+  // A fault is reported the cycle after its beat, so a start in the fault's cycle
+  // belongs to a later load and wins.
+  always_ff @(posedge clk) begin
+    if (rst | load_start) begin
+      grid_fault_q <= 1'b0;
+    end else if (load_error) begin
+      grid_fault_q <= 1'b1;
     end
   end
 
@@ -167,7 +183,7 @@
   end
 
   // Read data
-  assign status = {8'd0, res_count, 1'b0, det_count, 4'd0, res_full, det_full, loading, busy};
+  assign status = {8'd0, res_count, 1'b0, det_count, 3'd0, grid_fault_q, res_full, det_full, loading, busy};
 
   always_comb begin
     case (word)
--- a/rtl/dml_doa.sv
+++ b/rtl/dml_doa.sv
@@ -125,6 +125,7 @@
   logic [127:0]  bank_wr_data;
   logic          beat_dropped;
   logic          frame_error;
+  logic          load_start;
   logic [7:0]    steer_rd_en;
   logic [63:0]   steer_rd_addr;
   logic [1023:0] steer_rd_data;
@@ -146,6 +147,7 @@
     .bank_wr_en      (bank_wr_en),
     .bank_wr_addr    (bank_wr_addr),
     .bank_wr_data    (bank_wr_data),
+    .load_start      (load_start),
     .beat_dropped    (beat_dropped),
     .frame_error     (frame_error)
   );
@@ -467,6 +469,7 @@
     .det_dropped      (drop_event),
     .load_dropped     (beat_dropped),
     .load_error       (frame_error),
+    .load_start       (load_start),
     .det_done         (det_done),
     .cand_issue       (cand_issue),
     .sweep_cycle      (sweep_cycle),
--- a/rtl/steer_loader.sv
+++ b/rtl/steer_loader.sv
@@ -26,6 +26,7 @@
   output logic [7:0]   bank_wr_addr,
   output logic [127:0] bank_wr_data,
 
+  output logic         load_start,
   output logic         beat_dropped,
   output logic         frame_error
 );
@@ -232,6 +233,7 @@
   assign steer_tready = ready_q;
   assign load_request = request_q;
   assign load_active = request_q;
+  assign load_start = arm;
   assign bank_wr_en = write_enable_q;
   assign bank_wr_addr = write_addr_q;
   assign bank_wr_data = write_data_q;
