Release 1.5 change to the detector: a lane that turns off clears every
valid of its pipeline as well as its pending flag.

--- a/rtl/imd_detector.sv
+++ b/rtl/imd_detector.sv
@@ -51,9 +51,14 @@
   logic signed [DET_W-1:0] input_q;
   logic [3:0]              input_shift;
 
+  // Every valid of the pipeline and the pending flag are cleared while the
+  // lane's next enable is low, so that no input inside the detector when
+  // the lane turns off starts an update, whatever a later frame start does.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       input_valid <= 1'b0;
+    end else if (!lane_on_next) begin
+      input_valid <= 1'b0;
     end else begin
       input_valid <= in_valid;
     end
@@ -110,6 +115,8 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       round_valid <= 1'b0;
+    end else if (!lane_on_next) begin
+      round_valid <= 1'b0;
     end else begin
       round_valid <= input_valid;
     end
@@ -137,6 +144,8 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       scaled_valid <= 1'b0;
+    end else if (!lane_on_next) begin
+      scaled_valid <= 1'b0;
     end else begin
       scaled_valid <= round_valid;
     end
@@ -162,6 +171,8 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       power_valid <= 1'b0;
+    end else if (!lane_on_next) begin
+      power_valid <= 1'b0;
     end else begin
       power_valid <= scaled_valid;
     end
@@ -192,9 +203,6 @@
   logic                    update_enable;
   logic                    update_clk;
 
-  // A lane that turns off drops the input still inside its detector, so that
-  // no update starts in a disabled lane's new frame and none is counted as
-  // discarded.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       pending_valid <= 1'b0;
