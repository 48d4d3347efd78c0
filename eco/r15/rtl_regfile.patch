Release 1.5 change to the register file: REVISION reads 3.

--- a/rtl/imd_regfile.sv
+++ b/rtl/imd_regfile.sv
@@ -49,8 +49,8 @@
   localparam logic [15:0] ADDR_FREQ        = 16'h0110;
   localparam logic [15:0] LANE_STRIDE      = 16'h0040;
 
-  // Metal revision, release 1.4
-  localparam logic [31:0] REVISION_WORD    = 32'h0000_0002;
+  // Metal revision, release 1.5
+  localparam logic [31:0] REVISION_WORD    = 32'h0000_0003;
 
   // ==========================================================================
   // Request handshake
