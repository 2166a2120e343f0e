--- a/rtl/sram_128x64.sv
+++ b/rtl/sram_128x64.sv
@@ -19,6 +19,7 @@
   logic        addr_clk;
   logic        wdata_clk;
   logic        rdata_clk;
+  logic        macro_clk;
 
   // Macro input registers
   always_ff @(posedge clk) begin
@@ -48,13 +49,22 @@
     wdata_q <= wdata;
   end
 
+  // Macro clock. The macro takes an access on the edge after the request, while
+  // enable_q presents it at the pins, so its clock passes only those edges.
+  clock_gate u_macro_gate (
+    .clk         (clk),
+    .enable      (enable_q),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk)
+  );
+
   // Macro
   fakeram7_128x64 u_macro (
     .rd_out  (macro_rdata),
     .addr_in (addr_q),
     .we_in   (write_q),
     .wd_in   (wdata_q),
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable_q)
   );
 
--- a/rtl/sram_256x128.sv
+++ b/rtl/sram_256x128.sv
@@ -19,6 +19,7 @@
   logic         addr_clk;
   logic         wdata_clk;
   logic         rdata_clk;
+  logic         macro_clk;
 
   // Macro input registers
   always_ff @(posedge clk) begin
@@ -48,13 +49,22 @@
     wdata_q <= wdata;
   end
 
+  // Macro clock. The macro takes an access on the edge after the request, while
+  // enable_q presents it at the pins, so its clock passes only those edges.
+  clock_gate u_macro_gate (
+    .clk         (clk),
+    .enable      (enable_q),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk)
+  );
+
   // Macro
   fakeram_256x128 u_macro (
     .rd_out  (macro_rdata),
     .addr_in (addr_q),
     .we_in   (write_q),
     .wd_in   (wdata_q),
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable_q)
   );
 
--- a/rtl/sram_256x64.sv
+++ b/rtl/sram_256x64.sv
@@ -19,6 +19,7 @@
   logic        addr_clk;
   logic        wdata_clk;
   logic        rdata_clk;
+  logic        macro_clk;
 
   // Macro input registers
   always_ff @(posedge clk) begin
@@ -48,13 +49,22 @@
     wdata_q <= wdata;
   end
 
+  // Macro clock. The macro takes an access on the edge after the request, while
+  // enable_q presents it at the pins, so its clock passes only those edges.
+  clock_gate u_macro_gate (
+    .clk         (clk),
+    .enable      (enable_q),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk)
+  );
+
   // Macro
   fakeram_256x64 u_macro (
     .rd_out  (macro_rdata),
     .addr_in (addr_q),
     .we_in   (write_q),
     .wd_in   (wdata_q),
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable_q)
   );
 
