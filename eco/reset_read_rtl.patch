--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -1,8 +1,8 @@
 // Control and status registers of the clk domain. An access arrives as a one-cycle
 // request from the register port with its address and data held, and the read
-// data is registered in that cycle and held until the next request. A write to a
-// counter clears it and wins over an event counted in the same cycle. The 16-bit
-// counters stop at all ones, and the 32-bit ones wrap.
+// data is registered in that cycle and held until the next request, through a
+// reset too. A write to a counter clears it and wins over an event counted in the
+// same cycle. The 16-bit counters stop at all ones, and the 32-bit ones wrap.
 module csr #(
   parameter int LANES = 8
 ) (
@@ -203,10 +203,12 @@ module csr #(
     endcase
   end
 
-  // Reset clears the read data, so a read caught by a reset returns zero
+  // The read data loads on a request alone, so that it stays still from the
+  // acknowledge until the register port has captured it, through a reset too. A
+  // request that meets the reset loads zero, and the register port refuses it.
   clock_gate u_rdata_gate (
     .clk         (clk),
-    .enable      (csr_req | rst),
+    .enable      (csr_req),
     .test_enable (scan_en),
     .gated_clk   (rdata_clk)
   );
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -3,6 +3,8 @@
 // four-phase handshake whose request and acknowledge cross through synchronizers
 // while the address, data and read data are held. While rst_n, synchronized into
 // reg_clk, shows the clk domain in reset, clk-domain accesses are refused at once.
+// An access that the clk domain acknowledges during its reset is refused and
+// counted too, since the reset kept it from being performed or cleared its read data.
 module reg_port (
   input  logic        reg_clk,
   input  logic        reg_rst,
@@ -53,6 +55,7 @@ module reg_port (
   logic        refuse;
   logic        refuse_new;
   logic        refuse_waiting;
+  logic        refuse_absorbed;
   logic [31:0] finish_value;
   logic [31:0] local_value;
   logic [15:0] refused_q;
@@ -68,6 +71,7 @@ module reg_port (
   logic [15:0] access_addr_q;
   logic [31:0] access_wdata_q;
   logic        access_clk;
+  logic        absorbed_q;
 
   // Pin registers. The access fields load only while no request is seen, so
   // they are frozen from the cycle the request is captured.
@@ -96,13 +100,16 @@ module reg_port (
   // Access sequence. An access already passed to the clk domain is refused only
   // after the reset has been seen for four cycles, which gives a running clk time
   // to acknowledge it. Refusing it sooner could report a write as refused that a
-  // short reset pulse let through.
+  // short reset pulse let through. An acknowledge that the clk domain gave during
+  // its reset comes with absorbed_q set, and the access is refused. absorbed_q is
+  // held from the acknowledge until the request falls, as the read data is.
   assign local_access = pin_addr_q[15];
   assign refuse_new = (state_q == IDLE) & pin_req_q & ~local_access & clk_in_reset;
   assign refuse_waiting = (state_q == CLK_WAIT) & ~clk_ack & clk_in_reset & (reset_wait_q == 2'd3);
-  assign refuse = refuse_new | refuse_waiting;
+  assign refuse_absorbed = (state_q == CLK_WAIT) & clk_ack & absorbed_q;
+  assign refuse = refuse_new | refuse_waiting | refuse_absorbed;
   assign serve_local = (state_q == IDLE) & pin_req_q & local_access;
-  assign serve_clk = (state_q == CLK_WAIT) & clk_ack;
+  assign serve_clk = (state_q == CLK_WAIT) & clk_ack & ~absorbed_q;
   assign finish = refuse | serve_local | serve_clk;
 
   always_ff @(posedge reg_clk) begin
@@ -185,7 +192,10 @@ module reg_port (
   end
 
   // clk side. During a clk reset the acknowledge follows the request, so an access
-  // that meets the reset is absorbed without being performed and still completes.
+  // that meets the reset is absorbed without being performed. absorbed_q takes the
+  // reset in the cycle the acknowledge rises, which is also the cycle in which the
+  // CSR registers a request's read data (cleared by the reset), and holds it while
+  // the acknowledge is high.
   sync_2ff u_request_sync (
     .clk (clk),
     .d   (handshake_q),
@@ -204,6 +214,12 @@ module reg_port (
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (~acknowledge_q) begin
+      absorbed_q <= rst;
+    end
+  end
+
   clock_gate u_access_gate (
     .clk         (clk),
     .enable      (start),
