// ============================================================================
// lockstep_top.sv  A release and the working RTL compared at the ports
// ============================================================================
`ifndef LOCKSTEP_RELEASE_TOP
`define LOCKSTEP_RELEASE_TOP rel10_imd_top
`endif

module lockstep_top
  import imd_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic [NUM_BANDS-1:0]       rx_valid,
  input  logic [NUM_BANDS*RX_W-1:0]  rx_i,
  input  logic [NUM_BANDS*RX_W-1:0]  rx_q,
  input  logic [5:0]                 frm_bin,
  input  logic                       frm_strobe,
  input  logic                       bus_clk,
  input  logic [255:0]               txb_in_data,
  input  logic                       txb_in_valid,
  output logic [255:0]               txb_out_data,
  output logic                       txb_out_valid,
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,
  input  logic                       ring_psel,
  input  logic                       ring_penable,
  input  logic                       ring_pwrite,
  input  logic [15:0]                ring_paddr,
  input  logic [31:0]                ring_pwdata,
  output logic [31:0]                ring_prdata,
  output logic                       ring_pready,
  output logic                       ring_pslverr,
  input  logic                       scan_en,
  input  logic                       scan_mode,
  input  logic [7:0]                 scan_in,
  output logic [7:0]                 scan_out
);

  // ==========================================================================
  // Both copies on the same inputs
  // ==========================================================================

  logic [255:0] working_txb_out_data;
  logic         working_txb_out_valid;
  logic [31:0]  working_ring_prdata;
  logic         working_ring_pready;
  logic         working_ring_pslverr;
  logic [7:0]   working_scan_out;

  logic [255:0] release_txb_out_data;
  logic         release_txb_out_valid;
  logic [31:0]  release_ring_prdata;
  logic         release_ring_pready;
  logic         release_ring_pslverr;
  logic [7:0]   release_scan_out;

  imd_top_current u_current (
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
    .txb_out_data  (working_txb_out_data),
    .txb_out_valid (working_txb_out_valid),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_psel     (ring_psel),
    .ring_penable  (ring_penable),
    .ring_pwrite   (ring_pwrite),
    .ring_paddr    (ring_paddr),
    .ring_pwdata   (ring_pwdata),
    .ring_prdata   (working_ring_prdata),
    .ring_pready   (working_ring_pready),
    .ring_pslverr  (working_ring_pslverr),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (working_scan_out)
  );

  `LOCKSTEP_RELEASE_TOP u_release (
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
    .txb_out_data  (release_txb_out_data),
    .txb_out_valid (release_txb_out_valid),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_psel     (ring_psel),
    .ring_penable  (ring_penable),
    .ring_pwrite   (ring_pwrite),
    .ring_paddr    (ring_paddr),
    .ring_pwdata   (ring_pwdata),
    .ring_prdata   (release_ring_prdata),
    .ring_pready   (release_ring_pready),
    .ring_pslverr  (release_ring_pslverr),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (release_scan_out)
  );

  // Ports seen by the testbench and the random driver
  // In the release 1.3 comparison the release's outputs drive the ports, so
  // the released testbench judges the answers that it was written for and
  // no stimulus follows a difference that the comparison masks.
`ifdef LOCKSTEP_R13
  assign txb_out_data  = release_txb_out_data;
  assign txb_out_valid = release_txb_out_valid;
  assign ring_prdata   = release_ring_prdata;
  assign ring_pready   = release_ring_pready;
  assign ring_pslverr  = release_ring_pslverr;
  assign scan_out      = release_scan_out;
`else
  assign txb_out_data  = working_txb_out_data;
  assign txb_out_valid = working_txb_out_valid;
  assign ring_prdata   = working_ring_prdata;
  assign ring_pready   = working_ring_pready;
  assign ring_pslverr  = working_ring_pslverr;
  assign scan_out      = working_scan_out;
`endif

  // ==========================================================================
  // Register addresses
  // ==========================================================================

  localparam logic [15:0] A_LANE_EN   = 16'h0004;
  localparam logic [15:0] A_STATUS    = 16'h000C;
  localparam logic [15:0] A_REVISION  = 16'h0020;
  localparam logic [15:0] A_SHIFT     = 16'h0100;
  localparam logic [15:0] A_FREQ      = 16'h0110;

  // ==========================================================================
  // Counts
  // ==========================================================================

  longint unsigned core_cycles             = 0;
  longint unsigned bus_cycles              = 0;
  longint unsigned ring_cycles             = 0;
  longint unsigned edges                   = 0;
  longint unsigned ring_reads              = 0;
  longint unsigned ring_writes             = 0;
  longint unsigned ring_errors             = 0;
  longint unsigned entry_reads             = 0;
  longint unsigned entry_data              = 0;
  longint unsigned swap_reads              = 0;
  longint unsigned lane_disables           = 0;
  longint unsigned lane_enables            = 0;
  longint unsigned freq_writes             = 0;
  longint unsigned shift_writes            = 0;
  longint unsigned status_clears           = 0;
  longint unsigned fifo_flags              = 0;
  longint unsigned queue_flags             = 0;
  longint unsigned rx_samples              = 0;
  longint unsigned above_contract          = 0;
  longint unsigned frame_starts            = 0;
  longint unsigned bin_strobes             = 0;
  longint unsigned core_resets             = 0;
  longint unsigned ring_resets             = 0;
  longint unsigned both_resets             = 0;
  longint unsigned core_resets_in_transfer = 0;
  longint unsigned ring_resets_in_transfer = 0;
  int              core_reset_min          = 0;
  int              core_reset_max          = 0;
  int              ring_reset_min          = 0;
  int              ring_reset_max          = 0;
`ifdef LOCKSTEP_R13
  longint unsigned masked_edges            = 0;
  longint unsigned status_reads            = 0;
  longint unsigned flag_reads              = 0;
  longint unsigned revision_reads          = 0;
  longint unsigned revision_writes         = 0;
`endif

  // Each group is formatted alone, because the simulator's constant folding
  // of one long concatenated format string takes minutes.
  function automatic string summary();
    string text;
    text = $sformatf("LOCKSTEP SUMMARY core_cycles=%0d bus_cycles=%0d ring_cycles=%0d edges=%0d",
                     core_cycles, bus_cycles, ring_cycles, edges);
    text = {text, $sformatf(" ring_reads=%0d entry_reads=%0d entry_data=%0d swap_reads=%0d",
                            ring_reads, entry_reads, entry_data, swap_reads)};
    text = {text, $sformatf(" ring_writes=%0d ring_errors=%0d lane_disables=%0d lane_enables=%0d",
                            ring_writes, ring_errors, lane_disables, lane_enables)};
    text = {text, $sformatf(" freq_writes=%0d shift_writes=%0d status_clears=%0d",
                            freq_writes, shift_writes, status_clears)};
    text = {text, $sformatf(" rx_samples=%0d above_contract=%0d fifo_flags=%0d queue_flags=%0d",
                            rx_samples, above_contract, fifo_flags, queue_flags)};
    text = {text, $sformatf(" frame_starts=%0d bin_strobes=%0d", frame_starts, bin_strobes)};
    text = {text, $sformatf(" core_resets=%0d core_reset_min=%0d core_reset_max=%0d",
                            core_resets, core_reset_min, core_reset_max)};
    text = {text, $sformatf(" ring_resets=%0d ring_reset_min=%0d ring_reset_max=%0d",
                            ring_resets, ring_reset_min, ring_reset_max)};
    text = {text, $sformatf(" both_resets=%0d core_resets_in_transfer=%0d ring_resets_in_transfer=%0d",
                            both_resets, core_resets_in_transfer, ring_resets_in_transfer)};
`ifdef LOCKSTEP_R13
    text = {text, $sformatf(" masked_edges=%0d status_reads=%0d flag_reads=%0d revision_reads=%0d revision_writes=%0d",
                            masked_edges, status_reads, flag_reads, revision_reads, revision_writes)};
`endif
    return text;
  endfunction

  final begin
    $display("%s", summary());
  end

  // ==========================================================================
  // Comparison at every clock edge
  // ==========================================================================

  // Each edge compares the values that both copies held up to it, that is
  // before the registers behind the ports take the edge.
  task automatic differ(input string port, input string clock_edge, input string working, input string release_value);
    $display("LOCKSTEP MISMATCH %s at %s, core cycle %0d, bus cycle %0d, ring cycle %0d, %0.3f ns: working %s, release %s",
             port, clock_edge, core_cycles, bus_cycles, ring_cycles, $realtime, working, release_value);
    $display("%s", summary());
    $fatal(1, "lockstep: outputs differ");
  endtask

  task automatic compare(input string clock_edge);
`ifdef LOCKSTEP_R13
    logic [31:0] data_mask;
    logic        error_mask;
    string       masked;
`endif
    edges++;
`ifdef LOCKSTEP_R13
    // Answers of release 1.3 that release 1.2 cannot give
    // The answer stands on ring_prdata and ring_pslverr only while both
    // copies hold ring_pready, and the master holds the access on the ports
    // until the rising ring_clk edge that completes it.
    data_mask  = '1;
    error_mask = 1'b1;
    masked     = "";
    if (ring_psel && ring_penable && !ring_pwrite && working_ring_pready && release_ring_pready) begin
      if (ring_paddr == A_STATUS) begin
        data_mask[24] = 1'b0;
        masked        = " (STATUS read, bit 24 masked)";
      end
      if (ring_paddr == A_REVISION) begin
        data_mask  = '0;
        error_mask = 1'b0;
        masked     = " (REVISION read, masked)";
      end
    end
    if (masked != "") begin
      masked_edges++;
    end
    if ((working_ring_prdata & data_mask) !== (release_ring_prdata & data_mask)) begin
      differ({"ring_prdata", masked}, clock_edge, $sformatf("%08h", working_ring_prdata),
             $sformatf("%08h", release_ring_prdata));
    end
    if (working_ring_pready !== release_ring_pready) begin
      differ("ring_pready", clock_edge, $sformatf("%b", working_ring_pready), $sformatf("%b", release_ring_pready));
    end
    if ((working_ring_pslverr & error_mask) !== (release_ring_pslverr & error_mask)) begin
      differ({"ring_pslverr", masked}, clock_edge, $sformatf("%b", working_ring_pslverr),
             $sformatf("%b", release_ring_pslverr));
    end
`else
    if (working_ring_prdata !== release_ring_prdata) begin
      differ("ring_prdata", clock_edge, $sformatf("%08h", working_ring_prdata), $sformatf("%08h", release_ring_prdata));
    end
    if (working_ring_pready !== release_ring_pready) begin
      differ("ring_pready", clock_edge, $sformatf("%b", working_ring_pready), $sformatf("%b", release_ring_pready));
    end
    if (working_ring_pslverr !== release_ring_pslverr) begin
      differ("ring_pslverr", clock_edge, $sformatf("%b", working_ring_pslverr), $sformatf("%b", release_ring_pslverr));
    end
`endif
    if (working_txb_out_data !== release_txb_out_data) begin
      differ("txb_out_data", clock_edge, $sformatf("%064h", working_txb_out_data),
             $sformatf("%064h", release_txb_out_data));
    end
    if (working_txb_out_valid !== release_txb_out_valid) begin
      differ("txb_out_valid", clock_edge, $sformatf("%b", working_txb_out_valid), $sformatf("%b", release_txb_out_valid));
    end
    if (working_scan_out !== release_scan_out) begin
      differ("scan_out", clock_edge, $sformatf("%b", working_scan_out), $sformatf("%b", release_scan_out));
    end
  endtask

  always @(posedge core_clk) begin
    compare("posedge core_clk");
    core_cycles++;
  end

  always @(negedge core_clk) begin
    compare("negedge core_clk");
  end

  always @(posedge bus_clk) begin
    compare("posedge bus_clk");
    bus_cycles++;
  end

  always @(negedge bus_clk) begin
    compare("negedge bus_clk");
  end

  always @(posedge ring_clk) begin
    compare("posedge ring_clk");
    ring_cycles++;
  end

  always @(negedge ring_clk) begin
    compare("negedge ring_clk");
  end

  // ==========================================================================
  // Ring transfers seen at the ports
  // ==========================================================================

  logic [NUM_LANES-1:0] lane_written = '0;

  function automatic bit is_entry(input logic [15:0] addr);
    return addr >= 16'h1000 && addr < 16'(32'h1000 * (NUM_LANES + 1)) && addr[11] == 1'b0;
  endfunction

  function automatic bit is_lane_register(input logic [15:0] addr, input logic [15:0] base, input int count);
    for (int l = 0; l < NUM_LANES; l++) begin
      for (int k = 0; k < count; k++) begin
        if (addr == base + 16'(64 * l + 4 * k)) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  always @(posedge ring_clk) begin
    if (!core_rst_n) begin
      lane_written <= '0;
    end
    if (ring_rst_n && ring_psel && ring_penable && ring_pready) begin
      if (ring_pslverr) begin
        ring_errors++;
      end
      if (!ring_pwrite) begin
        ring_reads++;
        if (!ring_pslverr && is_entry(ring_paddr) && !ring_paddr[2]) begin
          entry_reads++;
          if (ring_prdata != 32'h0) begin
            entry_data++;
          end
        end
`ifdef LOCKSTEP_R13
        if (ring_paddr == A_STATUS) begin
          status_reads++;
          if (working_ring_prdata[24] && !release_ring_prdata[24]) begin
            flag_reads++;
          end
        end
        if (ring_paddr == A_REVISION) begin
          revision_reads++;
        end
`endif
        if (!ring_pslverr && ring_paddr == A_STATUS) begin
          if (ring_prdata[3:0] != 4'h0) begin
            fifo_flags++;
          end
          if (ring_prdata[16 +: NUM_LANES] != '0) begin
            queue_flags++;
          end
        end
      end else begin
        ring_writes++;
`ifdef LOCKSTEP_R13
        if (ring_paddr == A_REVISION) begin
          revision_writes++;
        end
`endif
        if (!ring_pslverr && ring_paddr == A_LANE_EN) begin
          lane_disables += $countones(lane_written & ~ring_pwdata[NUM_LANES-1:0]);
          lane_enables  += $countones(~lane_written & ring_pwdata[NUM_LANES-1:0]);
          lane_written  <= ring_pwdata[NUM_LANES-1:0];
        end
        if (!ring_pslverr && is_lane_register(ring_paddr, A_FREQ, NUM_BANDS)) begin
          freq_writes++;
        end
        if (!ring_pslverr && is_lane_register(ring_paddr, A_SHIFT, 1)) begin
          shift_writes++;
        end
        if (!ring_pslverr && ring_paddr == A_STATUS && ring_pwdata != 32'h0) begin
          status_clears++;
        end
      end
    end
  end

  // ==========================================================================
  // Samples, strobes and frame starts seen at the ports
  // ==========================================================================

  // A band is above the contract in a cycle whose last 64 cycles hold more
  // than 8 of its samples.
  logic [63:0] band_history [NUM_BANDS];

  initial begin
    for (int b = 0; b < NUM_BANDS; b++) begin
      band_history[b] = '0;
    end
  end

  always @(posedge core_clk) begin
    bit over;
    over = 1'b0;
    for (int b = 0; b < NUM_BANDS; b++) begin
      band_history[b] = {band_history[b][62:0], rx_valid[b]};
      over |= $countones(band_history[b]) > 8;
    end
    rx_samples += $countones(rx_valid);
    above_contract += over ? 1 : 0;
    if (frm_strobe && frm_bin == 6'd0) begin
      frame_starts++;
      if (ring_psel && is_entry(ring_paddr)) begin
        swap_reads++;
      end
    end else if (frm_strobe) begin
      bin_strobes++;
    end
  end

  // ==========================================================================
  // Resets seen at the ports
  // ==========================================================================

  // The resets that hold both inputs from time zero are not counted, nor is
  // their length.
  int core_reset_edges = 0;
  int ring_reset_edges = 0;
  bit core_counted     = 1'b0;
  bit ring_counted     = 1'b0;
  bit both_low         = 1'b1;

  always @(negedge core_rst_n) begin
    core_resets++;
    core_counted = 1'b1;
    core_reset_edges = 0;
    if (ring_psel) begin
      core_resets_in_transfer++;
    end
  end

  always @(negedge ring_rst_n) begin
    ring_resets++;
    ring_counted = 1'b1;
    ring_reset_edges = 0;
    if (ring_psel) begin
      ring_resets_in_transfer++;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_edges++;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_edges++;
    end
  end

  always @(posedge core_rst_n) begin
    if (core_counted && (core_reset_min == 0 || core_reset_edges < core_reset_min)) begin
      core_reset_min = core_reset_edges;
    end
    if (core_counted && core_reset_edges > core_reset_max) begin
      core_reset_max = core_reset_edges;
    end
    core_counted = 1'b0;
  end

  always @(posedge ring_rst_n) begin
    if (ring_counted && (ring_reset_min == 0 || ring_reset_edges < ring_reset_min)) begin
      ring_reset_min = ring_reset_edges;
    end
    if (ring_counted && ring_reset_edges > ring_reset_max) begin
      ring_reset_max = ring_reset_edges;
    end
    ring_counted = 1'b0;
  end

  always @(core_rst_n or ring_rst_n) begin
    if (!core_rst_n && !ring_rst_n && !both_low) begin
      both_resets++;
    end
    both_low = !core_rst_n && !ring_rst_n;
  end

endmodule
