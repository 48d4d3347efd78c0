// ============================================================================
// compare_top.sv  Derivative and release 1.5 compared at the ports
// ============================================================================
module imd4_compare_top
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
  // Both designs on the same inputs
  // ==========================================================================
  logic [255:0] derived_txb_out_data;
  logic         derived_txb_out_valid;
  logic [31:0]  derived_ring_prdata;
  logic         derived_ring_pready;
  logic         derived_ring_pslverr;
  logic [7:0]   derived_scan_out;

  logic [255:0] release_txb_out_data;
  logic         release_txb_out_valid;
  logic [31:0]  release_ring_prdata;
  logic         release_ring_pready;
  logic         release_ring_pslverr;
  logic [7:0]   release_scan_out;

  imd4_top u_derived (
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
    .txb_out_data  (derived_txb_out_data),
    .txb_out_valid (derived_txb_out_valid),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_psel     (ring_psel),
    .ring_penable  (ring_penable),
    .ring_pwrite   (ring_pwrite),
    .ring_paddr    (ring_paddr),
    .ring_pwdata   (ring_pwdata),
    .ring_prdata   (derived_ring_prdata),
    .ring_pready   (derived_ring_pready),
    .ring_pslverr  (derived_ring_pslverr),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (derived_scan_out)
  );

  `COMPARE_RELEASE_TOP u_release (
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

  // The release's outputs drive the ports, so the driver's own checks and
  // every later access follow release 1.5's answers, never a masked one.
  assign txb_out_data  = release_txb_out_data;
  assign txb_out_valid = release_txb_out_valid;
  assign ring_prdata   = release_ring_prdata;
  assign ring_pready   = release_ring_pready;
  assign ring_pslverr  = release_ring_pslverr;
  assign scan_out      = release_scan_out;

  // ==========================================================================
  // Register addresses
  // ==========================================================================
  localparam logic [15:0] A_ID        = 16'h0000;
  localparam logic [15:0] A_LANE_EN   = 16'h0004;
  localparam logic [15:0] A_STATUS    = 16'h000C;
  localparam logic [15:0] A_REVISION  = 16'h0020;
  localparam logic [15:0] A_SHIFT     = 16'h0100;
  localparam logic [15:0] A_FREQ      = 16'h0110;
  localparam int          COMPARED    = 3;
  localparam int          LANE3       = 3;

  // Lane 3's own words, which the driver must never address
  function automatic bit is_lane3(input logic [15:0] addr);
    return addr == 16'h001C || addr == A_SHIFT + 16'(64 * LANE3)
        || (addr >= A_FREQ + 16'(64 * LANE3) && addr <= A_FREQ + 16'(64 * LANE3 + 12) && addr[1:0] == 2'b00)
        || (addr >= 16'h4000 && addr <= 16'h47FF);
  endfunction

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
  longint unsigned saturate_flags          = 0;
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
  longint unsigned masked_edges            = 0;
  longint unsigned id_reads                = 0;
  longint unsigned lane_en_reads           = 0;
  longint unsigned status_reads            = 0;
  longint unsigned revision_reads          = 0;
  longint unsigned revision_writes         = 0;
  longint unsigned masked_differences      = 0;
  longint unsigned lane3_on_writes         = 0;
  longint unsigned lane3_off_writes        = 0;
  longint unsigned lane3_samples           = 0;
  longint unsigned lane3_accesses          = 0;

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
    text = {text, $sformatf(" rx_samples=%0d above_contract=%0d fifo_flags=%0d queue_flags=%0d saturate_flags=%0d",
                            rx_samples, above_contract, fifo_flags, queue_flags, saturate_flags)};
    text = {text, $sformatf(" frame_starts=%0d bin_strobes=%0d", frame_starts, bin_strobes)};
    text = {text, $sformatf(" core_resets=%0d core_reset_min=%0d core_reset_max=%0d",
                            core_resets, core_reset_min, core_reset_max)};
    text = {text, $sformatf(" ring_resets=%0d ring_reset_min=%0d ring_reset_max=%0d",
                            ring_resets, ring_reset_min, ring_reset_max)};
    text = {text, $sformatf(" both_resets=%0d core_resets_in_transfer=%0d ring_resets_in_transfer=%0d",
                            both_resets, core_resets_in_transfer, ring_resets_in_transfer)};
    text = {text, $sformatf(" masked_edges=%0d id_reads=%0d lane_en_reads=%0d status_reads=%0d",
                            masked_edges, id_reads, lane_en_reads, status_reads)};
    text = {text, $sformatf(" revision_reads=%0d revision_writes=%0d masked_differences=%0d",
                            revision_reads, revision_writes, masked_differences)};
    text = {text, $sformatf(" lane3_on_writes=%0d lane3_off_writes=%0d lane3_samples=%0d lane3_accesses=%0d",
                            lane3_on_writes, lane3_off_writes, lane3_samples, lane3_accesses)};
    return text;
  endfunction

  final begin
    $display("%s", summary());
  end

  // ==========================================================================
  // Comparison at every clock edge
  // ==========================================================================
  task automatic differ(input string port, input string clock_edge, input string derived, input string release_value);
    $display("LOCKSTEP MISMATCH %s at %s, core cycle %0d, bus cycle %0d, ring cycle %0d, %0.3f ns: derivative %s, release %s",
             port, clock_edge, core_cycles, bus_cycles, ring_cycles, $realtime, derived, release_value);
    $display("%s", summary());
    $fatal(1, "compare-imd4: outputs differ");
  endtask

  task automatic compare(input string clock_edge);
    logic [31:0] data_mask;
    string       masked;
    edges++;

    // An access to one of lane 3's words breaks the constraint, so the run
    // stops rather than mask its answer.
    if (ring_psel && is_lane3(ring_paddr)) begin
      lane3_accesses++;
      $display("LOCKSTEP MISMATCH constraint at %s, ring cycle %0d: access to lane 3's word 0x%04h",
               clock_edge, ring_cycles, ring_paddr);
      $fatal(1, "compare-imd4: lane 3 addressed");
    end

    // The derivative's own answers: the lane count in ID, REVISION's data,
    // lane 3's enable in LANE_EN and its two flags in STATUS. The answer
    // stands while both designs hold ring_pready, until the completing edge.
    data_mask = '1;
    masked    = "";
    if (ring_psel && ring_penable && !ring_pwrite && derived_ring_pready && release_ring_pready) begin
      case (ring_paddr)
        A_ID: begin
          data_mask[7:0] = '0;
          masked         = " (ID read, bits 7 to 0 masked)";
        end
        A_LANE_EN: begin
          data_mask[LANE3] = 1'b0;
          masked           = " (LANE_EN read, bit 3 masked)";
        end
        A_STATUS: begin
          data_mask[8 + LANE3]  = 1'b0;
          data_mask[16 + LANE3] = 1'b0;
          masked                = " (STATUS read, bits 11 and 19 masked)";
        end
        A_REVISION: begin
          data_mask = '0;
          masked    = " (REVISION read, data masked)";
        end
        default: ;
      endcase
    end
    if (masked != "") begin
      masked_edges++;
    end

    if ((derived_ring_prdata & data_mask) !== (release_ring_prdata & data_mask)) begin
      differ({"ring_prdata", masked}, clock_edge, $sformatf("%08h", derived_ring_prdata),
             $sformatf("%08h", release_ring_prdata));
    end
    if (derived_ring_pready !== release_ring_pready) begin
      differ("ring_pready", clock_edge, $sformatf("%b", derived_ring_pready), $sformatf("%b", release_ring_pready));
    end
    if (derived_ring_pslverr !== release_ring_pslverr) begin
      differ("ring_pslverr", clock_edge, $sformatf("%b", derived_ring_pslverr), $sformatf("%b", release_ring_pslverr));
    end
    if (derived_txb_out_data !== release_txb_out_data) begin
      differ("txb_out_data", clock_edge, $sformatf("%064h", derived_txb_out_data),
             $sformatf("%064h", release_txb_out_data));
    end
    if (derived_txb_out_valid !== release_txb_out_valid) begin
      differ("txb_out_valid", clock_edge, $sformatf("%b", derived_txb_out_valid), $sformatf("%b", release_txb_out_valid));
    end
    if (derived_scan_out !== release_scan_out) begin
      differ("scan_out", clock_edge, $sformatf("%b", derived_scan_out), $sformatf("%b", release_scan_out));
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
  logic [COMPARED-1:0] lane_written = '0;

  function automatic bit is_entry(input logic [15:0] addr);
    return addr >= 16'h1000 && addr < 16'(32'h1000 * (COMPARED + 1)) && addr[11] == 1'b0;
  endfunction

  function automatic bit is_lane_register(input logic [15:0] addr, input logic [15:0] base, input int count);
    for (int l = 0; l < COMPARED; l++) begin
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
        if (ring_paddr == A_ID) begin
          id_reads++;
        end
        if (ring_paddr == A_LANE_EN) begin
          lane_en_reads++;
          if (derived_ring_prdata[LANE3] != release_ring_prdata[LANE3]) begin
            masked_differences++;
          end
        end
        if (ring_paddr == A_STATUS) begin
          status_reads++;
          if ({derived_ring_prdata[16 + LANE3], derived_ring_prdata[8 + LANE3]}
              != {release_ring_prdata[16 + LANE3], release_ring_prdata[8 + LANE3]}) begin
            masked_differences++;
          end
        end
        if (ring_paddr == A_REVISION) begin
          revision_reads++;
        end
        if (!ring_pslverr && ring_paddr == A_STATUS) begin
          if (ring_prdata[3:0] != 4'h0) begin
            fifo_flags++;
          end
          if (ring_prdata[16 +: COMPARED] != '0) begin
            queue_flags++;
          end
          if (ring_prdata[8 +: COMPARED] != '0) begin
            saturate_flags++;
          end
        end
      end else begin
        ring_writes++;
        if (ring_paddr == A_REVISION) begin
          revision_writes++;
        end
        if (!ring_pslverr && ring_paddr == A_LANE_EN) begin
          lane_disables += $countones(lane_written & ~ring_pwdata[COMPARED-1:0]);
          lane_enables  += $countones(~lane_written & ring_pwdata[COMPARED-1:0]);
          lane_written  <= ring_pwdata[COMPARED-1:0];
          if (ring_pwdata[LANE3]) begin
            lane3_on_writes++;
          end else begin
            lane3_off_writes++;
          end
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

  // Samples that lane 3 takes while it is enabled, read inside the
  // derivative since lane 3 has no port of its own
  always @(posedge core_clk) begin
    if (u_derived.lane_en[LANE3] && u_derived.lane_valid[LANE3]) begin
      lane3_samples++;
    end
  end

  // ==========================================================================
  // Resets seen at the ports
  // ==========================================================================
  // The resets that hold both inputs from time zero are not counted.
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
