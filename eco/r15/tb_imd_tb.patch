Release 1.5 testbench: lanes turned off at a frame start and on again at one 4 cycles later
take no output that was inside them at the first, with the enabling write performed in t+3 to t+6.

--- a/tb/imd_tb.sv
+++ b/tb/imd_tb.sv
@@ -1233,6 +1233,155 @@
     end
   endtask
 
+  // Lanes off at a frame start in t and on again at the next one in t+4.
+  // The enabling write is performed in cycle t + write_at, from t+3 to t+6,
+  // so the lanes sample LANE_EN off in t+3 and on in t+7. A last sample
+  // gives an output whose update is due in t + due. From t+4 on that output
+  // is inside a lane that turns off at t, so it is dropped whatever the
+  // frame start in t+4 enables, and the frames from t and t+4 read zero.
+  localparam int          FRAME_STEP           = 4;
+  localparam logic [31:0] ALL_LANES            = 32'((1 << NUM_LANES) - 1);
+  localparam int          REENABLE_FIRST_WRITE = 3;
+  localparam int          REENABLE_LAST_WRITE  = 6;
+
+  // Updates due, by write cycle: the whole span at t+3 and t+6, around t+8
+  // at t+4 and t+5
+  localparam int          REENABLE_FIRST_DUE [4] = '{4, 7, 7, 4};
+  localparam int          REENABLE_LAST_DUE  [4] = '{12, 9, 9, 12};
+
+  // The request rises at the first edge of the access phase, 70 ns after
+  // the placing ring edge. A write is placed only where a core edge lies
+  // PLACE_MARGIN or more inside the answer window, so that the rounding of
+  // the window's bounds cannot move the write by a cycle.
+  localparam int          REQUEST_IDLE         = 4;
+  localparam real         REQUEST_AFTER_NS     = 70.0;
+  localparam real         PLACE_MARGIN         = 0.05;
+
+  task automatic off_then_on();
+    logic [63:0] from_t [NUM_LANES];
+    logic [63:0] from_next [NUM_LANES];
+    logic [3:0]  mask;
+    logic        ok;
+    realtime     edge_at;
+    realtime     request_due;
+    realtime     request_at;
+    realtime     perform_at;
+    real         answer;
+    bit          placed;
+    int          perform;
+    int          strobe_at;
+    int          first_due;
+    int          last_due;
+    int          band;
+    int          trial;
+    int          bad;
+    string       outcomes [NUM_LANES];
+
+    bad = errors;
+    trial = 0;
+    for (int l = 0; l < NUM_LANES; l++) begin
+      outcomes[l] = "";
+    end
+    for (int write_at = REENABLE_FIRST_WRITE; write_at <= REENABLE_LAST_WRITE; write_at++) begin
+      first_due = REENABLE_FIRST_DUE[write_at - REENABLE_FIRST_WRITE];
+      last_due = REENABLE_LAST_DUE[write_at - REENABLE_FIRST_WRITE];
+      for (int l = 0; l < NUM_LANES; l++) begin
+        outcomes[l] = {outcomes[l], $sformatf(" t+%0d (due t+%0d to t+%0d) ", write_at, first_due, last_due)};
+      end
+      for (int due = first_due; due <= last_due; due++) begin
+        band = trial % NUM_BANDS;
+        mask = 4'(1 << band);
+        trial++;
+
+        // Cleared lanes, one sample short of a compensation output
+        core_reset(16);
+        wait_ring_ready("lanes off then on: core reset");
+        configure(ALL_LANES);
+        strobe(6'd0);
+        strobe(6'd0);
+        feed(OUTPUT_SAMPLES - 1, mask, 1, -1, 6'd0, -1, 6'd0);
+        drain();
+        reg_write(A_LANE_EN, 32'h0, "lanes off then on: LANE_EN off");
+
+        // Placing ring edge and the core edge that performs the write
+        placed = 1'b0;
+        while (!placed) begin
+          @(posedge ring_clk);
+          request_due = $realtime + REQUEST_AFTER_NS;
+          core_edge();
+          edge_at = $realtime - DRIVE_SKEW;
+          perform = int'($ceil((request_due + WRITE_EARLY_NS + PLACE_MARGIN - edge_at) / period_ns));
+          placed = edge_at + perform * period_ns <= request_due + WRITE_LATE_NS - PLACE_MARGIN;
+        end
+        strobe_at = perform - write_at - 1;
+
+        // Last sample, frame starts in t and t+4, and the enabling write
+        fork
+          begin
+            idle(strobe_at + due - UPDATE_WAIT);
+            drive_samples(mask);
+            stop_samples();
+            idle(UPDATE_WAIT - due - 1);
+            strobe_now(6'd0);
+            idle(FRAME_STEP - 1);
+            strobe_now(6'd0);
+          end
+          begin
+            repeat (REQUEST_IDLE) ring_edge();
+            reg_write(A_LANE_EN, ALL_LANES, "lanes off then on: LANE_EN on");
+          end
+          begin
+            do begin
+              @(posedge ring_clk);
+            end while (!(ring_psel && ring_penable));
+            request_at = $realtime;
+          end
+          begin
+            idle(perform);
+            perform_at = $realtime - DRIVE_SKEW;
+          end
+        join
+        idle(200);
+
+        checks++;
+        answer = perform_at - request_at;
+        if (answer < WRITE_EARLY_NS + PLACE_MARGIN - 0.001 || answer > WRITE_LATE_NS - PLACE_MARGIN + 0.001) begin
+          fail($sformatf("lanes off then on: bench fault, the core edge meant to perform the write is %0.3f ns after the request",
+                         answer));
+        end
+
+        // Frame from t, then the frame from t+4 after one more frame start
+        for (int l = 0; l < NUM_LANES; l++) begin
+          entry_read(l, band * 64, from_t[l], ok, RING_BOUND);
+        end
+        strobe(6'd0);
+        for (int l = 0; l < NUM_LANES; l++) begin
+          entry_read(l, band * 64, from_next[l], ok, RING_BOUND);
+        end
+
+        for (int l = 0; l < NUM_LANES; l++) begin
+          outcomes[l] = {outcomes[l], $sformatf("%0d", from_next[l][63:54])};
+          checks++;
+          if (from_t[l] !== 64'h0) begin
+            fail($sformatf("lanes off then on, write in t+%0d, update due in t+%0d: lane %0d band %0d frame from t reads count %0d [%s], expected 0",
+                           write_at, due, l, band, from_t[l][63:54], entry_text(from_t[l])));
+          end
+          checks++;
+          if (from_next[l] !== 64'h0) begin
+            fail($sformatf("lanes off then on, write in t+%0d, update due in t+%0d: lane %0d band %0d frame from t+4 reads count %0d [%s], expected 0",
+                           write_at, due, l, band, from_next[l][63:54], entry_text(from_next[l])));
+          end
+        end
+      end
+    end
+    for (int l = 0; l < NUM_LANES; l++) begin
+      $display("lanes off then on: lane %0d counts in the frame from t+4 by write cycle:%s", l, outcomes[l]);
+    end
+    if (errors == bad) begin
+      pass("lanes off then on: no output inside a lane at its disabling frame start is taken, whatever the next frame start 4 cycles later enables");
+    end
+  endtask
+
   task automatic run_lane_enable();
     configure(3'b111);
     strobe(6'd0);
@@ -1277,6 +1426,7 @@
 
     // Lanes turned off with an update on its way
     off_at_frame_start();
+    off_then_on();
     discard_at_lane_off();
   endtask
 
