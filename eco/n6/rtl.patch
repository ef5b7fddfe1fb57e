--- a/rtl/abacus_lbm.sv
+++ b/rtl/abacus_lbm.sv
@@ -3,7 +3,7 @@
 module abacus_lbm
   import lbm_pkg::*;
 #(
-  parameter int CASCADE_DEPTH = 8
+  parameter int CASCADE_DEPTH = 6
 ) (
   input  logic                    core_clk,
   input  logic                    core_rst_n,
