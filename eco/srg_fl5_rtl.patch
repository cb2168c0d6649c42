--- a/rtl/srg.sv
+++ b/rtl/srg.sv
@@ -3,7 +3,7 @@
 // SRAM macro pairs, so at 5 the level-5 stage becomes a fifth macro pair.
 
 module srg #(
-  parameter int FLOP_LEVELS = 6
+  parameter int FLOP_LEVELS = 5
 ) (
   input  logic        clk,
   input  logic        rst_n,
