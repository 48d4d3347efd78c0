// ============================================================================
// imd4_top.sv  Four-lane detector bank, block top
// ============================================================================
module imd4_top
  import imd4_pkg::*;
(
  // Core clock and reset
  input  logic                       core_clk,
  input  logic                       core_rst_n,

  // RX samples
  input  logic [NUM_BANDS-1:0]       rx_valid,
  input  logic [NUM_BANDS*RX_W-1:0]  rx_i,
  input  logic [NUM_BANDS*RX_W-1:0]  rx_q,

  // Frame timer
  input  logic [5:0]                 frm_bin,
  input  logic                       frm_strobe,

  // Transmit bus
  input  logic                       bus_clk,
  input  logic [255:0]               txb_in_data,
  input  logic                       txb_in_valid,
  output logic [255:0]               txb_out_data,
  output logic                       txb_out_valid,

  // Register ring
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

  // Scan
  input  logic                       scan_en,
  input  logic                       scan_mode,
  input  logic [7:0]                 scan_in,
  output logic [7:0]                 scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic rst_n;
  logic ring_rst_sync_n;

  imd_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n)
  );

  imd_reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_rst_sync_n)
  );

  // ==========================================================================
  // Frame timer input registers
  // ==========================================================================
  logic       frm_strobe_in;
  logic [5:0] frm_bin_in;
  logic       frame_start;
  logic       bin_strobe;
  logic [5:0] bin;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      frm_strobe_in <= 1'b0;
      frame_start   <= 1'b0;
      bin_strobe    <= 1'b0;
    end else begin
      frm_strobe_in <= frm_strobe;
      frame_start   <= frm_strobe_in & (frm_bin_in == 6'd0);
      bin_strobe    <= frm_strobe_in;
    end
  end

  always_ff @(posedge core_clk) begin
    frm_bin_in <= frm_bin;
    bin        <= frm_bin_in;
  end

  // ==========================================================================
  // Input sequencer and broadcast
  // ==========================================================================
  logic                              smp_valid;
  logic [1:0]                        smp_band;
  logic [RX_W-1:0]                   smp_i;
  logic [RX_W-1:0]                   smp_q;
  logic [NUM_BANDS-1:0]              fifo_overflow;
  logic [NUM_LANES-1:0]              lane_valid;
  logic [NUM_LANES-1:0][1:0]         lane_band;
  logic [NUM_LANES-1:0][RX_W-1:0]    lane_i;
  logic [NUM_LANES-1:0][RX_W-1:0]    lane_q;

  imd_seq u_seq (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .rx_valid  (rx_valid),
    .rx_i      (rx_i),
    .rx_q      (rx_q),
    .smp_valid (smp_valid),
    .smp_band  (smp_band),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .overflow  (fifo_overflow)
  );

  imd4_bcast u_bcast (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .in_valid  (smp_valid),
    .in_band   (smp_band),
    .in_i      (smp_i),
    .in_q      (smp_q),
    .out_valid (lane_valid),
    .out_band  (lane_band),
    .out_i     (lane_i),
    .out_q     (lane_q)
  );

  // ==========================================================================
  // Order lanes
  // ==========================================================================
  logic [NUM_LANES-1:0]                    lane_en;
  logic [NUM_LANES-1:0][NUM_BANDS-1:0][31:0] freq;
  logic [NUM_LANES-1:0][3:0]               shift;
  logic [NUM_LANES-1:0]                    det_rd_req;
  logic [7:0]                              det_rd_entry;
  logic [NUM_LANES-1:0]                    det_rd_ack;
  logic [NUM_LANES-1:0][ENTRY_W-1:0]       det_rd_data;
  logic [NUM_LANES-1:0]                    lane_saturate;
  logic [NUM_LANES-1:0]                    lane_qovf;
  logic [NUM_LANES-1:0][15:0]              discard_count;

  // Lane k carries scan chains 2k and 2k+1. Its scan inputs are tied low
  // here, and scan stitching joins them to the last top register of each
  // chain. Its scan outputs are the chain tails.
  logic [NUM_LANES-1:0][1:0]               lane_scan_out;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    // Each lane has a core reset synchronizer of its own below it, because
    // the synchronized reset cannot cross the die to the far lanes and the
    // lane's own reset tree in one period. The raw reset crosses instead,
    // under the reset ports' bound. A lane may leave reset one edge apart
    // from the rest of the core, and no sample or frame strobe can reach it
    // that early.
    logic lane_rst_n;

    imd_reset_sync u_rst_sync (
      .clk       (core_clk),
      .rst_n_in  (core_rst_n),
      .scan_mode (scan_mode),
      .rst_n_out (lane_rst_n)
    );

    imd4_lane u_lane (
      .core_clk          (core_clk),
      .rst_n             (lane_rst_n),
      .scan_en           (scan_en),
      .scan_in           (2'b00),
      .scan_out          (lane_scan_out[l]),
      .lane_en           (lane_en[l]),
      .frame_start       (frame_start),
      .bin_strobe        (bin_strobe),
      .bin               (bin),
      .smp_valid         (lane_valid[l]),
      .smp_band          (lane_band[l]),
      .smp_i             (lane_i[l]),
      .smp_q             (lane_q[l]),
      .freq              (freq[l]),
      .shift             (shift[l]),
      .rd_req            (det_rd_req[l]),
      .rd_entry          (det_rd_entry),
      .rd_ack            (det_rd_ack[l]),
      .rd_data           (det_rd_data[l]),
      .ev_saturate       (lane_saturate[l]),
      .ev_queue_overflow (lane_qovf[l]),
      .discard_count     (discard_count[l])
    );
  end

  // ==========================================================================
  // Register ring node and register file
  // ==========================================================================
  logic        ring_req;
  logic        acc_write;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        core_ack;
  logic [31:0] rdata_hold;
  logic        err_hold;

  imd_ring_node u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_sync_n),
    .core_rst_n (core_rst_n),
    .scan_mode  (scan_mode),
    .psel       (ring_psel),
    .penable    (ring_penable),
    .pwrite     (ring_pwrite),
    .paddr      (ring_paddr),
    .pwdata     (ring_pwdata),
    .prdata     (ring_prdata),
    .pready     (ring_pready),
    .pslverr    (ring_pslverr),
    .req        (ring_req),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .ack        (core_ack),
    .core_rdata (rdata_hold),
    .core_err   (err_hold)
  );

  imd4_regfile u_regfile (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .req           (ring_req),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .ack           (core_ack),
    .rdata_hold    (rdata_hold),
    .err_hold      (err_hold),
    .lane_en       (lane_en),
    .freq          (freq),
    .shift         (shift),
    .frame_start   (frame_start),
    .fifo_overflow (fifo_overflow),
    .lane_saturate (lane_saturate),
    .lane_qovf     (lane_qovf),
    .discard_count (discard_count),
    .det_rd_req    (det_rd_req),
    .det_rd_entry  (det_rd_entry),
    .det_rd_ack    (det_rd_ack),
    .det_rd_data   (det_rd_data)
  );

  // ==========================================================================
  // Transmit bus
  // ==========================================================================
  imd_bus u_bus (
    .bus_clk   (bus_clk),
    .in_data   (txb_in_data),
    .in_valid  (txb_in_valid),
    .out_data  (txb_out_data),
    .out_valid (txb_out_valid)
  );

  // ==========================================================================
  // Scan outputs
  // ==========================================================================
  // scan_in is read only by the stitch, which puts each chain through the
  // top's own registers first and then through its lane.
  for (genvar k = 0; k < 8; k++) begin : g_scan
    imd_scan_out u_scan_out (
      .scan_mode  (scan_mode),
      .chain_tail (lane_scan_out[k / 2][k % 2]),
      .scan_out   (scan_out[k])
    );
  end

endmodule
