// ============================================================================
// imd_mac.sv  Halfband and compensation FIR engine, four bands
// ============================================================================
module imd_mac
  import imd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     gate_clk,
  input  logic                     gate_run,
  input  logic                     scan_en,

  // CIC outputs
  input  logic                     in_valid,
  input  logic [1:0]               in_band,
  input  logic signed [FIR_W-1:0]  in_i,
  input  logic signed [FIR_W-1:0]  in_q,

  // Delay-line SRAM
  output logic                     ram_ce,
  output logic                     ram_we,
  output logic [7:0]               ram_addr,
  output logic [63:0]              ram_wdata,
  input  logic [63:0]              ram_rdata,

  // Filter outputs
  output logic                     out_valid,
  output logic [1:0]               out_band,
  output logic signed [DET_W-1:0]  out_i,
  output logic signed [DET_W-1:0]  out_q,

  output logic                     ev_queue_overflow
);

  localparam int QUEUE_W = 2 + 2 * FIR_W;

  // ==========================================================================
  // Queue of CIC outputs
  // ==========================================================================

  logic                               queue_full;
  logic                               queue_empty;
  logic                               queue_pop;
  logic [QUEUE_W-1:0]                 queue_head;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [$clog2(QUEUE_DEPTH+1)-1:0]   queue_count;
  /* verilator lint_on UNUSEDSIGNAL */

  // The queue's entries load only with a CIC output
  logic queue_enable;
  logic queue_clk;

  assign queue_enable = ~rst_n | (gate_run & in_valid);

  imd_clock_gate u_cg_queue (
    .clk         (gate_clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gclk        (queue_clk)
  );

  imd_fifo #(
    .WIDTH (QUEUE_W),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk         (clk),
    .storage_clk (queue_clk),
    .rst_n       (rst_n),
    .push        (in_valid),
    .push_data   ({in_band, in_i, in_q}),
    .full        (queue_full),
    .pop         (queue_pop),
    .pop_data    (queue_head),
    .empty       (queue_empty),
    .count       (queue_count)
  );

  // Overflow event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_queue_overflow <= 1'b0;
    end else begin
      ev_queue_overflow <= in_valid & queue_full;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && in_valid) begin
      queue_never_overflows: assert (!queue_full);
    end
  end

  // ==========================================================================
  // Sequencer and data path
  // ==========================================================================

  logic                    tag_product;
  logic                    tag_keep;
  logic                    tag_use_yh;
  logic                    tag_coef_sel;
  logic [4:0]              tag_coef_index;
  logic                    tag_first;
  logic                    tag_last;
  logic                    tag_comp;
  logic                    tag_write_due;
  logic [1:0]              tag_band;
  logic signed [FIR_W-1:0] yh_i;
  logic signed [FIR_W-1:0] yh_q;
  logic                    yh_write_due;

  imd_mac_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .gate_clk       (gate_clk),
    .gate_run       (gate_run),
    .scan_en        (scan_en),
    .queue_empty    (queue_empty),
    .queue_band     (queue_head[QUEUE_W-1 -: 2]),
    .queue_i        (queue_head[2*FIR_W-1:FIR_W]),
    .queue_q        (queue_head[FIR_W-1:0]),
    .queue_pop      (queue_pop),
    .yh_i           (yh_i),
    .yh_q           (yh_q),
    .yh_write_due   (yh_write_due),
    .ram_ce         (ram_ce),
    .ram_we         (ram_we),
    .ram_addr       (ram_addr),
    .ram_wdata      (ram_wdata),
    .tag_product    (tag_product),
    .tag_keep       (tag_keep),
    .tag_use_yh     (tag_use_yh),
    .tag_coef_sel   (tag_coef_sel),
    .tag_coef_index (tag_coef_index),
    .tag_first      (tag_first),
    .tag_last       (tag_last),
    .tag_comp       (tag_comp),
    .tag_write_due  (tag_write_due),
    .tag_band       (tag_band)
  );

  imd_mac_datapath u_datapath (
    .clk            (clk),
    .rst_n          (rst_n),
    .ram_rdata      (ram_rdata),
    .tag_product    (tag_product),
    .tag_keep       (tag_keep),
    .tag_use_yh     (tag_use_yh),
    .tag_coef_sel   (tag_coef_sel),
    .tag_coef_index (tag_coef_index),
    .tag_first      (tag_first),
    .tag_last       (tag_last),
    .tag_comp       (tag_comp),
    .tag_write_due  (tag_write_due),
    .tag_band       (tag_band),
    .yh_i           (yh_i),
    .yh_q           (yh_q),
    .yh_write_due   (yh_write_due),
    .out_valid      (out_valid),
    .out_band       (out_band),
    .out_i          (out_i),
    .out_q          (out_q)
  );

endmodule
