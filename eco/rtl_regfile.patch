Release 1.3 change to the register file: the access error flag in
STATUS bit 24 and the REVISION register at 0x0020.

--- a/rtl/imd_regfile.sv
+++ b/rtl/imd_regfile.sv
@@ -44,10 +44,14 @@
   localparam logic [15:0] ADDR_FRAME_COUNT = 16'h0008;
   localparam logic [15:0] ADDR_STATUS      = 16'h000C;
   localparam logic [15:0] ADDR_DISCARD     = 16'h0010;
+  localparam logic [15:0] ADDR_REVISION    = 16'h0020;
   localparam logic [15:0] ADDR_SHIFT       = 16'h0100;
   localparam logic [15:0] ADDR_FREQ        = 16'h0110;
   localparam logic [15:0] LANE_STRIDE      = 16'h0040;
 
+  // Metal revision, release 1.3
+  localparam logic [31:0] REVISION_WORD    = 32'h0000_0001;
+
   // ==========================================================================
   // Request handshake
   // ==========================================================================
@@ -127,6 +131,7 @@
   logic [NUM_BANDS-1:0]        status_fifo;
   logic [NUM_LANES-1:0]        status_saturate;
   logic [NUM_LANES-1:0]        status_qovf;
+  logic                        status_error;
   logic [31:0]                 status_word;
   logic [31:0]                 entry_high;
 
@@ -144,6 +149,7 @@
     status_word[NUM_BANDS-1:0]  = status_fifo;
     status_word[8 +: NUM_LANES]  = status_saturate;
     status_word[16 +: NUM_LANES] = status_qovf;
+    status_word[24]              = status_error;
   end
 
   always_comb begin
@@ -177,6 +183,10 @@
       hit_status = 1'b1;
       read_value = status_word;
     end
+    if (access_addr == ADDR_REVISION) begin
+      mapped     = 1'b1;
+      read_value = REVISION_WORD;
+    end
 
     // Lane registers
     for (int lane = 0; lane < NUM_LANES; lane++) begin
@@ -360,4 +370,22 @@
     end
   end
 
+  // Access error flag
+  // It can change only in an access cycle or in reset, so it shares the
+  // configuration clock. A write to STATUS never errors, so a set and a
+  // clear never meet.
+  logic clear_error;
+
+  assign clear_error = status_write & access_wdata[24];
+
+  always_ff @(posedge config_clk) begin
+    if (!rst_n) begin
+      status_error <= 1'b0;
+    end else if (pending && access_err) begin
+      status_error <= 1'b1;
+    end else if (clear_error) begin
+      status_error <= 1'b0;
+    end
+  end
+
 endmodule
