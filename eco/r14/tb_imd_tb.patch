Release 1.4 testbench: a lane turned off takes no update that starts after the
frame start or, before the first frame start, after the LANE_EN write that turns it off.
A core reset raced against an error access or a SHIFT[0] write leaves no effect after it,
unless the reset, shorter than two ring cycles, ended before the request rose.

--- a/tb/imd_tb.sv
+++ b/tb/imd_tb.sv
@@ -1066,6 +1066,173 @@
     idle(STROBE_GAP);
   endtask
 
+  // Frame start that turns every lane off, swept across the start of the
+  // update that a last sample completes. With the sample 64 - k cycles ahead
+  // of the frame start, an idle lane starts the update k + 4 cycles after
+  // it. For k below 0 the update belongs to the ending frame, and from k = 0
+  // on the lanes are already off, so it must never be taken.
+  localparam int OFF_FIRST_K    = -2;
+  localparam int OFF_LAST_K     = 6;
+  localparam int OUTPUT_SAMPLES = 32;
+
+  task automatic off_at_frame_start();
+    logic [63:0] ending [NUM_LANES];
+    logic [63:0] started [NUM_LANES];
+    logic [3:0]  mask;
+    logic        ok;
+    int          band;
+    int          expected;
+    int          bad;
+
+    bad = errors;
+    for (int k = OFF_FIRST_K; k <= OFF_LAST_K; k++) begin
+      band = (k - OFF_FIRST_K) % NUM_BANDS;
+      mask = 4'(1 << band);
+
+      // Cleared lanes, one sample short of a compensation output
+      core_reset(16);
+      wait_ring_ready("lanes off at a frame start: core reset");
+      configure(3'b111);
+      strobe(6'd0);
+      strobe(6'd0);
+      feed(OUTPUT_SAMPLES - 1, mask, 1, -1, 6'd0, -1, 6'd0);
+      drain();
+
+      // Last sample, then the frame start that turns the lanes off
+      reg_write(A_LANE_EN, 32'h0, "lanes off at a frame start: LANE_EN");
+      core_edge();
+      drive_samples(mask);
+      stop_samples();
+      idle(63 - k);
+      strobe_now(6'd0);
+      idle(200);
+      for (int l = 0; l < NUM_LANES; l++) begin
+        entry_read(l, band * 64, ending[l], ok, RING_BOUND);
+      end
+      strobe(6'd0);
+      for (int l = 0; l < NUM_LANES; l++) begin
+        entry_read(l, band * 64, started[l], ok, RING_BOUND);
+      end
+
+      expected = (k < 0) ? 1 : 0;
+      for (int l = 0; l < NUM_LANES; l++) begin
+        checks++;
+        if (ending[l][63:54] !== 10'(expected)) begin
+          fail($sformatf("lanes off at a frame start, update due %0d cycles after it: lane %0d band %0d ending frame reads count %0d [%s], expected %0d",
+                         k + 4, l, band, ending[l][63:54], entry_text(ending[l]), expected));
+        end
+        checks++;
+        if (started[l][63:54] !== 10'd0) begin
+          fail($sformatf("lanes off at a frame start, update due %0d cycles after it: lane %0d band %0d took it in its first frame off, count %0d [%s], expected 0",
+                         k + 4, l, band, started[l][63:54], entry_text(started[l])));
+        end
+      end
+    end
+    if (errors == bad) begin
+      pass("lanes off at a frame start: an update due up to 3 cycles after it lands in the ending frame, and no later one is taken");
+    end
+  endtask
+
+  // LANE_EN write that turns every lane off before the first frame start,
+  // swept across the start of the update that a last sample completes. The
+  // register file performs the write at a core edge 2.7 to 3.6 ns after the
+  // ring request rises. An update that starts a cycle or more before the
+  // earliest such edge must be counted as discarded, and one that starts a
+  // cycle or more after the latest must not.
+  localparam int  DISCARD_TRIALS = 18;
+  localparam int  DISCARD_FIRST  = 4;
+  localparam int  UPDATE_WAIT    = 68;
+  localparam int  WRITE_LEAD     = 4;
+  localparam real WRITE_EARLY_NS = 2.7;
+  localparam real WRITE_LATE_NS  = 3.6;
+
+  task automatic discard_at_lane_off();
+    logic [31:0] count;
+    logic [3:0]  mask;
+    logic        ok;
+    realtime     request_at;
+    realtime     update_at;
+    real         offset;
+    bit          must_count;
+    bit          must_not;
+    int          musts;
+    int          nots;
+    int          bad;
+    string       outcomes [NUM_LANES];
+
+    bad = errors;
+    musts = 0;
+    nots = 0;
+    for (int l = 0; l < NUM_LANES; l++) begin
+      outcomes[l] = "";
+    end
+    for (int j = 0; j < DISCARD_TRIALS; j++) begin
+      mask = 4'(1 << (j % NUM_BANDS));
+
+      // Cleared lanes, one sample short of a compensation output
+      core_reset(16);
+      wait_ring_ready("discard at lane off: core reset");
+      configure(3'b111);
+      feed(OUTPUT_SAMPLES - 1, mask, 1, -1, 6'd0, -1, 6'd0);
+      drain();
+
+      // Last sample against the write, and the write's request edge
+      ring_edge();
+      fork
+        begin
+          repeat (WRITE_LEAD) ring_edge();
+          reg_write(A_LANE_EN, 32'h0, "discard at lane off: LANE_EN");
+        end
+        begin
+          idle(DISCARD_FIRST + j);
+          drive_samples(mask);
+          update_at = $realtime - DRIVE_SKEW + UPDATE_WAIT * period_ns;
+          stop_samples();
+        end
+        begin
+          do begin
+            @(posedge ring_clk);
+          end while (!(ring_psel && ring_penable));
+          request_at = $realtime;
+        end
+      join
+      idle(200);
+
+      offset = update_at - request_at;
+      must_count = offset + period_ns <= WRITE_EARLY_NS + 0.001;
+      must_not = offset >= WRITE_LATE_NS + period_ns - 0.001;
+      musts += must_count ? 1 : 0;
+      nots += must_not ? 1 : 0;
+      for (int l = 0; l < NUM_LANES; l++) begin
+        reg_read(A_DISCARD + 16'(4 * l), count, ok, "discard at lane off: DISCARD_COUNT");
+        outcomes[l] = {outcomes[l], (count == 32'd1) ? "1" : (count == 32'd0) ? "0" : "!"};
+        checks++;
+        if (ok && count !== 32'd0 && count !== 32'd1) begin
+          fail($sformatf("discard at lane off: lane %0d DISCARD_COUNT reads %0d after one update", l, count));
+        end else if (ok && must_count && count !== 32'd1) begin
+          fail($sformatf("discard at lane off: lane %0d update %0.2f ns from the write's request, before the write, DISCARD_COUNT reads %0d, expected 1",
+                         l, offset, count));
+        end else if (ok && must_not && count !== 32'd0) begin
+          fail($sformatf("discard at lane off: lane %0d update %0.2f ns from the write's request, after the lane turned off, DISCARD_COUNT reads %0d, expected 0",
+                         l, offset, count));
+        end
+      end
+      $display("discard at lane off: update %0.2f ns from the write's request, %s", offset,
+               must_count ? "counted" : must_not ? "not counted" : "either");
+    end
+    for (int l = 0; l < NUM_LANES; l++) begin
+      $display("discard at lane off: lane %0d counts by trial %s", l, outcomes[l]);
+    end
+    checks++;
+    if (musts == 0 || nots == 0) begin
+      fail($sformatf("discard at lane off: %0d trials before the write and %0d after it, the sweep missed the write", musts,
+                     nots));
+    end
+    if (errors == bad) begin
+      pass("discard at lane off: updates before the disabling write are counted, and none that starts after it");
+    end
+  endtask
+
   task automatic run_lane_enable();
     configure(3'b111);
     strobe(6'd0);
@@ -1107,6 +1274,10 @@
     drain();
     strobe(6'd0);
     checkpoint("lane enable frame 4: re-enabled lane 1 equals a cleared lane of the model");
+
+    // Lanes turned off with an update on its way
+    off_at_frame_start();
+    discard_at_lane_off();
   endtask
 
   // ==========================================================================
@@ -1529,9 +1700,10 @@
   localparam int CLOSE_GAP    [CLOSE_GROUPS] = '{ 1,  1,  2, 1, 2, 3, 1, 2, 1, 1,  2, 1};
 
   // The frame start that disables the lanes swept across the group's last
-  // output. The output lands in the ending frame, in the frame that the
-  // swap starts, or is masked, and the lanes enabled at the next frame start
-  // take no update from the state that the gate froze.
+  // output. The output lands in the ending frame or is masked, and the lanes
+  // enabled at the next frame start take no update from the state that the
+  // gate froze. An output taken in the frame that the swap starts is an
+  // update of a disabled lane, and fails.
   localparam int DISABLE_TRIALS = 20;
   localparam int DISABLE_BIN    = 7;
 
@@ -1579,6 +1751,8 @@
         end else if (middle_bin[l] === 64'h0 && last_zero[l] === 64'h0 && ending[l] === swap_mem[index + 1] &&
                      middle_zero[l] === swap_mem[index + 2]) begin
           outcomes[l] = {outcomes[l], "n"};
+          fail($sformatf("disable sweep trial %0d lane %0d, frame start %0d cycles after the last sample: the disabled lane took the last output in its next frame, bin 0 [%s], expected it empty",
+                         t, l, delay, entry_text(middle_zero[l])));
         end else if (middle_bin[l] === 64'h0 && last_zero[l] === 64'h0 && ending[l] === swap_mem[index + 1] &&
                      middle_zero[l] === 64'h0) begin
           outcomes[l] = {outcomes[l], "m"};
@@ -1605,7 +1779,7 @@
       end
     end
     if (errors == bad) begin
-      pass("disable sweep: an output in flight at the disabling frame start lands in one frame or is masked, and the enabled lanes start clean");
+      pass("disable sweep: an output in flight at the disabling frame start lands in the ending frame or is masked, and the enabled lanes start clean");
     end
   endtask
 
@@ -1968,9 +2142,37 @@
   localparam real CORE_ANSWER_NS             = 3.6;
   localparam real RING_NS                    = 10.0;
 
-  // Core reset offsets from the start of an error access, a little more
-  // than the access lasts
-  localparam int  CORE_SWEEP                 = 72;
+  // Core reset offsets from the start of an access, a little more than the
+  // access lasts, and the value of the raced SHIFT[0] write
+  localparam int          CORE_SWEEP  = 72;
+  localparam logic [31:0] SHIFT_RACED = 32'h0000_000A;
+
+  // Access raced against a core reset that starts offset core cycles after
+  // the ring edge ahead of the setup phase. The end of the reset is given
+  // from the rise of the request, so it is negative where the reset ended
+  // first.
+  task automatic reset_race(input logic write, input logic [15:0] addr, input logic [31:0] wdata, input int offset,
+                            output logic err, output logic done, output real reset_end_ns);
+    logic [31:0] data;
+    logic        access_err;
+    logic        access_done;
+    realtime     request_at;
+    realtime     reset_end;
+    fork
+      ring_access(write, addr, wdata, data, access_err, access_done, RING_BOUND);
+      begin
+        ring_edge();
+        request_at = $realtime - DRIVE_SKEW + 2.0 * RING_NS;
+        idle(offset);
+        core_reset(16);
+        reset_end = $realtime;
+      end
+    join
+    err = access_err;
+    done = access_done;
+    reset_end_ns = reset_end - request_at;
+    wait_ring_ready("core reset sweep");
+  endtask
 
   task automatic run_access_error();
     logic [31:0] data;
@@ -1978,11 +2180,13 @@
     logic        ok;
     logic        err;
     logic        done;
-    logic        may_set;
-    realtime     request_at;
-    realtime     reset_end;
+    logic        may_apply;
+    int          ended_first [2];
+    int          ended_later [2];
+    string       late_error;
+    string       late_write;
+    real         reset_end_ns;
     int          bad;
-    string       late;
 
     // Accesses that answer OKAY leave the flag clear
     bad = errors;
@@ -2101,47 +2305,76 @@
       pass("access error: a core reset clears the flag, and the node's errors in the reset leave it clear");
     end
 
-    // Core reset swept across an error access. The access always ends with
-    // pslverr and the reset clears the flag. A reset that ends before the
-    // register file sees the request, two core edges after it rises, lets
-    // the access take effect after the reset, and only then may the flag
-    // read set.
+    // Core reset swept across an error access and a SHIFT[0] write. The
+    // reset clears what the register file performed before it, and an access
+    // that it had not taken is never performed, except after a reset shorter
+    // than two ring cycles, as this one is, that ended before the node raised
+    // the request. The node's reset flag acts too late to stop that request,
+    // so the register file can take it after the reset. Only there may the
+    // flag read set or SHIFT[0] keep the write, which must have ended with
+    // pslverr.
     bad = errors;
-    late = "";
+    late_error = "";
+    late_write = "";
+    ended_first = '{0, 0};
+    ended_later = '{0, 0};
     for (int offset = 0; offset < CORE_SWEEP; offset++) begin
       expect_error(1'b0, 16'h0023, "core reset sweep: flag set ahead");
-      fork
-        ring_access(offset % 2 == 0, (offset % 2 == 0) ? A_REVISION : 16'h001C, 32'hFFFF_FFFF, data, err, done,
-                    RING_BOUND);
-        begin
-          ring_edge();
-          request_at = $realtime - DRIVE_SKEW + 2.0 * RING_NS;
-          idle(offset);
-          core_reset(16);
-          reset_end = $realtime;
-        end
-      join
+      reset_race(offset % 2 == 0, (offset % 2 == 0) ? A_REVISION : 16'h001C, 32'hFFFF_FFFF, offset, err, done,
+                 reset_end_ns);
+      may_apply = reset_end_ns < 0.0;
+      if (may_apply) begin
+        ended_first[0]++;
+      end else begin
+        ended_later[0]++;
+      end
       checks++;
       if (!done || !err) begin
         fail($sformatf("core reset sweep, offset %0d: error access ended with done %b pslverr %b", offset, done, err));
       end
-      wait_ring_ready("core reset sweep");
-      may_set = reset_end < request_at + 2.0 * period_ns;
       reg_read(A_STATUS, data, ok, "core reset sweep: STATUS");
       checks++;
-      if (ok && (data & STATUS_MASK) !== 32'h0 && !(may_set && (data & STATUS_MASK) === STATUS_ERROR)) begin
+      if (ok && (data & STATUS_MASK) !== 32'h0 && !(may_apply && (data & STATUS_MASK) === STATUS_ERROR)) begin
         fail($sformatf("core reset sweep, offset %0d: STATUS reads 0x%08h after a reset that ended %0.2f ns from the request",
-                       offset, data, reset_end - request_at));
+                       offset, data, reset_end_ns));
       end
       if (ok && data[24]) begin
-        late = {late, $sformatf(" %0d", offset)};
+        late_error = {late_error, $sformatf(" %0d", offset)};
         error_flag = 1'b1;
       end
-      reg_write(A_STATUS, STATUS_ERROR, "core reset sweep: clear");
+
+      reset_race(1'b1, A_SHIFT, SHIFT_RACED, offset, err, done, reset_end_ns);
+      may_apply = reset_end_ns < 0.0;
+      if (may_apply) begin
+        ended_first[1]++;
+      end else begin
+        ended_later[1]++;
+      end
+      checks++;
+      if (!done) begin
+        fail($sformatf("core reset sweep, offset %0d: SHIFT[0] write got no pready", offset));
+      end
+      reg_read(A_SHIFT, data, ok, "core reset sweep: SHIFT[0]");
+      checks++;
+      if (ok && data !== 32'h0 && !(may_apply && err && data === SHIFT_RACED)) begin
+        fail($sformatf("core reset sweep, offset %0d: SHIFT[0] reads 0x%08h after a write that ended with pslverr %b and a reset that ended %0.2f ns from the request",
+                       offset, data, err, reset_end_ns));
+      end
+      if (ok && data === SHIFT_RACED) begin
+        late_write = {late_write, $sformatf(" %0d", offset)};
+      end
+    end
+
+    // Both sides of the exception reached
+    checks++;
+    if (ended_first[0] == 0 || ended_later[0] == 0 || ended_first[1] == 0 || ended_later[1] == 0) begin
+      fail($sformatf("core reset sweep: resets ending before and after the request, error access %0d and %0d, SHIFT[0] write %0d and %0d",
+                     ended_first[0], ended_later[0], ended_first[1], ended_later[1]));
     end
-    $display("core reset sweep: flag set by an access that took effect after the reset at offsets%s", late);
+    $display("core reset sweep: error access took effect after the reset at offsets%s", late_error);
+    $display("core reset sweep: SHIFT[0] write took effect after the reset at offsets%s", late_write);
     if (errors == bad) begin
-      pass("access error: a core reset anywhere in an error access ends it with pslverr and clears the flag");
+      pass("access error: a core reset anywhere in an error access or a SHIFT[0] write leaves no effect, unless it ended before the request rose");
     end
 
     // Ring reset during an error access. Once the core has taken the access
