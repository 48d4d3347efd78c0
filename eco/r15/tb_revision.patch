Release 1.5 change to the bench: REVISION reads 3.

--- a/tb/imd_tb.sv
+++ b/tb/imd_tb.sv
@@ -48,7 +48,7 @@
 
   localparam logic [31:0] STATUS_MASK   = 32'h0107_070F;
   localparam logic [31:0] STATUS_ERROR  = 32'h0100_0000;
-  localparam logic [31:0] REVISION_WORD = 32'h0000_0002;
+  localparam logic [31:0] REVISION_WORD = 32'h0000_0003;
 
   // ==========================================================================
   // Ports of the design
@@ -2351,7 +2351,7 @@
     entry_read(2, 255, word, ok, RING_BOUND);
     reg_expect(A_STATUS, STATUS_MASK, 32'h0, "access error: STATUS after accesses that answer OKAY");
     if (errors == bad) begin
-      pass("access error: REVISION reads 2, and accesses that answer OKAY leave STATUS[24] clear");
+      pass("access error: REVISION reads 3, and accesses that answer OKAY leave STATUS[24] clear");
     end
 
     // Each kind of error sets the flag, and a one clears it
