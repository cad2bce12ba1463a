--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -37,7 +37,7 @@
   localparam logic [7:0]  ADDRESS_RESULT_SHIFT = 8'h04;
   localparam logic [7:0]  ADDRESS_COMMIT = 8'h05;
   localparam logic [7:0]  BLOCK_NUMBER = 8'h7D;
-  localparam logic [7:0]  REVISION = 8'h01;
+  localparam logic [7:0]  REVISION = 8'h02;
   localparam logic [15:0] DEFAULT_COEFFICIENT = 16'd8192;
 
   // configuration registers
