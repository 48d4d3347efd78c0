Release 1.3 testbench: a read of REVISION at 0x0020 returns 1 with no error,
the access error flag in STATUS bit 24 is expected in every STATUS compare,
and the run access_error covers the flag and REVISION.

--- a/tb/imd_tb.sv
+++ b/tb/imd_tb.sv
@@ -42,10 +42,13 @@
   localparam logic [15:0] A_FRAME_COUNT = 16'h0008;
   localparam logic [15:0] A_STATUS      = 16'h000C;
   localparam logic [15:0] A_DISCARD     = 16'h0010;
+  localparam logic [15:0] A_REVISION    = 16'h0020;
   localparam logic [15:0] A_SHIFT       = 16'h0100;
   localparam logic [15:0] A_FREQ        = 16'h0110;
 
-  localparam logic [31:0] STATUS_MASK   = 32'h0007_070F;
+  localparam logic [31:0] STATUS_MASK   = 32'h0107_070F;
+  localparam logic [31:0] STATUS_ERROR  = 32'h0100_0000;
+  localparam logic [31:0] REVISION_WORD = 32'h0000_0001;
 
   // ==========================================================================
   // Ports of the design
@@ -121,6 +124,7 @@
   int          checks      = 0;
   logic [63:0] rng_state   = 64'h0;
   bit          ring_busy   = 1'b0;
+  bit          error_flag  = 1'b0;
   int          shift_base  = 12;
   realtime     strobe_time [2];
   int          stream_ptr  [4];
@@ -197,6 +201,11 @@
     return low + int'(rand32() % 32'(high - low + 1));
   endfunction
 
+  // STATUS[24] as the accesses so far leave it
+  function automatic logic [31:0] error_bit();
+    return error_flag ? STATUS_ERROR : 32'h0;
+  endfunction
+
   // Every input changes a little after the clock edge, so that no process
   // woken by the edge races the design's registers
   task automatic core_edge();
@@ -313,6 +322,9 @@
     end else if (err) begin
       fail($sformatf("%s: write of 0x%04h answered pslverr", what, addr));
     end
+    if (addr == A_STATUS && data[24]) begin
+      error_flag = 1'b0;
+    end
   endtask
 
   task automatic reg_read(input logic [15:0] addr, output logic [31:0] data, output logic ok,
@@ -350,6 +362,7 @@
     end else if (!err) begin
       fail($sformatf("%s: %s of 0x%04h answered OKAY, expected pslverr", what, write ? "write" : "read", addr));
     end
+    error_flag = 1'b1;
   endtask
 
   function automatic logic [15:0] entry_addr(input int lane, input int entry);
@@ -559,6 +572,9 @@
           fail($sformatf("%s: lane %0d band %0d bin %0d reads %s, expected %s", name, lane, entry / 64,
                          entry % 64, entry_text(value), entry_text(record[63:0])));
         end
+      end else if (record[95:92] == 4'h3 && record[79:64] == A_STATUS) begin
+        registers++;
+        reg_expect(A_STATUS, record[63:32] | STATUS_ERROR, (record[31:0] & ~STATUS_ERROR) | error_bit(), name);
       end else if (record[95:92] == 4'h3) begin
         registers++;
         reg_expect(record[79:64], record[63:32], record[31:0], name);
@@ -583,6 +599,7 @@
   task automatic core_reset(input int cycles);
     core_edge();
     core_rst_n <= 1'b0;
+    error_flag = 1'b0;
     repeat (cycles) core_edge();
     core_rst_n <= 1'b1;
   endtask
@@ -591,6 +608,7 @@
   task automatic core_reset_async(input int cycles);
     #(0.001 * rand_range(1, 900));
     core_rst_n = 1'b0;
+    error_flag = 1'b0;
     repeat (cycles) core_edge();
     #(0.001 * rand_range(1, 400));
     core_rst_n = 1'b1;
@@ -700,7 +718,7 @@
 
     reg_read(A_STATUS, status, ok, "workload STATUS");
     checks++;
-    if ((status & STATUS_MASK) != 0) begin
+    if ((status & STATUS_MASK) != error_bit()) begin
       fail($sformatf("workload: STATUS is 0x%08h, expected no flag", status));
     end
     flags = $countones(status[3:0]) + $countones(status[18:16]);
@@ -1107,6 +1125,7 @@
     int          bad;
 
     checkpoint("registers after reset");
+    reg_expect(A_REVISION, 32'hFFFF_FFFF, REVISION_WORD, "REVISION after reset");
 
     // Read and write of every RW register
     bad = errors;
@@ -1136,8 +1155,8 @@
 
     // Error answers
     bad = errors;
-    expect_error(1'b0, 16'h0020, "unmapped");
-    expect_error(1'b1, 16'h0020, "unmapped");
+    reg_expect(A_REVISION, 32'hFFFF_FFFF, REVISION_WORD, "REVISION");
+    expect_error(1'b1, A_REVISION, "read-only");
     expect_error(1'b0, 16'h001C, "unmapped");
     expect_error(1'b0, 16'h0104, "unmapped");
     expect_error(1'b1, 16'h010C, "unmapped");
@@ -1153,6 +1172,9 @@
     expect_error(1'b1, 16'h0107, "unaligned");
     expect_error(1'b0, 16'h1002, "unaligned");
     expect_error(1'b1, 16'h0005, "unaligned");
+    expect_error(1'b0, 16'h0021, "unaligned");
+    expect_error(1'b1, 16'h0022, "unaligned");
+    expect_error(1'b0, 16'h0023, "unaligned");
     expect_error(1'b1, A_ID, "read-only");
     expect_error(1'b1, A_FRAME_COUNT, "read-only");
     expect_error(1'b1, A_DISCARD, "read-only");
@@ -1738,7 +1760,7 @@
     saved = stream_ptr;
     play_pattern(0, OVERFLOW_LINES);
     idle(40);
-    reg_expect(A_STATUS, STATUS_MASK, 32'h0000_0001, "W1C sweep: the pattern alone");
+    reg_expect(A_STATUS, STATUS_MASK, 32'h0000_0001 | error_bit(), "W1C sweep: the pattern alone");
     reg_write(A_STATUS, 32'h0000_000F, "W1C sweep: clear");
 
     threshold = -1;
@@ -1759,7 +1781,7 @@
       idle(40);
       reg_read(A_STATUS, status, ok, "W1C sweep");
       checks++;
-      if ((status & STATUS_MASK & ~32'h1) != 32'h0) begin
+      if ((status & STATUS_MASK & ~32'h1) != error_bit()) begin
         fail($sformatf("W1C sweep trial %0d: STATUS 0x%08h has a flag other than band 0", k, status));
       end
       if (status[0] && threshold < 0) begin
@@ -1847,6 +1869,318 @@
   endtask
 
   // ==========================================================================
+  // Run: access_error
+  // ==========================================================================
+
+  // Two transfers with the second setup phase in the cycle after the first
+  // pready, the closest that the ring lets two accesses follow
+  task automatic ring_pair(input logic write [2], input logic [15:0] addr [2], input logic [31:0] wdata [2],
+                           output logic [31:0] rdata [2], output logic err [2], output logic done [2]);
+    int cycles;
+    if (ring_busy) begin
+      fail("bench fault: two threads on the ring master");
+    end
+    ring_busy = 1'b1;
+    ring_edge();
+    for (int k = 0; k < 2; k++) begin
+      rdata[k] = '0;
+      err[k] = 1'b0;
+      done[k] = 1'b0;
+      cycles = 0;
+      ring_psel    <= 1'b1;
+      ring_penable <= 1'b0;
+      ring_pwrite  <= write[k];
+      ring_paddr   <= addr[k];
+      ring_pwdata  <= wdata[k];
+      ring_edge();
+      ring_penable <= 1'b1;
+      while (!done[k] && cycles < RING_BOUND) begin
+        @(negedge ring_clk);
+        cycles++;
+        if (ring_pready) begin
+          done[k] = 1'b1;
+          rdata[k] = ring_prdata;
+          err[k] = ring_pslverr;
+        end
+      end
+      ring_edge();
+    end
+    ring_psel    <= 1'b0;
+    ring_penable <= 1'b0;
+    ring_pwrite  <= 1'b0;
+    ring_pwdata  <= rand32();
+    ring_busy = 1'b0;
+  endtask
+
+  task automatic pair_expect(input logic first_write, input logic [15:0] first_addr, input logic [31:0] first_data,
+                             input logic second_write, input logic [15:0] second_addr,
+                             input logic [31:0] second_data, input logic first_err, input logic second_err,
+                             output logic [31:0] second_rdata, input string what);
+    logic        write [2];
+    logic [15:0] addr  [2];
+    logic [31:0] wdata [2];
+    logic [31:0] rdata [2];
+    logic        err   [2];
+    logic        done  [2];
+    write[0] = first_write;
+    write[1] = second_write;
+    addr[0] = first_addr;
+    addr[1] = second_addr;
+    wdata[0] = first_data;
+    wdata[1] = second_data;
+    ring_pair(write, addr, wdata, rdata, err, done);
+    second_rdata = rdata[1];
+    checks++;
+    if (!done[0] || !done[1] || err[0] !== first_err || err[1] !== second_err) begin
+      fail($sformatf("%s: done %b%b pslverr %b%b, expected done 11 pslverr %b%b", what, done[0], done[1],
+                     err[0], err[1], first_err, second_err));
+    end
+  endtask
+
+  // Error answers of the ring node while the core is in reset
+  task automatic node_error(input logic write, input logic [15:0] addr, input string what);
+    logic [31:0] data;
+    logic        err;
+    logic        done;
+    checks++;
+    ring_access(write, addr, rand32(), data, err, done, RING_BOUND);
+    if (!done || !err) begin
+      fail($sformatf("%s: %s of 0x%04h in the core reset: done %b pslverr %b", what, write ? "write" : "read",
+                     addr, done, err));
+    end
+  endtask
+
+  // One error access between STATUS reads, then its clear
+  task automatic flag_case(input logic write, input logic [15:0] addr, input string kind);
+    reg_expect(A_STATUS, STATUS_ERROR, 32'h0, $sformatf("%s 0x%04h: STATUS[24] before", kind, addr));
+    expect_error(write, addr, kind);
+    reg_expect(A_STATUS, STATUS_ERROR, STATUS_ERROR, $sformatf("%s 0x%04h: STATUS[24] set", kind, addr));
+    reg_write(A_STATUS, STATUS_ERROR, $sformatf("%s 0x%04h: clear", kind, addr));
+    reg_expect(A_STATUS, STATUS_ERROR, 32'h0, $sformatf("%s 0x%04h: STATUS[24] cleared", kind, addr));
+  endtask
+
+  // Ring reset times from the first edge of the access phase. The core
+  // answers a register access within 3.6 ns of that edge, so from then on
+  // the access has set the flag. A reset before the edge stops the access
+  // in the ring node.
+  localparam int  RING_RESETS                = 5;
+  localparam real RING_RESET_AT [RING_RESETS] = '{-4.9, 6.1, 13.3, 18.7, 26.9};
+  localparam real CORE_ANSWER_NS             = 3.6;
+  localparam real RING_NS                    = 10.0;
+
+  // Core reset offsets from the start of an error access, a little more
+  // than the access lasts
+  localparam int  CORE_SWEEP                 = 72;
+
+  task automatic run_access_error();
+    logic [31:0] data;
+    logic [63:0] word;
+    logic        ok;
+    logic        err;
+    logic        done;
+    logic        may_set;
+    realtime     request_at;
+    realtime     reset_end;
+    int          bad;
+    string       late;
+
+    // Accesses that answer OKAY leave the flag clear
+    bad = errors;
+    reg_expect(A_STATUS, STATUS_MASK, 32'h0, "access error: STATUS after reset");
+    reg_expect(A_ID, 32'hFFFF_FFFF, ID_WORD, "access error: ID");
+    reg_expect(A_REVISION, 32'hFFFF_FFFF, REVISION_WORD, "access error: REVISION");
+    reg_expect(A_FRAME_COUNT, 32'hFFFF_FFFF, 32'h0, "access error: FRAME_COUNT");
+    reg_expect(A_DISCARD + 16'd8, 32'hFFFF_FFFF, 32'h0, "access error: DISCARD_COUNT[2]");
+    reg_write(A_SHIFT + 16'd128, 32'h5, "access error: SHIFT lane 2");
+    reg_write(A_FREQ + 16'd68, 32'h8765_4321, "access error: FREQ lane 1 band 1");
+    reg_write(A_STATUS, 32'hFEFF_FFFF, "access error: STATUS W1C all but bit 24");
+    entry_read(2, 255, word, ok, RING_BOUND);
+    reg_expect(A_STATUS, STATUS_MASK, 32'h0, "access error: STATUS after accesses that answer OKAY");
+    if (errors == bad) begin
+      pass("access error: REVISION reads 1, and accesses that answer OKAY leave STATUS[24] clear");
+    end
+
+    // Each kind of error sets the flag, and a one clears it
+    bad = errors;
+    flag_case(1'b0, 16'h001C, "unmapped");
+    flag_case(1'b1, 16'h001C, "unmapped");
+    flag_case(1'b0, 16'h0024, "unmapped");
+    flag_case(1'b1, 16'h0104, "unmapped");
+    flag_case(1'b0, 16'h0021, "unaligned");
+    flag_case(1'b1, 16'h0022, "unaligned");
+    flag_case(1'b0, 16'h0023, "unaligned");
+    flag_case(1'b1, 16'h000E, "unaligned");
+    flag_case(1'b1, A_ID, "read-only");
+    flag_case(1'b1, A_REVISION, "read-only");
+    flag_case(1'b1, A_DISCARD + 16'd4, "read-only");
+    flag_case(1'b1, 16'h1000, "entry window read-only");
+    flag_case(1'b1, 16'h2004, "entry window read-only");
+    flag_case(1'b0, 16'h1006, "entry window unaligned");
+    flag_case(1'b0, 16'h3800, "entry window unmapped");
+    reg_expect(A_REVISION, 32'hFFFF_FFFF, REVISION_WORD, "access error: REVISION after its write");
+    if (errors == bad) begin
+      pass("access error: unmapped, unaligned, read-only and entry window errors set STATUS[24], a one clears it");
+    end
+
+    // Only a one in bit 24 clears the flag, and a clear keeps the other
+    // flags as the write gives them
+    bad = errors;
+    play_pattern(0, VIOLATION_CYCLES);
+    idle(40);
+    reg_expect(A_STATUS, STATUS_MASK, 32'h0000_000F, "access error: FIFO overflow flags");
+    expect_error(1'b0, 16'h001C, "unmapped");
+    reg_expect(A_STATUS, STATUS_MASK, 32'h0100_000F, "access error: flag beside the FIFO flags");
+    reg_write(A_STATUS, 32'h0, "access error: STATUS write 0");
+    reg_expect(A_STATUS, STATUS_MASK, 32'h0100_000F, "access error: flag after writing 0");
+    reg_write(A_STATUS, 32'hFEFF_FFF3, "access error: STATUS W1C bands 0 and 1");
+    reg_expect(A_STATUS, STATUS_MASK, 32'h0100_000C, "access error: flag after clearing other bits");
+    reg_write(A_STATUS, 32'h0100_0004, "access error: STATUS W1C bit 24 and band 2");
+    reg_expect(A_STATUS, STATUS_MASK, 32'h0000_0008, "access error: band 3 after clearing bit 24 and band 2");
+    expect_error(1'b1, 16'h0021, "unaligned");
+    reg_write(A_STATUS, 32'h0100_0000, "access error: STATUS W1C bit 24 alone");
+    reg_expect(A_STATUS, STATUS_MASK, 32'h0000_0008, "access error: band 3 after clearing bit 24 alone");
+    reg_write(A_STATUS, 32'h0000_0008, "access error: STATUS W1C band 3");
+    reg_expect(A_STATUS, STATUS_MASK, 32'h0, "access error: STATUS clear");
+    if (errors == bad) begin
+      pass("access error: writing 0 to bit 24 keeps the flag, and a clear leaves the other flags as written");
+    end
+
+    // Back to back
+    bad = errors;
+    pair_expect(1'b0, 16'h001C, 32'h0, 1'b1, A_STATUS, STATUS_ERROR, 1'b1, 1'b0, data,
+                "error then clear");
+    reg_expect(A_STATUS, STATUS_MASK, 32'h0, "error then clear: STATUS");
+    expect_error(1'b0, 16'h0023, "unaligned");
+    pair_expect(1'b1, A_STATUS, STATUS_ERROR, 1'b1, A_REVISION, 32'hFFFF_FFFF, 1'b0, 1'b1, data,
+                "clear then error");
+    reg_expect(A_STATUS, STATUS_MASK, STATUS_ERROR, "clear then error: STATUS");
+    pair_expect(1'b1, A_STATUS, STATUS_ERROR, 1'b0, A_STATUS, 32'h0, 1'b0, 1'b0, data, "clear then read");
+    checks++;
+    if ((data & STATUS_MASK) !== 32'h0) begin
+      fail($sformatf("clear then read: STATUS reads 0x%08h, expected 0", data));
+    end
+    pair_expect(1'b0, 16'h0022, 32'h0, 1'b0, A_STATUS, 32'h0, 1'b1, 1'b0, data, "error then read");
+    checks++;
+    if ((data & STATUS_MASK) !== STATUS_ERROR) begin
+      fail($sformatf("error then read: STATUS reads 0x%08h, expected 0x%08h", data, STATUS_ERROR));
+    end
+    error_flag = 1'b1;
+    if (errors == bad) begin
+      pass("access error: back-to-back error and clear, in either order, leave the flag of the later access");
+    end
+
+    // A core reset clears the flag
+    bad = errors;
+    core_reset(16);
+    wait_ring_ready("access error: core reset");
+    reg_expect(A_STATUS, STATUS_MASK, 32'h0, "access error: STATUS after a core reset");
+    reg_expect(A_REVISION, 32'hFFFF_FFFF, REVISION_WORD, "access error: REVISION after a core reset");
+
+    // The node's own error answers in a core reset are not recorded. The
+    // accesses start once the node has seen the reset and end before it
+    // ends, then the first accesses after it reach the core.
+    core_edge();
+    core_rst_n <= 1'b0;
+    error_flag = 1'b0;
+    repeat (3) ring_edge();
+    node_error(1'b0, 16'h001C, "core reset");
+    node_error(1'b1, A_REVISION, "core reset");
+    node_error(1'b0, 16'h0021, "core reset");
+    node_error(1'b1, 16'h1000, "core reset");
+    node_error(1'b0, A_ID, "core reset");
+    core_edge();
+    core_rst_n <= 1'b1;
+    wait_ring_ready("access error: node errors in a core reset");
+    reg_expect(A_STATUS, STATUS_MASK, 32'h0, "access error: STATUS after node errors in a core reset");
+    core_reset(24);
+    for (int k = 0; k < 4; k++) begin
+      expect_error(1'b0, 16'h001C, "from the end of a core reset");
+    end
+    reg_expect(A_STATUS, STATUS_MASK, STATUS_ERROR, "access error: STATUS after errors from the core reset's end");
+    if (errors == bad) begin
+      pass("access error: a core reset clears the flag, and the node's errors in the reset leave it clear");
+    end
+
+    // Core reset swept across an error access. The access always ends with
+    // pslverr and the reset clears the flag. A reset that ends before the
+    // register file sees the request, two core edges after it rises, lets
+    // the access take effect after the reset, and only then may the flag
+    // read set.
+    bad = errors;
+    late = "";
+    for (int offset = 0; offset < CORE_SWEEP; offset++) begin
+      expect_error(1'b0, 16'h0023, "core reset sweep: flag set ahead");
+      fork
+        ring_access(offset % 2 == 0, (offset % 2 == 0) ? A_REVISION : 16'h001C, 32'hFFFF_FFFF, data, err, done,
+                    RING_BOUND);
+        begin
+          ring_edge();
+          request_at = $realtime - DRIVE_SKEW + 2.0 * RING_NS;
+          idle(offset);
+          core_reset(16);
+          reset_end = $realtime;
+        end
+      join
+      checks++;
+      if (!done || !err) begin
+        fail($sformatf("core reset sweep, offset %0d: error access ended with done %b pslverr %b", offset, done, err));
+      end
+      wait_ring_ready("core reset sweep");
+      may_set = reset_end < request_at + 2.0 * period_ns;
+      reg_read(A_STATUS, data, ok, "core reset sweep: STATUS");
+      checks++;
+      if (ok && (data & STATUS_MASK) !== 32'h0 && !(may_set && (data & STATUS_MASK) === STATUS_ERROR)) begin
+        fail($sformatf("core reset sweep, offset %0d: STATUS reads 0x%08h after a reset that ended %0.2f ns from the request",
+                       offset, data, reset_end - request_at));
+      end
+      if (ok && data[24]) begin
+        late = {late, $sformatf(" %0d", offset)};
+        error_flag = 1'b1;
+      end
+      reg_write(A_STATUS, STATUS_ERROR, "core reset sweep: clear");
+    end
+    $display("core reset sweep: flag set by an access that took effect after the reset at offsets%s", late);
+    if (errors == bad) begin
+      pass("access error: a core reset anywhere in an error access ends it with pslverr and clears the flag");
+    end
+
+    // Ring reset during an error access. Once the core has taken the access
+    // the flag is set, and the master sees no answer.
+    bad = errors;
+    for (int k = 0; k < RING_RESETS; k++) begin
+      reg_write(A_STATUS, STATUS_ERROR, "ring reset: clear");
+      reg_expect(A_STATUS, STATUS_MASK, 32'h0, "ring reset: STATUS before");
+      fork
+        ring_access(k % 2 == 0, (k % 2 == 0) ? A_REVISION : 16'h001C, 32'hFFFF_FFFF, data, err, done, RING_BOUND);
+        begin
+          repeat (2) ring_edge();
+          #(RING_NS + RING_RESET_AT[k]);
+          ring_rst_n = 1'b0;
+          repeat (5) ring_edge();
+          ring_rst_n = 1'b1;
+        end
+      join
+      checks++;
+      if (done) begin
+        fail($sformatf("ring reset %0.1f ns from the access phase: the master saw pready, pslverr %b",
+                       RING_RESET_AT[k], err));
+      end
+      ring_access(1'b0, A_ID, 32'h0, data, err, done, RING_BOUND);
+      checks++;
+      if (!done || err || data !== ID_WORD) begin
+        fail($sformatf("ring reset: first access after it: done %b pslverr %b data 0x%08h", done, err, data));
+      end
+      error_flag = RING_RESET_AT[k] > CORE_ANSWER_NS;
+      reg_expect(A_STATUS, STATUS_MASK, error_bit(),
+                 $sformatf("ring reset %0.1f ns from the access phase: STATUS", RING_RESET_AT[k]));
+    end
+    reg_expect(A_REVISION, 32'hFFFF_FFFF, REVISION_WORD, "ring reset: REVISION");
+    if (errors == bad) begin
+      pass("access error: a ring reset after the core took an error access leaves the flag set with no answer to the master");
+    end
+  endtask
+
+  // ==========================================================================
   // Main sequence
   // ==========================================================================
 
@@ -1864,7 +2198,10 @@
     if (test_name == "swap" || test_name == "close_frames") begin
       $readmemh({prefix, "_groups.hex"}, swap_mem);
     end
-    if (test_name != "swap" && test_name != "reset_sweep") begin
+    if (test_name == "access_error") begin
+      $readmemh({CASES, "registers_pattern.hex"}, pattern_mem);
+    end
+    if (test_name != "swap" && test_name != "reset_sweep" && test_name != "access_error") begin
       $readmemh({prefix, "_expect.hex"}, expect_mem);
     end
   endtask
@@ -1950,6 +2287,7 @@
       "close_frames": run_close_frames();
       "full_bin":    run_full_bin();
       "overload":    run_overload();
+      "access_error": run_access_error();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
 
