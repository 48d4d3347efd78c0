// ============================================================================
// imd4_lane.sv  Hardened order lane of the four-lane derivative
// ============================================================================
module imd4_lane
  import imd_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,

  // Scan
  input  logic                        scan_en,
  input  logic [1:0]                  scan_in,
  output logic [1:0]                  scan_out,

  // Control
  input  logic                        lane_en,
  input  logic                        frame_start,
  input  logic                        bin_strobe,
  input  logic [5:0]                  bin,

  // Broadcast sample
  input  logic                        smp_valid,
  input  logic [1:0]                  smp_band,
  input  logic signed [RX_W-1:0]      smp_i,
  input  logic signed [RX_W-1:0]      smp_q,

  // Configuration
  input  logic [NUM_BANDS-1:0][31:0]  freq,
  input  logic [3:0]                  shift,

  // Ring read of detector entries
  input  logic                        rd_req,
  input  logic [7:0]                  rd_entry,
  output logic                        rd_ack,
  output logic [ENTRY_W-1:0]          rd_data,

  // Events and status
  output logic                        ev_saturate,
  output logic                        ev_queue_overflow,
  output logic [15:0]                 discard_count
);

  imd_lane u_lane (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .lane_en           (lane_en),
    .frame_start       (frame_start),
    .bin_strobe        (bin_strobe),
    .bin               (bin),
    .smp_valid         (smp_valid),
    .smp_band          (smp_band),
    .smp_i             (smp_i),
    .smp_q             (smp_q),
    .freq              (freq),
    .shift             (shift),
    .rd_req            (rd_req),
    .rd_entry          (rd_entry),
    .rd_ack            (rd_ack),
    .rd_data           (rd_data),
    .ev_saturate       (ev_saturate),
    .ev_queue_overflow (ev_queue_overflow),
    .discard_count     (discard_count)
  );

  // The chain tails are tied low here, and scan stitching connects the last
  // register of each lane chain in their place. scan_in is read only by the
  // stitch.
  assign scan_out = 2'b00;

endmodule
