--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -1,7 +1,8 @@
 // Control and status registers of the clk domain. An access arrives as a one-cycle
 // request from the register port with its address and data held, and the read
 // data is registered in that cycle and held until the next request. A write to a
-// counter clears it and wins over an event counted in the same cycle.
+// counter clears it and wins over an event counted in the same cycle. The 16-bit
+// counters stop at all ones, and the 32-bit ones wrap.
 module csr #(
   parameter int LANES = 8
 ) (
@@ -120,12 +121,20 @@
 
     logic [WIDTH-1:0] count_q;
     logic             count_clk;
+    logic             count_up;
 
     assign counter_clear[index] = write & (word == ADDR_DET_DROPPED + 14'(index));
 
+    // The gate stays closed at saturation, since an open gate would load the wrapped sum
+    if (WIDTH == 16) begin : gen_saturate
+      assign count_up = counter_event[index] & ~(&count_q);
+    end else begin : gen_wrap
+      assign count_up = counter_event[index];
+    end
+
     clock_gate u_gate (
       .clk         (clk),
-      .enable      (counter_event[index] | counter_clear[index] | rst),
+      .enable      (count_up | counter_clear[index] | rst),
       .test_enable (scan_en),
       .gated_clk   (count_clk)
     );
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -57,6 +57,7 @@
   logic [31:0] local_value;
   logic [15:0] refused_q;
   logic        refused_clear;
+  logic        refused_up;
   logic        refused_clk;
 
   logic        clk_request;
@@ -163,12 +164,14 @@
     end
   end
 
-  // Refused accesses
+  // Refused accesses, counted up to all ones. The gate stays closed at saturation,
+  // since an open gate would load the wrapped sum.
   assign refused_clear = finish & local_access & pin_we_q & (pin_addr_q[15:2] == ADDR_REFUSED);
+  assign refused_up = refuse & ~(&refused_q);
 
   clock_gate u_refused_gate (
     .clk         (reg_clk),
-    .enable      (refuse | refused_clear | reg_rst),
+    .enable      (refused_up | refused_clear | reg_rst),
     .test_enable (scan_en),
     .gated_clk   (refused_clk)
   );
