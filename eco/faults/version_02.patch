deliberate test bug: ID keeps version 0x02

--- a/build/eco2/src/rtl/cpe_regs.sv
+++ b/build/eco2/src/rtl/cpe_regs.sv
@@ -59,7 +59,7 @@
   localparam logic [11:2] ADDR_TPL_RDATA_HI = 10'h00C;
 
   localparam logic [15:0] ID_DEVICE = 16'h4350;
-  localparam logic [7:0] ID_VERSION = 8'h03;
+  localparam logic [7:0] ID_VERSION = 8'h02;
 
   typedef enum logic [1:0] {
     REGS_IDLE,
