Release 1.4 change to the lane and its detector: a lane that turns off
drops the input still inside its detector.

--- a/rtl/imd_detector.sv
+++ b/rtl/imd_detector.sv
@@ -7,6 +7,7 @@
   input  logic                     clk,
   input  logic                     rst_n,
   input  logic                     scan_en,
+  input  logic                     lane_on_next,
 
   input  logic                     in_valid,
   input  logic [1:0]               in_band,
@@ -191,9 +192,14 @@
   logic                    update_enable;
   logic                    update_clk;
 
+  // A lane that turns off drops the input still inside its detector, so that
+  // no update starts in a disabled lane's new frame and none is counted as
+  // discarded.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       pending_valid <= 1'b0;
+    end else if (!lane_on_next) begin
+      pending_valid <= 1'b0;
     end else if (power_valid) begin
       pending_valid <= 1'b1;
     end else if (pending_take) begin
--- a/rtl/imd_lane.sv
+++ b/rtl/imd_lane.sv
@@ -275,6 +275,7 @@
     .clk           (clk),
     .rst_n         (rst_n),
     .scan_en       (scan_en),
+    .lane_on_next  (lane_on_next),
     .in_valid      (det_valid),
     .in_band       (mac_band),
     .in_i          (mac_i),
