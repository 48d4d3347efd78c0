// ============================================================================
// imd_lane.sv  Order lane, front end, MAC engine and detector
// ============================================================================
module imd_lane
  import imd_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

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

  // ==========================================================================
  // Frame timer stage
  // ==========================================================================

  // One more register per lane keeps the long west-to-lane wires out of the
  // detector's bank logic. The lanes swap one cycle after the frame counter.
  logic       frame_start_q;
  logic       bin_strobe_q;
  logic [5:0] bin_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start_q <= 1'b0;
      bin_strobe_q  <= 1'b0;
    end else begin
      frame_start_q <= frame_start;
      bin_strobe_q  <= bin_strobe;
    end
  end

  always_ff @(posedge clk) begin
    bin_q <= bin;
  end

  // ==========================================================================
  // Lane enable and clear
  // ==========================================================================

  logic frame_seen;
  logic lane_on;
  logic lane_on_next;
  logic lane_clear;
  logic lane_accept;
  logic unit_rst_n;
  logic gate_enable;
  logic gclk;

  assign lane_on_next = (!frame_seen || frame_start_q) ? lane_en : lane_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_seen <= 1'b0;
      lane_on    <= 1'b0;
      lane_clear <= 1'b0;
    end else begin
      frame_seen <= frame_seen | frame_start_q;
      lane_on    <= lane_on_next;
      lane_clear <= lane_on_next & ~lane_on;
    end
  end

  // The gated units hold their last state while the gate is closed. The clear
  // cycle resets them before a sample enters, and their outputs are masked
  // until then, so frozen valids never reach the detector or the flags.
  assign lane_accept = lane_on & ~lane_clear;
  assign unit_rst_n  = rst_n & ~lane_clear;
  assign gate_enable = lane_on | lane_clear | ~rst_n;

  imd_clock_gate u_cg (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic                   in_valid;
  logic [1:0]             in_band;
  logic signed [RX_W-1:0] in_i;
  logic signed [RX_W-1:0] in_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= smp_valid & lane_accept;
    end
  end

  always_ff @(posedge clk) begin
    in_band <= smp_band;
    in_i    <= smp_i;
    in_q    <= smp_q;
  end

  // ==========================================================================
  // NCO
  // ==========================================================================

  logic                    nco_valid;
  logic [1:0]              nco_band;
  logic signed [RX_W-1:0]  nco_i;
  logic signed [RX_W-1:0]  nco_q;
  logic signed [NCO_W-1:0] nco_cos;
  logic signed [NCO_W-1:0] nco_sin;

  imd_nco u_nco (
    .clk       (gclk),
    .rst_n     (unit_rst_n),
    .gate_clk  (clk),
    .gate_run  (lane_on),
    .scan_en   (scan_en),
    .freq      (freq),
    .in_valid  (in_valid),
    .in_band   (in_band),
    .in_i      (in_i),
    .in_q      (in_q),
    .out_valid (nco_valid),
    .out_band  (nco_band),
    .out_i     (nco_i),
    .out_q     (nco_q),
    .out_cos   (nco_cos),
    .out_sin   (nco_sin)
  );

  // ==========================================================================
  // Mixer
  // ==========================================================================

  logic                    mix_valid;
  logic [1:0]              mix_band;
  logic signed [MIX_W-1:0] mix_i;
  logic signed [MIX_W-1:0] mix_q;

  imd_mixer u_mixer (
    .clk       (gclk),
    .rst_n     (unit_rst_n),
    .in_valid  (nco_valid),
    .in_band   (nco_band),
    .in_i      (nco_i),
    .in_q      (nco_q),
    .in_cos    (nco_cos),
    .in_sin    (nco_sin),
    .out_valid (mix_valid),
    .out_band  (mix_band),
    .out_i     (mix_i),
    .out_q     (mix_q)
  );

  // ==========================================================================
  // CIC
  // ==========================================================================

  logic                    cic_valid;
  logic [1:0]              cic_band;
  logic signed [FIR_W-1:0] cic_i;
  logic signed [FIR_W-1:0] cic_q;

  imd_cic u_cic (
    .clk       (gclk),
    .rst_n     (unit_rst_n),
    .gate_clk  (clk),
    .gate_run  (lane_on),
    .scan_en   (scan_en),
    .in_valid  (mix_valid),
    .in_band   (mix_band),
    .in_i      (mix_i),
    .in_q      (mix_q),
    .out_valid (cic_valid),
    .out_band  (cic_band),
    .out_i     (cic_i),
    .out_q     (cic_q)
  );

  // ==========================================================================
  // MAC engine and its delay-line SRAM
  // ==========================================================================

  logic                    mac_ram_ce;
  logic                    mac_ram_we;
  logic [7:0]              mac_ram_addr;
  logic [63:0]             mac_ram_wdata;
  logic [63:0]             mac_ram_rdata;
  logic                    mac_valid;
  logic [1:0]              mac_band;
  logic signed [DET_W-1:0] mac_i;
  logic signed [DET_W-1:0] mac_q;
  logic                    mac_queue_overflow;

  imd_mac u_mac (
    .clk               (gclk),
    .rst_n             (unit_rst_n),
    .gate_clk          (clk),
    .gate_run          (lane_on),
    .scan_en           (scan_en),
    .in_valid          (cic_valid),
    .in_band           (cic_band),
    .in_i              (cic_i),
    .in_q              (cic_q),
    .ram_ce            (mac_ram_ce),
    .ram_we            (mac_ram_we),
    .ram_addr          (mac_ram_addr),
    .ram_wdata         (mac_ram_wdata),
    .ram_rdata         (mac_ram_rdata),
    .out_valid         (mac_valid),
    .out_band          (mac_band),
    .out_i             (mac_i),
    .out_q             (mac_q),
    .ev_queue_overflow (mac_queue_overflow)
  );

  imd_sram_256x64 u_mac_ram (
    .clk   (gclk),
    .ce    (mac_ram_ce),
    .we    (mac_ram_we),
    .addr  (mac_ram_addr),
    .wdata (mac_ram_wdata),
    .rdata (mac_ram_rdata)
  );

  assign ev_queue_overflow = mac_queue_overflow & lane_accept;

  // ==========================================================================
  // Detector and its bank pair
  // ==========================================================================

  logic                det_valid;
  logic                ram0_ce;
  logic                ram0_we;
  logic [7:0]          ram0_addr;
  logic [ENTRY_W-1:0]  ram0_wdata;
  logic [ENTRY_W-1:0]  ram0_rdata;
  logic                ram1_ce;
  logic                ram1_we;
  logic [7:0]          ram1_addr;
  logic [ENTRY_W-1:0]  ram1_wdata;
  logic [ENTRY_W-1:0]  ram1_rdata;

  assign det_valid = mac_valid & lane_accept;

  imd_detector u_det (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (det_valid),
    .in_band       (mac_band),
    .in_i          (mac_i),
    .in_q          (mac_q),
    .frame_start   (frame_start_q),
    .bin_strobe    (bin_strobe_q),
    .bin           (bin_q),
    .shift         (shift),
    .rd_req        (rd_req),
    .rd_entry      (rd_entry),
    .rd_ack        (rd_ack),
    .rd_data       (rd_data),
    .ram0_ce       (ram0_ce),
    .ram0_we       (ram0_we),
    .ram0_addr     (ram0_addr),
    .ram0_wdata    (ram0_wdata),
    .ram0_rdata    (ram0_rdata),
    .ram1_ce       (ram1_ce),
    .ram1_we       (ram1_we),
    .ram1_addr     (ram1_addr),
    .ram1_wdata    (ram1_wdata),
    .ram1_rdata    (ram1_rdata),
    .ev_saturate   (ev_saturate),
    .discard_count (discard_count)
  );

  imd_sram_256x64 u_det_ram0 (
    .clk   (clk),
    .ce    (ram0_ce),
    .we    (ram0_we),
    .addr  (ram0_addr),
    .wdata (ram0_wdata),
    .rdata (ram0_rdata)
  );

  imd_sram_256x64 u_det_ram1 (
    .clk   (clk),
    .ce    (ram1_ce),
    .we    (ram1_we),
    .addr  (ram1_addr),
    .wdata (ram1_wdata),
    .rdata (ram1_rdata)
  );

endmodule
