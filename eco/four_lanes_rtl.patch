--- a/rtl/dml_doa.sv
+++ b/rtl/dml_doa.sv
@@ -1,6 +1,6 @@
 // Direction-of-arrival estimator, top level
 module dml_doa #(
-  parameter int LANES = 8,
+  parameter int LANES = 4,
   parameter int SCAN_CHAINS = 8,
   localparam int ROWS = 32 / LANES,
   localparam int ROW_BITS = $clog2(ROWS),
