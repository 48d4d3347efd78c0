// ============================================================================
// imd_tb.sv  Self-checking testbench of the detector bank
// ============================================================================
`timescale 1ns/1ps

module imd_tb;
  import imd_pkg::*;

  // ==========================================================================
  // Case files and fixed sizes
  // ==========================================================================

  localparam string CASES         = "tests/cases/";
  localparam int    TABLE_LEN     = 16384;
  localparam int    EXPECT_MAX    = 4096;
  localparam int    PATTERN_MAX   = 32768;
  localparam int    UPDATE_SLOTS  = 1024;
  localparam int    SWAP_GROUPS   = 98;
  localparam int    GROUP_WORDS   = 1024;
  localparam int    DRAIN         = 800;
  localparam int    STROBE_GAP    = 8;
  localparam int    RING_BOUND    = 200;
  localparam int    GROUP_SIZE    = 64;

  // Delay of a strobe after a group's last sample from which the group's
  // last update stays in the old bin. The strobe reaches the ports one cycle
  // after the delay, and the update starts 68 cycles after the last sample,
  // which holds only while every lane's gated units run on the rising edge
  // of the core clock.
  localparam int    UPDATE_EDGE   = 64;
  localparam longint RATE_ONE     = 64'd100_000_000;
  localparam real   DRIVE_SKEW    = 0.02;

  // Workload window, in band samples
  localparam int    WORK_SAMPLES  = 20480;
  localparam int    WORK_START    = 1024;
  localparam int    WORK_WINDOW   = 19200;

  // Register map
  localparam logic [15:0] A_ID          = 16'h0000;
  localparam logic [15:0] A_LANE_EN     = 16'h0004;
  localparam logic [15:0] A_FRAME_COUNT = 16'h0008;
  localparam logic [15:0] A_STATUS      = 16'h000C;
  localparam logic [15:0] A_DISCARD     = 16'h0010;
  localparam logic [15:0] A_SHIFT       = 16'h0100;
  localparam logic [15:0] A_FREQ        = 16'h0110;

  localparam logic [31:0] STATUS_MASK   = 32'h0007_070F;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic                core_clk     = 1'b0;
  logic                bus_clk      = 1'b0;
  logic                ring_clk     = 1'b0;
  logic                core_rst_n   = 1'b0;
  logic                ring_rst_n   = 1'b0;
  logic [3:0]          rx_valid     = '0;
  logic [55:0]         rx_i         = '0;
  logic [55:0]         rx_q         = '0;
  logic [5:0]          frm_bin      = '0;
  logic                frm_strobe   = 1'b0;
  logic [255:0]        txb_in_data  = '0;
  logic                txb_in_valid = 1'b0;
  logic [255:0]        txb_out_data;
  logic                txb_out_valid;
  logic                ring_psel    = 1'b0;
  logic                ring_penable = 1'b0;
  logic                ring_pwrite  = 1'b0;
  logic [15:0]         ring_paddr   = '0;
  logic [31:0]         ring_pwdata  = '0;
  logic [31:0]         ring_prdata;
  logic                ring_pready;
  logic                ring_pslverr;
  logic                scan_en      = 1'b0;
  logic                scan_mode    = 1'b0;
  logic [7:0]          scan_in      = '0;
  logic [7:0]          scan_out;

  imd_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rx_valid      (rx_valid),
    .rx_i          (rx_i),
    .rx_q          (rx_q),
    .frm_bin       (frm_bin),
    .frm_strobe    (frm_strobe),
    .bus_clk       (bus_clk),
    .txb_in_data   (txb_in_data),
    .txb_in_valid  (txb_in_valid),
    .txb_out_data  (txb_out_data),
    .txb_out_valid (txb_out_valid),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_psel     (ring_psel),
    .ring_penable  (ring_penable),
    .ring_pwrite   (ring_pwrite),
    .ring_paddr    (ring_paddr),
    .ring_pwdata   (ring_pwdata),
    .ring_prdata   (ring_prdata),
    .ring_pready   (ring_pready),
    .ring_pslverr  (ring_pslverr),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name   = "workload";
  int          seed        = 1;
  real         period_ns   = 0.909;
  real         core_high   = 0.455;
  real         core_low    = 0.454;
  longint      rate_step   = 64'd0;
  int          errors      = 0;
  int          checks      = 0;
  logic [63:0] rng_state   = 64'h0;
  bit          ring_busy   = 1'b0;
  int          shift_base  = 12;
  realtime     strobe_time [2];
  int          stream_ptr  [4];

  logic [27:0] stim_mem    [0:4*TABLE_LEN-1];
  logic [31:0] config_mem  [0:18];
  logic [95:0] expect_mem  [0:EXPECT_MAX-1];
  logic [3:0]  pattern_mem [0:PATTERN_MAX-1];
  logic [39:0] update_mem  [0:NUM_LANES*NUM_BANDS*UPDATE_SLOTS-1];
  logic [63:0] swap_mem    [0:GROUP_WORDS-1];
  int          expect_ptr  = 0;
  logic [63:0] seen        [NUM_LANES][256];

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin : core_clock_gen
    #0.137;
    forever begin
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
      #(core_low);
    end
  end

  initial begin : bus_clock_gen
    #0.391;
    forever begin
      bus_clk = 1'b1;
      #0.509;
      bus_clk = 1'b0;
      #0.508;
    end
  end

  initial begin : ring_clock_gen
    #3.173;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(input string message);
    errors++;
    $display("CHECK FAIL %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void pass(input string message);
    $display("CHECK ok   %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic string entry_text(input logic [63:0] word);
    return $sformatf("count %0d log %0d i %0d q %0d", word[63:54], word[53:36],
                     $signed(word[35:18]), $signed(word[17:0]));
  endfunction

  function automatic logic [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  // Every input changes a little after the clock edge, so that no process
  // woken by the edge races the design's registers
  task automatic core_edge();
    @(posedge core_clk);
    #(DRIVE_SKEW);
  endtask

  task automatic ring_edge();
    @(posedge ring_clk);
    #(DRIVE_SKEW);
  endtask

  // ==========================================================================
  // Transmit bus, random data on every run
  // ==========================================================================

  logic [256:0] bus_history [4];
  int           bus_cycles   = 0;
  int           bus_errors   = 0;
  int           bus_compares = 0;
  logic [63:0]  bus_rng      = 64'h0;

  function automatic logic [63:0] bus_rand64();
    bus_rng = bus_rng ^ (bus_rng << 13);
    bus_rng = bus_rng ^ (bus_rng >> 7);
    bus_rng = bus_rng ^ (bus_rng << 17);
    return bus_rng;
  endfunction

  initial begin : bus_driver
    for (int k = 0; k < 4; k++) begin
      bus_history[k] = '0;
    end
    #0.001;
    forever begin
      @(posedge bus_clk);
      #(DRIVE_SKEW);
      txb_in_data  <= {bus_rand64(), bus_rand64(), bus_rand64(), bus_rand64()};
      txb_in_valid <= bus_rand64() > 64'h8000_0000_0000_0000;
    end
  end

  // The value driven after edge n must show at the exit after edge n+2
  initial begin : bus_checker
    forever begin
      @(negedge bus_clk);
      bus_history[bus_cycles % 4] = {txb_in_valid, txb_in_data};
      if (bus_cycles >= 4) begin
        bus_compares++;
        if ({txb_out_valid, txb_out_data} !== bus_history[(bus_cycles + 2) % 4]) begin
          bus_errors++;
          if (bus_errors <= 4) begin
            fail($sformatf("transmit bus: exit valid %b data %h, expected valid %b data %h",
                           txb_out_valid, txb_out_data[63:0], bus_history[(bus_cycles + 2) % 4][256],
                           bus_history[(bus_cycles + 2) % 4][63:0]));
          end
        end
      end
      bus_cycles++;
    end
  end

  // ==========================================================================
  // Ring master (APB3)
  // ==========================================================================

  // Drives on the rising edge and samples on the falling edge, so no race
  // with the completer's registered outputs. An access ends early on a ring
  // reset, with done clear.
  task automatic ring_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output logic err, output logic done,
                             input int bound);
    int cycles;
    if (ring_busy) begin
      fail("bench fault: two threads on the ring master");
    end
    ring_busy = 1'b1;
    rdata = '0;
    err = 1'b0;
    done = 1'b0;
    cycles = 0;
    ring_edge();
    ring_psel    <= 1'b1;
    ring_penable <= 1'b0;
    ring_pwrite  <= write;
    ring_paddr   <= addr;
    ring_pwdata  <= wdata;
    ring_edge();
    ring_penable <= 1'b1;
    while (!done && cycles < bound && ring_rst_n) begin
      @(negedge ring_clk);
      cycles++;
      if (ring_pready && ring_rst_n) begin
        done = 1'b1;
        rdata = ring_prdata;
        err = ring_pslverr;
      end
    end
    ring_edge();
    ring_psel    <= 1'b0;
    ring_penable <= 1'b0;
    ring_pwrite  <= 1'b0;
    ring_pwdata  <= rand32();
    ring_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data, input string what);
    logic [31:0] rdata;
    logic        err;
    logic        done;
    ring_access(1'b1, addr, data, rdata, err, done, RING_BOUND);
    if (!done) begin
      fail($sformatf("%s: write of 0x%04h got no pready in %0d ring cycles", what, addr, RING_BOUND));
    end else if (err) begin
      fail($sformatf("%s: write of 0x%04h answered pslverr", what, addr));
    end
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data, output logic ok,
                          input string what);
    logic err;
    logic done;
    ring_access(1'b0, addr, 32'h0, data, err, done, RING_BOUND);
    ok = done && !err;
    if (!done) begin
      fail($sformatf("%s: read of 0x%04h got no pready in %0d ring cycles", what, addr, RING_BOUND));
    end else if (err) begin
      fail($sformatf("%s: read of 0x%04h answered pslverr", what, addr));
    end
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    logic        ok;
    checks++;
    reg_read(addr, data, ok, what);
    if (ok && ((data & mask) !== value)) begin
      fail($sformatf("%s: 0x%04h reads 0x%08h (mask 0x%08h), expected 0x%08h", what, addr, data, mask, value));
    end
  endtask

  task automatic expect_error(input logic write, input logic [15:0] addr, input string what);
    logic [31:0] data;
    logic        err;
    logic        done;
    checks++;
    ring_access(write, addr, rand32(), data, err, done, RING_BOUND);
    if (!done) begin
      fail($sformatf("%s: %s of 0x%04h got no pready", what, write ? "write" : "read", addr));
    end else if (!err) begin
      fail($sformatf("%s: %s of 0x%04h answered OKAY, expected pslverr", what, write ? "write" : "read", addr));
    end
  endtask

  function automatic logic [15:0] entry_addr(input int lane, input int entry);
    return 16'(32'h1000 * (lane + 1) + 8 * entry);
  endfunction

  task automatic entry_read(input int lane, input int entry, output logic [63:0] value, output logic ok,
                            input int bound);
    logic [31:0] low;
    logic [31:0] high;
    logic        err_low;
    logic        err_high;
    logic        done_low;
    logic        done_high;
    ring_access(1'b0, entry_addr(lane, entry), 32'h0, low, err_low, done_low, bound);
    ring_access(1'b0, entry_addr(lane, entry) + 16'd4, 32'h0, high, err_high, done_high, bound);
    ok = done_low && done_high && !err_low && !err_high;
    value = {high, low};
    if (!ok) begin
      fail($sformatf("entry read lane %0d entry %0d: done %b%b pslverr %b%b", lane, entry,
                     done_low, done_high, err_low, err_high));
    end
  endtask

  // Polls the ID word until the core answers, after a core reset
  task automatic wait_ring_ready(input string what);
    logic [31:0] data;
    logic        err;
    logic        done;
    int          tries;
    tries = 0;
    do begin
      ring_access(1'b0, A_ID, 32'h0, data, err, done, RING_BOUND);
      tries++;
    end while ((!done || err) && tries < 20);
    checks++;
    if (!done || err) begin
      fail($sformatf("%s: ring still answers pslverr after %0d reads", what, tries));
    end else if (data !== ID_WORD) begin
      fail($sformatf("%s: ID reads 0x%08h, expected 0x%08h", what, data, ID_WORD));
    end
  endtask

  // ==========================================================================
  // Core-domain stimulus
  // ==========================================================================

  task automatic idle(input int cycles);
    repeat (cycles) core_edge();
  endtask

  // Drives one cycle of the RX ports, taking the next stream sample of each
  // valid band and junk on the others
  task automatic drive_samples(input logic [3:0] valid);
    logic [55:0] data_i;
    logic [55:0] data_q;
    logic [27:0] word;
    for (int b = 0; b < NUM_BANDS; b++) begin
      if (valid[b]) begin
        word = stim_mem[(stream_ptr[b] % TABLE_LEN) * 4 + b];
        stream_ptr[b]++;
      end else begin
        word = 28'(rand32());
      end
      data_i[14*b +: 14] = word[13:0];
      data_q[14*b +: 14] = word[27:14];
    end
    rx_valid <= valid;
    rx_i     <= data_i;
    rx_q     <= data_q;
  endtask

  task automatic stop_samples();
    core_edge();
    rx_valid <= 4'h0;
    rx_i     <= 56'({rand32(), rand32()});
    rx_q     <= 56'({rand32(), rand32()});
  endtask

  // Feeds count samples to each band in mask at 122.88 MS/s per band, from
  // a fractional accumulator. Mode 0 offsets the four bands by a quarter of
  // a sample period, mode 1 keeps them in step. Strobes a and b go out with
  // band 0's sample of the given index.
  task automatic feed(input int count, input logic [3:0] mask, input int mode,
                      input int strobe_a_at, input logic [5:0] strobe_a_bin,
                      input int strobe_b_at, input logic [5:0] strobe_b_bin);
    longint      acc  [4];
    int          sent [4];
    logic [3:0]  valid;
    bit          busy;
    for (int b = 0; b < NUM_BANDS; b++) begin
      acc[b]  = (mode == 0) ? longint'(b) * (RATE_ONE / 4) : 64'd0;
      sent[b] = mask[b] ? 0 : count;
    end
    busy = 1'b1;
    while (busy) begin
      core_edge();
      valid = 4'h0;
      for (int b = 0; b < NUM_BANDS; b++) begin
        if (sent[b] < count) begin
          acc[b] += rate_step;
          if (acc[b] >= RATE_ONE) begin
            acc[b] -= RATE_ONE;
            valid[b] = 1'b1;
          end
        end
      end
      drive_samples(valid);
      if (valid[0] && sent[0] == strobe_a_at) begin
        frm_strobe <= 1'b1;
        frm_bin    <= strobe_a_bin;
        strobe_time[0] = $realtime;
      end else if (valid[0] && sent[0] == strobe_b_at) begin
        frm_strobe <= 1'b1;
        frm_bin    <= strobe_b_bin;
        strobe_time[1] = $realtime;
      end else begin
        frm_strobe <= 1'b0;
      end
      busy = 1'b0;
      for (int b = 0; b < NUM_BANDS; b++) begin
        if (valid[b]) begin
          sent[b]++;
        end
        if (sent[b] < count) begin
          busy = 1'b1;
        end
      end
    end
    core_edge();
    rx_valid   <= 4'h0;
    frm_strobe <= 1'b0;
  endtask

  // Plays valid patterns from the burst file, one line per core cycle
  task automatic play_pattern(input int first, input int length);
    for (int c = 0; c < length; c++) begin
      core_edge();
      drive_samples(pattern_mem[first + c]);
    end
    stop_samples();
  endtask

  task automatic strobe_now(input logic [5:0] bin);
    frm_strobe <= 1'b1;
    frm_bin    <= bin;
    core_edge();
    frm_strobe <= 1'b0;
    frm_bin    <= 6'(rand32());
  endtask

  // Bin strobe with the lanes idle
  task automatic strobe(input logic [5:0] bin);
    core_edge();
    strobe_now(bin);
    idle(STROBE_GAP);
  endtask

  task automatic drain();
    idle(DRAIN);
  endtask

  // ==========================================================================
  // Configuration from the case file
  // ==========================================================================

  task automatic configure(input logic [2:0] lane_en);
    for (int l = 0; l < NUM_LANES; l++) begin
      for (int b = 0; b < NUM_BANDS; b++) begin
        reg_write(A_FREQ + 16'(64 * l + 4 * b), config_mem[4 * l + b], "configure FREQ");
      end
      reg_write(A_SHIFT + 16'(64 * l), config_mem[shift_base + l], "configure SHIFT");
    end
    reg_write(A_LANE_EN, 32'(lane_en), "configure LANE_EN");
  endtask

  // ==========================================================================
  // Check points from the expectation file
  // ==========================================================================

  // Reads the entries and registers listed up to the next barrier record
  task automatic checkpoint(input string name);
    logic [95:0] record;
    logic [63:0] value;
    logic        ok;
    int          lane;
    int          entry;
    int          entries;
    int          registers;
    int          bad;
    entries = 0;
    registers = 0;
    bad = errors;
    forever begin
      record = expect_mem[expect_ptr];
      expect_ptr++;
      if (record[95:92] == 4'h2) begin
        break;
      end else if (record[95:92] == 4'h1) begin
        lane = int'(record[91:88]);
        entry = int'(record[87:80]);
        entry_read(lane, entry, value, ok, RING_BOUND);
        seen[lane][entry] = value;
        entries++;
        checks++;
        if (ok && value !== record[63:0]) begin
          fail($sformatf("%s: lane %0d band %0d bin %0d reads %s, expected %s", name, lane, entry / 64,
                         entry % 64, entry_text(value), entry_text(record[63:0])));
        end
      end else if (record[95:92] == 4'h3) begin
        registers++;
        reg_expect(record[79:64], record[63:32], record[31:0], name);
      end else begin
        fail($sformatf("%s: expectation file out of step at record %0d", name, expect_ptr - 1));
        break;
      end
    end
    checks++;
    if (scan_out !== 8'h00) begin
      fail($sformatf("%s: scan_out is %b in functional mode", name, scan_out));
    end
    if (errors == bad) begin
      pass($sformatf("%s: %0d entries and %0d registers equal the model", name, entries, registers));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset(input int cycles);
    core_edge();
    core_rst_n <= 1'b0;
    repeat (cycles) core_edge();
    core_rst_n <= 1'b1;
  endtask

  // Asserts and releases at random points inside a core cycle
  task automatic core_reset_async(input int cycles);
    #(0.001 * rand_range(1, 900));
    core_rst_n = 1'b0;
    repeat (cycles) core_edge();
    #(0.001 * rand_range(1, 400));
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_async(input int cycles);
    #(0.001 * rand_range(1, 9900));
    ring_rst_n = 1'b0;
    repeat (cycles) ring_edge();
    #(0.001 * rand_range(1, 4900));
    ring_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    logic [63:0] word [3];
    logic        ok;
    int          base;
    int          total;
    int          first;
    int          count [3];
    int          log_sum;
    int          i_sum;
    int          q_sum;
    int          missing;
    int          flags;
    int          bad;
    real         window_ns;
    real         rate;
    real         min_rate;
    logic [31:0] status;
    logic [39:0] update;

    configure(3'b111);
    strobe(6'd0);
    feed(WORK_SAMPLES, 4'hF, 0, WORK_START, 6'd1, WORK_START + WORK_WINDOW, 6'd2);
    drain();
    strobe(6'd0);

    window_ns = strobe_time[1] - strobe_time[0];
    min_rate = 1.0e9;
    missing = 0;
    bad = errors;
    for (int l = 0; l < NUM_LANES; l++) begin
      for (int b = 0; b < NUM_BANDS; b++) begin
        base = (l * NUM_BANDS + b) * UPDATE_SLOTS;
        total = int'(update_mem[base][15:0]);
        for (int k = 0; k < 3; k++) begin
          entry_read(l, b * 64 + k, word[k], ok, RING_BOUND);
          count[k] = int'(word[k][63:54]);
        end
        checks++;
        if (count[0] + count[1] + count[2] != total) begin
          fail($sformatf("workload lane %0d band %0d: %0d + %0d + %0d updates in bins 0 to 2, model has %0d",
                         l, b, count[0], count[1], count[2], total));
          missing += (total > count[0] + count[1] + count[2]) ? total - (count[0] + count[1] + count[2])
                                                              : count[0] + count[1] + count[2] - total;
        end else begin
          first = 0;
          for (int k = 0; k < 3; k++) begin
            log_sum = 0;
            i_sum = 0;
            q_sum = 0;
            for (int n = first; n < first + count[k]; n++) begin
              update = update_mem[base + 1 + n];
              log_sum += int'(update[39:32]);
              i_sum += int'($signed(update[31:16]));
              q_sum += int'($signed(update[15:0]));
            end
            checks++;
            if (word[k][53:36] !== 18'(log_sum) || word[k][35:18] !== 18'(i_sum) || word[k][17:0] !== 18'(q_sum)) begin
              fail($sformatf("workload lane %0d band %0d bin %0d: reads %s, model updates %0d to %0d give log %0d i %0d q %0d",
                             l, b, k, entry_text(word[k]), first, first + count[k] - 1, log_sum, i_sum, q_sum));
            end
            first += count[k];
          end
        end
        rate = 1000.0 * count[1] / window_ns;
        if (rate < min_rate) begin
          min_rate = rate;
        end

        // Band 3 carries noise only, so its coherent sums must stay near zero
        if (b == 3) begin
          checks++;
          if ($signed(word[1][35:18]) > 8 + count[1] / 8 || $signed(word[1][35:18]) < -8 - count[1] / 8 ||
              $signed(word[1][17:0]) > 8 + count[1] / 8 || $signed(word[1][17:0]) < -8 - count[1] / 8) begin
            fail($sformatf("workload lane %0d noise band: coherent sums %s are not near zero", l, entry_text(word[1])));
          end else begin
            pass($sformatf("workload lane %0d noise band: %s over %0d updates", l, entry_text(word[1]), count[1]));
          end
        end
        if (b == 0) begin
          checks++;
          if (count[1] < 600) begin
            fail($sformatf("workload lane %0d band 0: window bin holds %0d updates, fewer than 600", l, count[1]));
          end
        end
      end
    end
    if (errors == bad) begin
      pass("workload: every bin of every lane and band equals the model, split by its counts");
    end

    reg_read(A_STATUS, status, ok, "workload STATUS");
    checks++;
    if ((status & STATUS_MASK) != 0) begin
      fail($sformatf("workload: STATUS is 0x%08h, expected no flag", status));
    end
    flags = $countones(status[3:0]) + $countones(status[18:16]);
    checkpoint("workload registers");

    $display("FIGURE window_start_ns %0.3f", strobe_time[0]);
    $display("FIGURE window_end_ns %0.3f", strobe_time[1]);
    $display("workload: window %0.3f ns, lowest bin count rate %0.4f MS/s", window_ns, min_rate);
    $display("FIGURE band_msps %0.3f", min_rate);
    $display("FIGURE dropped_samples %0d", missing + flags);
    checks++;
    if (min_rate < 3.83) begin
      fail($sformatf("workload: lowest band rate %0.4f MS/s is below 3.83", min_rate));
    end
  endtask

  // ==========================================================================
  // Run: burst
  // ==========================================================================

  localparam int BURST_A = 5 + 16 * 64;
  localparam int BURST_B = 5 + 64 + 8 * 64;
  localparam int PHASE_LINES = 200 + 2 * (28 * 230 + 28 * 27 / 2) + 16 * 64;

  task automatic run_burst();
    configure(3'b111);
    strobe(6'd0);
    play_pattern(0, BURST_A);
    drain();
    checkpoint("burst at the contract limit: no drop, STATUS clear");
    strobe(6'd1);
    play_pattern(BURST_A, BURST_B);
    drain();
    strobe(6'd0);
    checkpoint("burst violation: entries and STATUS overflow flags equal the model");
    reg_write(A_STATUS, 32'h0000_000F, "burst W1C");
    checkpoint("burst: flags cleared by writing ones");

    // Bands 1 and 2 swept across the late halfband write of band 0
    play_pattern(BURST_A + BURST_B, PHASE_LINES);
    drain();
    strobe(6'd0);
    checkpoint("burst phase sweep: bands of unequal counts and phases equal the model");
  endtask

  // ==========================================================================
  // Run: swap
  // ==========================================================================

  // Classifies a bin pair of one group: 1 when both updates stayed in the
  // first bin, 0 when the second moved to the other bin
  function automatic int pair_class(input int group, input int lane, input logic [63:0] first_bin,
                                    input logic [63:0] second_bin, input string what);
    int index;
    index = (group * NUM_LANES + lane) * 3;
    checks++;
    if (first_bin === swap_mem[index] && second_bin === 64'h0) begin
      return 1;
    end
    if (first_bin === swap_mem[index + 1] && second_bin === swap_mem[index + 2]) begin
      return 0;
    end
    fail($sformatf("%s group %0d lane %0d: bins hold [%s] and [%s], model sum [%s] or [%s] and [%s]", what,
                   group, lane, entry_text(first_bin), entry_text(second_bin), entry_text(swap_mem[index]),
                   entry_text(swap_mem[index + 1]), entry_text(swap_mem[index + 2])));
    return -1;
  endfunction

  // One group of 64 band 0 samples (two updates), with the second strobe
  // delay cycles after the last sample and an optional entry read that
  // starts lead cycles ahead of it
  task automatic swap_group(input logic [5:0] old_bin, input logic [5:0] new_bin, input int delay,
                            input bit pending, input int lane, input int entry, input int lead,
                            input int align, output logic [63:0] value, output logic ok);
    value = '0;
    ok = 1'b1;
    if (align >= 0) begin
      ring_edge();
      idle(align);
    end
    strobe(old_bin);
    feed(GROUP_SIZE, 4'b0001, 1, -1, 6'd0, -1, 6'd0);
    fork
      begin
        idle(delay);
        strobe_now(new_bin);
      end
      begin
        if (pending) begin
          if (delay > lead) begin
            idle(delay - lead);
          end
          entry_read(lane, entry, value, ok, RING_BOUND);
        end
      end
    join
    drain();
  endtask

  // One frame-start group: the frame start goes out delay cycles after the
  // last sample and a read of lane's main bin starts lead cycles ahead of it.
  // The main bins of this group and the bin 0 spills of the previous group
  // are read back, for every lane or for the pending lane only, and the
  // pending read must give the old frame (zero) or the final entry, never a
  // half-done update.
  task automatic frame_group(input int group, input int step, input int delay, input int lead, input int align,
                             input int lane, input bit all_lanes, inout logic [NUM_LANES-1:0] prev_read,
                             inout logic [63:0] prev_main [NUM_LANES], output bit saw_new);
    logic [63:0]          value;
    logic [63:0]          main_now [NUM_LANES];
    logic [63:0]          spill;
    logic [NUM_LANES-1:0] now_read;
    logic                 ok;
    logic [5:0]           bin;
    int                   result;
    bin = 6'(40 + step % 2);
    swap_group(bin, 6'd0, delay, 1'b1, lane, int'(bin), lead, align, value, ok);
    for (int l = 0; l < NUM_LANES; l++) begin
      now_read[l] = all_lanes || l == lane;
      main_now[l] = '0;
      if (now_read[l]) begin
        entry_read(l, int'(bin), main_now[l], ok, RING_BOUND);
      end
      if (prev_read[l]) begin
        entry_read(l, 0, spill, ok, RING_BOUND);
        result = pair_class(group - 1, l, prev_main[l], spill, "swap frame sweep");
      end
    end
    checks++;
    if (value !== 64'h0 && value !== main_now[lane]) begin
      fail($sformatf("swap frame group %0d lane %0d delay %0d align %0d: read pending at the frame start gave [%s], neither zero nor the final [%s]",
                     step, lane, delay, align, entry_text(value), entry_text(main_now[lane])));
    end
    saw_new = (value !== 64'h0);
    prev_read = now_read;
    prev_main = main_now;
  endtask

  // Frame starts swept across the update, then a scan of the ring read's
  // arrival across the update's write. With each group started a fixed
  // number of core cycles after a ring edge, eleven alignments move the
  // arrival through eleven consecutive core cycles, and the lead places
  // that window. Lane 0 calibrates the lead so that about five reads of the
  // scan arrive just after the frame start, then every lane runs the scan.
  task automatic frame_sweep(input int edge_at, inout int group);
    logic [63:0]          prev_main [NUM_LANES];
    logic [NUM_LANES-1:0] prev_read;
    logic [63:0]          spill;
    logic                 ok;
    int          step;
    int          delay;
    int          lead;
    int          newer;
    int          result;
    int          bad;
    bit          saw_new;
    string       outcomes;

    bad = errors;
    for (int l = 0; l < NUM_LANES; l++) begin
      prev_main[l] = '0;
    end
    prev_read = '0;
    step = 0;

    // Bin 0 is empty before the sweep
    for (int l = 0; l < NUM_LANES; l++) begin
      entry_read(l, 0, spill, ok, RING_BOUND);
      checks++;
      if (spill !== 64'h0) begin
        fail($sformatf("swap frame sweep: bin 0 of lane %0d holds [%s] before the sweep", l, entry_text(spill)));
      end
    end
    for (int k = 0; k < 17; k++) begin
      delay = (edge_at - 8 + k < 0) ? 0 : edge_at - 8 + k;
      frame_group(group, step, delay, 18 + (k * 7) % 24, k % 11, k % NUM_LANES, 1'b1, prev_read, prev_main,
                  saw_new);
      group++;
      step++;
    end

    lead = 30;
    for (int round = 0; round < 2 + NUM_LANES; round++) begin
      newer = 0;
      outcomes = "";
      for (int align = 0; align < 11; align++) begin
        frame_group(group, step, edge_at, lead, align, (round < 2) ? 0 : round - 2, 1'b0, prev_read,
                    prev_main, saw_new);
        group++;
        step++;
        newer += saw_new ? 1 : 0;
        outcomes = {outcomes, saw_new ? "n" : "o"};
      end
      $display("swap hazard scan %0d: lane %0d lead %0d, pending reads by alignment %s", round,
               (round < 2) ? 0 : round - 2, lead, outcomes);
      if (round < 2) begin
        if (newer == 0) begin
          lead -= 6;
        end else if (newer == 11) begin
          lead += 6;
        end else begin
          lead = lead + newer - 5;
        end
      end else begin
        checks++;
        if (newer == 0 || newer == 11) begin
          fail($sformatf("swap hazard scan: lane %0d pending reads never straddled the frame start", round - 2));
        end
      end
    end

    strobe(6'd0);
    for (int l = 0; l < NUM_LANES; l++) begin
      if (prev_read[l]) begin
        entry_read(l, 0, spill, ok, RING_BOUND);
        result = pair_class(group - 1, l, prev_main[l], spill, "swap frame sweep");
      end
    end
    if (errors == bad) begin
      pass("swap: frame starts around the update keep each update in one bank, and pending reads see whole entries");
    end
  endtask

  task automatic run_swap();
    logic [63:0] first_bin;
    logic [63:0] second_bin;
    logic [63:0] value;
    logic [63:0] again;
    logic        ok;
    int          low;
    int          high;
    int          middle;
    int          group;
    int          delay;
    int          result;
    int          edge_at;
    int          bad;
    int          lead;
    int          stayed;
    int          moved;

    stayed = 0;
    moved = 0;

    configure(3'b111);
    strobe(6'd0);

    // Probes find the first delay at which the last update stays in the old bin
    low = 0;
    high = 512;
    group = 0;
    for (int p = 0; p < 9; p++) begin
      middle = (low + high) / 2;
      swap_group(6'd1, 6'd2, middle, 1'b0, 0, 0, 0, -1, value, ok);
      strobe(6'd0);
      entry_read(0, 1, first_bin, ok, RING_BOUND);
      entry_read(0, 2, second_bin, ok, RING_BOUND);
      result = pair_class(group, 0, first_bin, second_bin, "swap probe");
      if (result == 1) begin
        high = middle;
      end else begin
        low = middle;
      end
      group++;
    end
    edge_at = high;
    checks++;
    if (edge_at != UPDATE_EDGE) begin
      fail($sformatf("swap: the last update of a group stays in the old bin from a strobe delay of %0d, expected %0d",
                     edge_at, UPDATE_EDGE));
    end
    $display("swap: strobes from %0d cycles after the last sample find the update already done", edge_at);

    // Bin strobes swept across the update, a ring read of the readable bank pending
    bad = errors;
    for (int k = 0; k < 17; k++) begin
      delay = (edge_at - 8 + k < 0) ? 0 : edge_at - 8 + k;
      lead = 18 + (k * 7) % 24;
      swap_group(6'(2 * k + 1), 6'(2 * k + 2), delay, 1'b1, k % NUM_LANES, 1 + k % 2, lead, -1, value, ok);
      entry_read(k % NUM_LANES, 1 + k % 2, again, ok, RING_BOUND);
      checks++;
      if (value !== again) begin
        fail($sformatf("swap bin sweep %0d: pending read of the readable bank gave [%s], later [%s]", k,
                       entry_text(value), entry_text(again)));
      end
    end
    strobe(6'd0);
    for (int k = 0; k < 17; k++) begin
      delay = (edge_at - 8 + k < 0) ? 0 : edge_at - 8 + k;
      for (int l = 0; l < NUM_LANES; l++) begin
        entry_read(l, 2 * k + 1, first_bin, ok, RING_BOUND);
        entry_read(l, 2 * k + 2, second_bin, ok, RING_BOUND);
        result = pair_class(group, l, first_bin, second_bin, "swap bin sweep");
        if (result == 1) begin
          stayed++;
        end else if (result == 0) begin
          moved++;
        end
        if (result >= 0 && result != ((delay >= edge_at) ? 1 : 0)) begin
          $display("swap bin sweep: delay %0d lane %0d moved the other way than the probes found", delay, l);
        end
      end
      group++;
    end
    $display("swap bin sweep: last update in the old bin %0d times, in the new bin %0d times", stayed, moved);
    checks++;
    if (stayed == 0 || moved == 0) begin
      fail("swap bin sweep: the strobes did not straddle the update");
    end
    if (errors == bad) begin
      pass("swap: bin strobes at offsets -8 to +8 around the update conserve both updates");
    end

    frame_sweep(edge_at, group);
  endtask

  // ==========================================================================
  // Run: lane_enable
  // ==========================================================================

  localparam int HALF = 128;

  // Reads an entry of a lane repeatedly, each read bounded, while a frame
  // start goes out in the middle
  task automatic bounded_reads(input int lane, input int entry, input logic [63:0] earlier,
                               input logic [63:0] later, input string what);
    logic [63:0] value;
    logic        ok;
    fork
      begin
        for (int r = 0; r < 4; r++) begin
          entry_read(lane, entry, value, ok, 40);
          checks++;
          if (ok && value !== earlier && value !== later) begin
            fail($sformatf("%s: read %0d of the disabled lane gave [%s], expected [%s] or [%s]", what, r,
                           entry_text(value), entry_text(earlier), entry_text(later)));
          end
        end
      end
      begin
        idle(200);
        strobe_now(6'd0);
      end
    join
    idle(STROBE_GAP);
  endtask

  task automatic run_lane_enable();
    configure(3'b111);
    strobe(6'd0);

    // Frame 1, lane 1 disabled in its middle
    feed(HALF, 4'hF, 0, -1, 6'd0, -1, 6'd0);
    drain();
    reg_write(A_LANE_EN, 32'h5, "disable lane 1");
    strobe(6'd1);
    feed(HALF, 4'hF, 0, -1, 6'd0, -1, 6'd0);
    drain();
    strobe(6'd0);
    checkpoint("lane enable frame 1: lane 1 disabled mid-frame still counts the whole frame");

    // Frame 2, lane 1 off
    feed(HALF, 4'hF, 0, -1, 6'd0, -1, 6'd0);
    drain();
    strobe(6'd1);
    feed(HALF, 4'hF, 0, -1, 6'd0, -1, 6'd0);
    drain();
    bounded_reads(1, 0, seen[1][0], 64'h0, "frame start 3");
    checkpoint("lane enable frame 2: disabled lane 1 takes no update");

    // Frame 3, lane 1 enabled again in its middle
    feed(HALF, 4'hF, 0, -1, 6'd0, -1, 6'd0);
    drain();
    reg_write(A_LANE_EN, 32'h7, "enable lane 1");
    strobe(6'd1);
    feed(HALF, 4'hF, 0, -1, 6'd0, -1, 6'd0);
    drain();
    bounded_reads(1, 64, 64'h0, 64'h0, "frame start 4");
    checkpoint("lane enable frame 3: lane 1 still off until the frame start");

    // Frame 4, lane 1 from a cleared state
    feed(HALF, 4'hF, 0, -1, 6'd0, -1, 6'd0);
    drain();
    strobe(6'd1);
    feed(HALF, 4'hF, 0, -1, 6'd0, -1, 6'd0);
    drain();
    strobe(6'd0);
    checkpoint("lane enable frame 4: re-enabled lane 1 equals a cleared lane of the model");
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  localparam int DISCARD_SAMPLES = 96;
  localparam int SATURATE_SAMPLES = 2560;
  localparam int VIOLATION_CYCLES = 21;

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] data;
    logic [63:0] word;
    logic        ok;
    int          bad;

    checkpoint("registers after reset");

    // Read and write of every RW register
    bad = errors;
    for (int pass_number = 0; pass_number < 2; pass_number++) begin
      value = rand32();
      value = (pass_number == 0) ? value : ~value;
      reg_write(A_LANE_EN, value, "LANE_EN");
      reg_expect(A_LANE_EN, 32'hFFFF_FFFF, value & 32'h7, "LANE_EN read back");
      for (int l = 0; l < NUM_LANES; l++) begin
        reg_write(A_SHIFT + 16'(64 * l), value >> l, "SHIFT");
      end
      for (int l = 0; l < NUM_LANES; l++) begin
        reg_expect(A_SHIFT + 16'(64 * l), 32'hFFFF_FFFF, (value >> l) & 32'hF, "SHIFT read back");
      end
      for (int k = 0; k < NUM_LANES * NUM_BANDS; k++) begin
        reg_write(A_FREQ + 16'(64 * (k / 4) + 4 * (k % 4)), value ^ (32'h1234_5678 * k), "FREQ");
      end
      for (int k = 0; k < NUM_LANES * NUM_BANDS; k++) begin
        reg_expect(A_FREQ + 16'(64 * (k / 4) + 4 * (k % 4)), 32'hFFFF_FFFF, value ^ (32'h1234_5678 * k),
                   "FREQ read back");
      end
    end
    reg_write(A_LANE_EN, 32'h0, "LANE_EN");
    if (errors == bad) begin
      pass("registers: LANE_EN, SHIFT and FREQ of every lane and band read back");
    end

    // Error answers
    bad = errors;
    expect_error(1'b0, 16'h0020, "unmapped");
    expect_error(1'b1, 16'h0020, "unmapped");
    expect_error(1'b0, 16'h001C, "unmapped");
    expect_error(1'b0, 16'h0104, "unmapped");
    expect_error(1'b1, 16'h010C, "unmapped");
    expect_error(1'b0, 16'h0120, "unmapped");
    expect_error(1'b0, 16'h0200, "unmapped");
    expect_error(1'b0, 16'h0800, "unmapped");
    expect_error(1'b0, 16'h1800, "unmapped");
    expect_error(1'b0, 16'h0FFC, "unmapped");
    expect_error(1'b0, 16'(32'h1000 * (NUM_LANES + 1)), "unmapped");
    expect_error(1'b0, 16'hFFFC, "unmapped");
    expect_error(1'b0, 16'h0001, "unaligned");
    expect_error(1'b0, 16'h0006, "unaligned");
    expect_error(1'b1, 16'h0107, "unaligned");
    expect_error(1'b0, 16'h1002, "unaligned");
    expect_error(1'b1, 16'h0005, "unaligned");
    expect_error(1'b1, A_ID, "read-only");
    expect_error(1'b1, A_FRAME_COUNT, "read-only");
    expect_error(1'b1, A_DISCARD, "read-only");
    expect_error(1'b1, A_DISCARD + 16'd8, "read-only");
    expect_error(1'b1, 16'h1000, "read-only");
    expect_error(1'b1, 16'h2004, "read-only");
    expect_error(1'b1, 16'h37F8, "read-only");
    if (errors == bad) begin
      pass("registers: unmapped, unaligned and read-only accesses answer pslverr");
    end
    checkpoint("registers after the error accesses");

    // Updates before the first frame start are discarded and counted
    configure(3'b111);
    feed(DISCARD_SAMPLES, 4'hF, 0, -1, 6'd0, -1, 6'd0);
    drain();
    checkpoint("discard count before the first frame start");
    strobe(6'd0);
    strobe(6'd0);
    checkpoint("frames after the discarded updates are empty");

    // Saturation of the coherent sums, with a shift above 8 on lane 2
    reg_write(A_SHIFT, 32'h0, "SHIFT lane 0");
    reg_write(A_SHIFT + 16'd64, 32'h0, "SHIFT lane 1");
    reg_write(A_SHIFT + 16'd128, 32'hC, "SHIFT lane 2");
    feed(SATURATE_SAMPLES, 4'hF, 0, -1, 6'd0, -1, 6'd0);
    drain();
    strobe(6'd0);
    checkpoint("saturated sums and lane saturation flags");

    // The high word comes from the most recent low-word read of any entry
    entry_read(2, 3 * 64, word, ok, RING_BOUND);
    reg_read(entry_addr(0, 0), data, ok, "ENTRY_LO lane 0");
    reg_read(entry_addr(2, 3 * 64), data, ok, "ENTRY_LO lane 2");
    reg_read(entry_addr(0, 0) + 16'd4, data, ok, "ENTRY_HI of lane 0 after lane 2's low word");
    checks++;
    if (data !== word[63:32]) begin
      fail($sformatf("ENTRY_HI: returned 0x%08h, expected lane 2 band 3 high word 0x%08h", data, word[63:32]));
    end else begin
      pass("ENTRY_HI returns the word captured by the most recent ENTRY_LO read");
    end

    // Write one to clear
    reg_write(A_STATUS, 32'h0000_0100, "STATUS W1C bit 8");
    checkpoint("STATUS after clearing bit 8");
    reg_write(A_STATUS, 32'h0000_0000, "STATUS W1C nothing");
    checkpoint("STATUS after writing zero");
    reg_write(A_STATUS, 32'hFFFF_FFFF, "STATUS W1C all");
    checkpoint("STATUS after clearing all");

    // FIFO overflow flags, cleared one band at a time
    reg_write(A_SHIFT + 16'd128, config_mem[14], "SHIFT lane 2");
    play_pattern(0, VIOLATION_CYCLES);
    drain();
    checkpoint("FIFO overflow after 16 samples per band in 16 cycles");
    reg_write(A_STATUS, 32'h0000_0001, "STATUS W1C band 0");
    checkpoint("STATUS after clearing band 0");
    reg_write(A_STATUS, 32'h0000_0006, "STATUS W1C bands 1 and 2");
    checkpoint("STATUS after clearing bands 1 and 2");
    reg_write(A_STATUS, 32'h0000_0008, "STATUS W1C band 3");
    checkpoint("STATUS after clearing band 3");
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  localparam int SEGMENT = 128;

  // Ends with done set: pslverr, or OKAY with the expected data
  task automatic read_error_or(input logic [15:0] addr, input logic [31:0] expected, input string what,
                               output logic err);
    logic [31:0] data;
    logic        done;
    ring_access(1'b0, addr, 32'h0, data, err, done, RING_BOUND);
    checks++;
    if (!done) begin
      fail($sformatf("%s: read of 0x%04h got no pready", what, addr));
    end else if (!err && data !== expected) begin
      fail($sformatf("%s: read of 0x%04h answered OKAY with 0x%08h, expected 0x%08h", what, addr, data, expected));
    end
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [63:0] value;
    logic        ok;
    logic        err;
    logic        done;
    int          bad;
    logic [63:0] kept [NUM_LANES];

    checkpoint("resets: registers after both resets at their minimum length");

    configure(3'b111);
    strobe(6'd0);
    feed(SEGMENT, 4'hF, 0, -1, 6'd0, -1, 6'd0);
    drain();
    strobe(6'd0);
    checkpoint("resets: segment 1");
    for (int l = 0; l < NUM_LANES; l++) begin
      kept[l] = seen[l][64];
    end

    // Ring reset alone at 4 cycles, in mid-traffic and in a ring read
    bad = errors;
    fork
      feed(SEGMENT, 4'hF, 0, -1, 6'd0, -1, 6'd0);
      begin
        idle(rand_range(100, 600));
        fork
          ring_access(1'b0, A_FREQ + 16'd4, 32'h0, data, err, done, RING_BOUND);
          begin
            repeat (rand_range(0, 6)) ring_edge();
            ring_reset_async(4);
          end
        join
        checks++;
        if (done && !err && data !== config_mem[1]) begin
          fail($sformatf("ring reset: the read it cut answered OKAY with 0x%08h", data));
        end
        ring_access(1'b0, A_ID, 32'h0, data, err, done, RING_BOUND);
        checks++;
        if (!done || err || data !== ID_WORD) begin
          fail($sformatf("ring reset: first access after it: done %b pslverr %b data 0x%08h", done, err, data));
        end
        reg_expect(A_FREQ + 16'd4, 32'hFFFF_FFFF, config_mem[1], "ring reset: FREQ kept");
        reg_expect(A_LANE_EN, 32'hFFFF_FFFF, 32'h7, "ring reset: LANE_EN kept");
        for (int l = 0; l < NUM_LANES; l++) begin
          entry_read(l, 64, value, ok, RING_BOUND);
          checks++;
          if (value !== kept[l]) begin
            fail($sformatf("ring reset: lane %0d readable bin changed to [%s] from [%s]", l, entry_text(value),
                           entry_text(kept[l])));
          end
        end
      end
    join
    drain();
    strobe(6'd0);
    checkpoint("resets: segment 2, core kept working through the ring reset");
    if (errors == bad) begin
      pass("ring reset alone: ring answers at once after it, core and bins intact");
    end

    // Core reset alone in mid-traffic
    bad = errors;
    fork
      feed(SEGMENT, 4'hF, 0, -1, 6'd0, -1, 6'd0);
      begin
        idle(rand_range(100, 800));
        fork
          core_reset_async(16 + rand_range(0, 32));
          begin
            ring_access(1'b0, A_ID, 32'h0, data, err, done, RING_BOUND);
            checks++;
            if (!done || !err) begin
              fail($sformatf("core reset: access during it: done %b pslverr %b", done, err));
            end
          end
        join
        read_error_or(A_ID, ID_WORD, "core reset: first access after it", err);
        wait_ring_ready("core reset");
      end
    join
    drain();
    checkpoint("resets: registers and banks cleared by the core reset");
    if (errors == bad) begin
      pass("core reset alone: ring answered pslverr during it, registers and banks cleared");
    end

    // Discarded updates, then lanes from a cleared state
    configure(3'b111);
    feed(SEGMENT / 2, 4'hF, 0, -1, 6'd0, -1, 6'd0);
    drain();
    checkpoint("resets: discard counts before the first frame start");
    strobe(6'd0);
    feed(SEGMENT, 4'hF, 0, -1, 6'd0, -1, 6'd0);
    drain();
    strobe(6'd0);
    checkpoint("resets: segment 4 after the core reset equals cleared lanes");

    // Core reset at 16 cycles with lane 2 disabled
    reg_write(A_LANE_EN, 32'h3, "disable lane 2");
    strobe(6'd0);
    fork
      feed(SEGMENT, 4'hF, 0, -1, 6'd0, -1, 6'd0);
      begin
        idle(rand_range(100, 800));
        core_reset(16);
        wait_ring_ready("core reset of 16 cycles");
      end
    join
    drain();
    configure(3'b111);
    strobe(6'd0);
    feed(SEGMENT, 4'hF, 0, -1, 6'd0, -1, 6'd0);
    drain();
    strobe(6'd0);
    checkpoint("resets: segment 6 after a 16-cycle reset, lane 2 cleared though it was gated");

    // Both resets at their minimum length, in mid-traffic and a ring read
    bad = errors;
    fork
      feed(SEGMENT, 4'hF, 0, -1, 6'd0, -1, 6'd0);
      begin
        idle(rand_range(100, 800));
        fork
          ring_access(1'b0, A_FREQ + 16'd4, 32'h0, data, err, done, RING_BOUND);
          begin
            repeat (rand_range(0, 5)) ring_edge();
            fork
              core_reset_async(16);
              begin
                #(0.001 * rand_range(0, 30000));
                ring_reset_async(4);
              end
            join
          end
        join
        checks++;
        if (done && !err && data !== config_mem[1]) begin
          fail($sformatf("both resets: the read they cut answered OKAY with 0x%08h", data));
        end
        read_error_or(A_ID, ID_WORD, "both resets: first access after them", err);
        wait_ring_ready("both resets");
      end
    join
    drain();
    checkpoint("resets: registers after both resets together");
    configure(3'b111);
    strobe(6'd0);
    feed(SEGMENT, 4'hF, 0, -1, 6'd0, -1, 6'd0);
    drain();
    strobe(6'd0);
    checkpoint("resets: segment 8 after both resets");
    if (errors == bad) begin
      pass("both resets at minimum length: ring recovered, lanes cleared");
    end
  endtask

  // ==========================================================================
  // Run: reset_sweep
  // ==========================================================================

  task automatic run_reset_sweep();
    logic [31:0] data;
    logic [31:0] pattern;
    logic        err;
    logic        done;
    realtime     start;
    int          span;
    int          errors_seen;
    int          okays_seen;
    int          bad;

    reg_write(A_FREQ, 32'h1234_5678, "sweep setup");
    ring_edge();
    start = $realtime;
    reg_read(A_FREQ, data, done, "sweep setup");
    span = int'(($realtime - start) / period_ns) + 8;
    $display("reset sweep: a ring read spans %0d core cycles", span - 8);

    // Reads
    bad = errors;
    errors_seen = 0;
    okays_seen = 0;
    for (int offset = 0; offset < span; offset++) begin
      pattern = 32'hA500_0000 | 32'(offset);
      reg_write(A_FREQ, pattern, "sweep write");
      fork
        ring_access(1'b0, A_FREQ, 32'h0, data, err, done, RING_BOUND);
        begin
          ring_edge();
          idle(offset);
          core_reset(16);
        end
      join
      checks++;
      if (!done) begin
        fail($sformatf("reset sweep read, offset %0d: no pready", offset));
      end else if (!err && data !== pattern) begin
        fail($sformatf("reset sweep read, offset %0d: OKAY with 0x%08h, expected 0x%08h", offset, data, pattern));
      end
      if (err) begin
        errors_seen++;
      end else begin
        okays_seen++;
      end
      wait_ring_ready("reset sweep read");
      reg_expect(A_FREQ, 32'hFFFF_FFFF, 32'h0, "reset sweep read: FREQ after the reset");
    end
    $display("reset sweep read: %0d offsets ended pslverr, %0d OKAY", errors_seen, okays_seen);
    if (errors == bad) begin
      pass("reset sweep: every read ended OKAY with its data or with pslverr");
    end

    // Writes
    bad = errors;
    errors_seen = 0;
    okays_seen = 0;
    for (int offset = 0; offset < span; offset++) begin
      pattern = 32'h5A00_0000 | 32'(offset);
      fork
        ring_access(1'b1, A_FREQ + 16'd4, pattern, data, err, done, RING_BOUND);
        begin
          ring_edge();
          idle(offset);
          core_reset(16);
        end
      join
      checks++;
      if (!done) begin
        fail($sformatf("reset sweep write, offset %0d: no pready", offset));
      end
      wait_ring_ready("reset sweep write");
      reg_read(A_FREQ + 16'd4, data, done, "reset sweep write");
      checks++;
      if (!err && data !== 32'h0) begin
        fail($sformatf("reset sweep write, offset %0d: OKAY before the reset, yet FREQ holds 0x%08h after it",
                       offset, data));
      end else if (err && data !== 32'h0 && data !== pattern) begin
        fail($sformatf("reset sweep write, offset %0d: FREQ holds 0x%08h", offset, data));
      end
      if (err) begin
        errors_seen++;
      end else begin
        okays_seen++;
      end
      reg_write(A_FREQ + 16'd4, ~pattern, "reset sweep write: next write");
      reg_expect(A_FREQ + 16'd4, 32'hFFFF_FFFF, ~pattern, "reset sweep write: next write takes effect");
    end
    $display("reset sweep write: %0d offsets ended pslverr, %0d OKAY", errors_seen, okays_seen);
    if (errors == bad) begin
      pass("reset sweep: every write ended OKAY or pslverr, and the ring kept working");
    end
  endtask

  // ==========================================================================
  // Run: close_frames
  // ==========================================================================

  // Two frame starts closer than the strobe spacing allows, placed around
  // the last update of a group. Each lane's update is classed against the
  // two frame starts by its own probed edge, and both banks must equal the
  // model for that order: an update between or after them lands at bin 0,
  // and one that read its bank before both is lost with that bank.
  localparam int CLOSE_PROBES = 9;
  localparam int CLOSE_GROUPS = 12;
  localparam int CLOSE_BIN    = 5;
  localparam int CLOSE_OFFSET [CLOSE_GROUPS] = '{-2, -1, -1, 0, 0, 0, 1, 1, 2, 3, -3, 4};
  localparam int CLOSE_GAP    [CLOSE_GROUPS] = '{ 1,  1,  2, 1, 2, 3, 1, 2, 1, 1,  2, 1};

  // The frame start that disables the lanes swept across the group's last
  // output. The output lands in the ending frame, in the frame that the
  // swap starts, or is masked, and the lanes enabled at the next frame start
  // take no update from the state that the gate froze.
  localparam int DISABLE_TRIALS = 20;
  localparam int DISABLE_BIN    = 7;

  task automatic lane_disable_sweep(input int edge_at);
    logic [63:0] ending [NUM_LANES];
    logic [63:0] middle_zero [NUM_LANES];
    logic [63:0] middle_bin [NUM_LANES];
    logic [63:0] last_zero [NUM_LANES];
    logic        ok;
    int          delay;
    int          index;
    int          bad;
    string       outcomes [NUM_LANES];

    bad = errors;
    for (int l = 0; l < NUM_LANES; l++) begin
      outcomes[l] = "";
    end
    for (int t = 0; t < DISABLE_TRIALS; t++) begin
      delay = edge_at - DISABLE_TRIALS + 2 + t;
      reg_write(A_LANE_EN, 32'h0, "disable sweep: LANE_EN off");
      strobe(6'(DISABLE_BIN));
      feed(GROUP_SIZE, 4'b0001, 1, -1, 6'd0, -1, 6'd0);
      idle(delay);
      strobe_now(6'd0);
      idle(100);
      for (int l = 0; l < NUM_LANES; l++) begin
        entry_read(l, DISABLE_BIN, ending[l], ok, RING_BOUND);
      end
      reg_write(A_LANE_EN, 32'h7, "disable sweep: LANE_EN on");
      strobe(6'd0);
      idle(100);
      for (int l = 0; l < NUM_LANES; l++) begin
        entry_read(l, 0, middle_zero[l], ok, RING_BOUND);
        entry_read(l, DISABLE_BIN, middle_bin[l], ok, RING_BOUND);
      end
      strobe(6'd0);
      for (int l = 0; l < NUM_LANES; l++) begin
        entry_read(l, 0, last_zero[l], ok, RING_BOUND);
        index = (CLOSE_PROBES * NUM_LANES * 3) + (CLOSE_GROUPS * NUM_LANES * 12) + (t * NUM_LANES + l) * 3;
        checks++;
        if (middle_bin[l] === 64'h0 && last_zero[l] === 64'h0 && ending[l] === swap_mem[index] &&
            middle_zero[l] === 64'h0) begin
          outcomes[l] = {outcomes[l], "o"};
        end else if (middle_bin[l] === 64'h0 && last_zero[l] === 64'h0 && ending[l] === swap_mem[index + 1] &&
                     middle_zero[l] === swap_mem[index + 2]) begin
          outcomes[l] = {outcomes[l], "n"};
        end else if (middle_bin[l] === 64'h0 && last_zero[l] === 64'h0 && ending[l] === swap_mem[index + 1] &&
                     middle_zero[l] === 64'h0) begin
          outcomes[l] = {outcomes[l], "m"};
        end else begin
          outcomes[l] = {outcomes[l], "!"};
          fail($sformatf("disable sweep trial %0d lane %0d, frame start %0d cycles after the last sample: ending frame [%s], next frame bin 0 [%s] bin %0d [%s], frame after enable bin 0 [%s]",
                         t, l, delay, entry_text(ending[l]), entry_text(middle_zero[l]), DISABLE_BIN,
                         entry_text(middle_bin[l]), entry_text(last_zero[l])));
          $display("  model: both updates [%s], first [%s], second [%s]", entry_text(swap_mem[index]),
                   entry_text(swap_mem[index + 1]), entry_text(swap_mem[index + 2]));
        end
      end
    end
    // A later frame start never leaves less of the output
    for (int l = 0; l < NUM_LANES; l++) begin
      $display("disable sweep lane %0d: last output in the ending frame (o), the next (n) or masked (m): %s", l,
               outcomes[l]);
      checks++;
      for (int t = 1; t < DISABLE_TRIALS; t++) begin
        if ((outcomes[l][t - 1] == "n" && outcomes[l][t] == "m") || (outcomes[l][t - 1] == "o" && outcomes[l][t] != "o")) begin
          fail($sformatf("disable sweep lane %0d: outcomes %s go back as the frame start moves later", l, outcomes[l]));
          break;
        end
      end
    end
    if (errors == bad) begin
      pass("disable sweep: an output in flight at the disabling frame start lands in one frame or is masked, and the enabled lanes start clean");
    end
  endtask

  task automatic run_close_frames();
    logic [63:0] first_bin;
    logic [63:0] second_bin;
    logic [63:0] value [NUM_LANES][4];
    logic [63:0] probe;
    logic        ok;
    int          low;
    int          high;
    int          middle;
    int          result;
    int          moved_max [NUM_LANES];
    int          stayed_min [NUM_LANES];
    int          edge_at [NUM_LANES];
    int          first;
    int          second;
    int          order;
    int          index;
    int          found;
    int          bad;
    bit          same;
    string       order_name [3];
    string       verdict;

    order_name[0] = "before both frame starts";
    order_name[1] = "between the frame starts";
    order_name[2] = "after both frame starts";

    configure(3'b111);
    strobe(6'd0);

    // Probes on lane 0 pick the delays, every lane is classed at each
    bad = errors;
    for (int l = 0; l < NUM_LANES; l++) begin
      moved_max[l] = -1;
      stayed_min[l] = 512;
    end
    low = 0;
    high = 512;
    for (int p = 0; p < CLOSE_PROBES; p++) begin
      middle = (low + high) / 2;
      swap_group(6'd1, 6'd2, middle, 1'b0, 0, 0, 0, -1, probe, ok);
      strobe(6'd0);
      for (int l = 0; l < NUM_LANES; l++) begin
        entry_read(l, 1, first_bin, ok, RING_BOUND);
        entry_read(l, 2, second_bin, ok, RING_BOUND);
        result = pair_class(p, l, first_bin, second_bin, "close frames probe");
        if (result == 1 && middle < stayed_min[l]) begin
          stayed_min[l] = middle;
        end else if (result == 0 && middle > moved_max[l]) begin
          moved_max[l] = middle;
        end
        if (l == 0 && result == 1) begin
          high = middle;
        end else if (l == 0) begin
          low = middle;
        end
      end
    end
    for (int l = 0; l < NUM_LANES; l++) begin
      edge_at[l] = stayed_min[l];
      checks++;
      if (stayed_min[l] != moved_max[l] + 1) begin
        fail($sformatf("close frames: lane %0d probes leave its update edge between %0d and %0d", l,
                       moved_max[l], stayed_min[l]));
      end else if (edge_at[l] != UPDATE_EDGE) begin
        fail($sformatf("close frames: lane %0d update edge is %0d cycles after the last sample, expected %0d", l,
                       edge_at[l], UPDATE_EDGE));
      end
      $display("close frames: lane %0d update edge %0d cycles after the last sample", l, edge_at[l]);
    end

    // Frame start pairs around the update
    for (int g = 0; g < CLOSE_GROUPS; g++) begin
      first = edge_at[0] + CLOSE_OFFSET[g];
      second = first + CLOSE_GAP[g];
      strobe(6'(CLOSE_BIN));
      feed(GROUP_SIZE, 4'b0001, 1, -1, 6'd0, -1, 6'd0);
      idle(first);
      strobe_now(6'd0);
      idle(CLOSE_GAP[g] - 1);
      strobe_now(6'd0);
      drain();
      for (int l = 0; l < NUM_LANES; l++) begin
        entry_read(l, CLOSE_BIN, value[l][0], ok, RING_BOUND);
        entry_read(l, 0, value[l][1], ok, RING_BOUND);
      end
      strobe(6'd0);
      for (int l = 0; l < NUM_LANES; l++) begin
        entry_read(l, CLOSE_BIN, value[l][2], ok, RING_BOUND);
        entry_read(l, 0, value[l][3], ok, RING_BOUND);
      end
      for (int l = 0; l < NUM_LANES; l++) begin
        order = (first >= edge_at[l]) ? 0 : (second >= edge_at[l]) ? 1 : 2;
        found = -1;
        for (int o = 2; o >= 0; o--) begin
          index = CLOSE_PROBES * NUM_LANES * 3 + ((g * NUM_LANES + l) * 3 + o) * 4;
          same = 1'b1;
          for (int w = 0; w < 4; w++) begin
            same &= (value[l][w] === swap_mem[index + w]);
          end
          if (same) begin
            found = o;
          end
        end
        index = CLOSE_PROBES * NUM_LANES * 3 + ((g * NUM_LANES + l) * 3 + order) * 4;
        checks++;
        if (found != order) begin
          verdict = (found < 0) ? "they match no order of the model" : {"they match the update ", order_name[found]};
          fail($sformatf("close frames group %0d lane %0d: frame starts at %0d and %0d, update edge %0d, expected the update %s, %s",
                         g, l, first, second, edge_at[l], order_name[order], verdict));
          $display("  readable after the pair: bin %0d [%s] bin 0 [%s], model [%s] [%s]", CLOSE_BIN,
                   entry_text(value[l][0]), entry_text(value[l][1]), entry_text(swap_mem[index]),
                   entry_text(swap_mem[index + 1]));
          $display("  readable one frame later: bin %0d [%s] bin 0 [%s], model [%s] [%s]", CLOSE_BIN,
                   entry_text(value[l][2]), entry_text(value[l][3]), entry_text(swap_mem[index + 2]),
                   entry_text(swap_mem[index + 3]));
        end
      end
      $display("close frames group %0d: frame starts %0d and %0d cycles after the last sample", g, first, second);
    end
    lane_disable_sweep(edge_at[0]);
    checkpoint("close frames: frame counter counts every frame start, STATUS clear");
    if (errors == bad) begin
      pass("close frames: both banks equal the model's order of update and frame starts, and an update whose bank two frame starts cleared is lost");
    end
  endtask

  // ==========================================================================
  // Run: full_bin
  // ==========================================================================

  localparam int FULL_UPDATES   = 1030;
  localparam int OVERFLOW_LINES = 21;
  localparam int W1C_TRIALS     = 28;

  // One FIFO overflow event of band 0, moved one core cycle a trial across
  // a write of one to its STATUS bit. An event before the write is cleared,
  // one in its cycle or later stays.
  task automatic w1c_sweep();
    logic [31:0] status;
    logic        ok;
    int          saved [4];
    int          threshold;
    int          bad;
    bit          ordered;
    string       outcomes;

    bad = errors;
    saved = stream_ptr;
    play_pattern(0, OVERFLOW_LINES);
    idle(40);
    reg_expect(A_STATUS, STATUS_MASK, 32'h0000_0001, "W1C sweep: the pattern alone");
    reg_write(A_STATUS, 32'h0000_000F, "W1C sweep: clear");

    threshold = -1;
    ordered = 1'b1;
    outcomes = "";
    for (int k = 0; k < W1C_TRIALS; k++) begin
      fork
        begin
          ring_edge();
          reg_write(A_STATUS, 32'h0000_0001, "W1C sweep: write one to bit 0");
        end
        begin
          ring_edge();
          idle(k);
          play_pattern(0, OVERFLOW_LINES);
        end
      join
      idle(40);
      reg_read(A_STATUS, status, ok, "W1C sweep");
      checks++;
      if ((status & STATUS_MASK & ~32'h1) != 32'h0) begin
        fail($sformatf("W1C sweep trial %0d: STATUS 0x%08h has a flag other than band 0", k, status));
      end
      if (status[0] && threshold < 0) begin
        threshold = k;
      end else if (!status[0] && threshold >= 0) begin
        ordered = 1'b0;
      end
      outcomes = {outcomes, status[0] ? "s" : "c"};
      reg_write(A_STATUS, 32'h0000_000F, "W1C sweep: clear");
    end
    $display("W1C sweep: band 0 flag by event offset %s", outcomes);
    checks++;
    if (threshold <= 0 || !ordered) begin
      fail($sformatf("W1C sweep: flags %s are not cleared before the write and kept from it on", outcomes));
    end
    stream_ptr = saved;
    if (errors == bad) begin
      pass("W1C sweep: an overflow event before the write is cleared, one from the write's cycle on stays");
    end
  endtask

  task automatic run_full_bin();
    // Core reset with the reset synchronizers bypassed by scan_mode
    configure(3'b111);
    core_edge();
    scan_mode <= 1'b1;
    core_reset(16);
    idle(40);
    scan_mode <= 1'b0;
    wait_ring_ready("core reset in scan mode");
    checkpoint("full bin: registers after a core reset in scan mode");

    w1c_sweep();

    // Bands 0 and 3 at 8 samples in 64 cycles, past 1023 updates in bin 0
    configure(3'b111);
    strobe(6'd0);
    rate_step = RATE_ONE / 8;
    feed(FULL_UPDATES * 32, 4'b1001, 0, -1, 6'd0, -1, 6'd0);
    rate_step = longint'($floor(period_ns * 1000.0 + 0.5)) * 64'd12288;
    drain();
    strobe(6'd1);
    feed(GROUP_SIZE, 4'b1001, 0, -1, 6'd0, -1, 6'd0);
    drain();
    strobe(6'd0);
    checkpoint("full bin: count stops at 1023, later updates dropped with the saturation flag, bin 1 normal");
    reg_write(A_STATUS, 32'h0000_0700, "full bin: clear the saturation flags");
    checkpoint("full bin: saturation flags cleared");
  endtask

  // ==========================================================================
  // Run: overload
  // ==========================================================================

  localparam int OVERLOAD_LINES = 5 + 2048;

  task automatic run_overload();
    configure(3'b111);
    strobe(6'd0);

    // Every band valid in every cycle for a whole frame. The MAC queue's
    // assertion stops the simulation with an error on an overflow, so it is
    // off until the queues have drained. Verilator takes $assertoff for
    // every assertion, whatever the scope.
    $assertoff(0, dut);
    play_pattern(0, OVERLOAD_LINES);
    drain();
    $asserton(0, dut);
    strobe(6'd0);
    checkpoint("overload frame: entries without the dropped outputs, FIFO and queue flags set");

    // Queue flags cleared one lane, then two
    reg_write(A_STATUS, 32'h0001_0000, "overload: clear the lane 0 queue flag");
    checkpoint("overload: lane 0 queue flag cleared");
    reg_write(A_STATUS, 32'h0006_0000, "overload: clear the lane 1 and 2 queue flags");
    checkpoint("overload: lane 1 and 2 queue flags cleared");
    reg_write(A_STATUS, 32'h0000_000F, "overload: clear the FIFO flags");
    checkpoint("overload: FIFO flags cleared");

    // Next frame within the contract
    feed(HALF, 4'hF, 0, -1, 6'd0, -1, 6'd0);
    drain();
    strobe(6'd0);
    checkpoint("overload recovery: the next frame equals the model, no flag");
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  task automatic load_cases();
    string prefix;
    $readmemh({CASES, "stimulus.hex"}, stim_mem);
    $readmemh({CASES, "config.hex"}, config_mem);
    prefix = {CASES, test_name};
    if (test_name == "workload") begin
      $readmemh({prefix, "_updates.hex"}, update_mem);
    end
    if (test_name == "burst" || test_name == "registers" || test_name == "full_bin" || test_name == "overload") begin
      $readmemh({prefix, "_pattern.hex"}, pattern_mem);
    end
    if (test_name == "swap" || test_name == "close_frames") begin
      $readmemh({prefix, "_groups.hex"}, swap_mem);
    end
    if (test_name != "swap" && test_name != "reset_sweep") begin
      $readmemh({prefix, "_expect.hex"}, expect_mem);
    end
  endtask

  initial begin : main
    int      core_cycles;
    int      ring_cycles;
    realtime watchdog_ns;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_low = period_ns - core_high;
    rate_step = longint'($floor(period_ns * 1000.0 + 0.5)) * 64'd12288;
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    bus_rng = 64'hD1B5_4A32_D192_ED03 ^ 64'(seed);
    for (int b = 0; b < NUM_BANDS; b++) begin
      stream_ptr[b] = 0;
    end
    for (int l = 0; l < NUM_LANES; l++) begin
      for (int e = 0; e < 256; e++) begin
        seen[l][e] = '0;
      end
    end
    strobe_time[0] = 0.0;
    strobe_time[1] = 0.0;
    $display("imd_tb: test %s seed %0d core period %0.3f ns", test_name, seed, period_ns);
    load_cases();

    // Runs of a few updates a bin keep every LSB of the sums
    if (test_name == "burst" || test_name == "swap" || test_name == "lane_enable" || test_name == "resets" ||
        test_name == "close_frames" || test_name == "overload") begin
      shift_base = 16;
    end

    case (test_name)
      "workload":    watchdog_ns = 400_000.0;
      "reset_sweep": watchdog_ns = 400_000.0;
      "full_bin":    watchdog_ns = 700_000.0;
      default:       watchdog_ns = 300_000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL watchdog: test %s still running at %0.1f ns", test_name, $realtime);
        $finish;
      end
    join_none

    // Both resets asserted from time zero; the resets run releases them at
    // their minimum lengths with random offsets
    if (test_name == "resets") begin
      core_cycles = 16;
      ring_cycles = 4;
    end else begin
      core_cycles = 24;
      ring_cycles = 6;
    end
    fork
      begin
        repeat (core_cycles) core_edge();
        #(0.001 * rand_range(1, 900));
        core_rst_n = 1'b1;
      end
      begin
        #(0.001 * rand_range(0, 20000));
        repeat (ring_cycles) ring_edge();
        #(0.001 * rand_range(1, 9900));
        ring_rst_n = 1'b1;
      end
    join
    wait_ring_ready("initial reset");

    case (test_name)
      "workload":    run_workload();
      "burst":       run_burst();
      "swap":        run_swap();
      "lane_enable": run_lane_enable();
      "registers":   run_registers();
      "resets":      run_resets();
      "reset_sweep": run_reset_sweep();
      "close_frames": run_close_frames();
      "full_bin":    run_full_bin();
      "overload":    run_overload();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    idle(20);
    checks++;
    if (bus_compares < 100) begin
      fail($sformatf("transmit bus: only %0d cycles compared", bus_compares));
    end else if (bus_errors == 0) begin
      pass($sformatf("transmit bus: %0d cycles, exit equals entry two bus cycles later", bus_compares));
    end
    $display("imd_tb: %0d checks, %0d failed, %0.1f ns simulated", checks, errors, $realtime);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", errors);
    end
    $finish;
  end

endmodule
