// ============================================================================
// imd_seq.sv  Input sequencer, band FIFOs and round-robin issue
// ============================================================================
module imd_seq
  import imd_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [NUM_BANDS-1:0]           rx_valid,
  input  logic [NUM_BANDS*RX_W-1:0]      rx_i,
  input  logic [NUM_BANDS*RX_W-1:0]      rx_q,
  output logic                           smp_valid,
  output logic [1:0]                     smp_band,
  output logic [RX_W-1:0]                smp_i,
  output logic [RX_W-1:0]                smp_q,
  output logic [NUM_BANDS-1:0]           overflow
);

  localparam int WORD_W = 2 * RX_W;

  // Port registers
  logic [NUM_BANDS-1:0]      port_valid;
  logic [NUM_BANDS*RX_W-1:0] port_i;
  logic [NUM_BANDS*RX_W-1:0] port_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= '0;
    end else begin
      port_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_i <= rx_i;
    port_q <= rx_q;
  end

  // Band FIFOs
  logic [NUM_BANDS-1:0]             fifo_full;
  logic [NUM_BANDS-1:0]             fifo_empty;
  logic [NUM_BANDS-1:0]             fifo_pop;
  logic [NUM_BANDS-1:0]             fifo_push;
  logic [NUM_BANDS-1:0][WORD_W-1:0] fifo_head;
  logic [NUM_BANDS-1:0][3:0]        unused_count;

  for (genvar band = 0; band < NUM_BANDS; band++) begin : g_fifo

    // A sample that meets a full FIFO is dropped, even in a cycle that pops
    assign fifo_push[band] = port_valid[band] & ~fifo_full[band];
    assign overflow[band]  = port_valid[band] & fifo_full[band];

    // Storage clock, open for the band's samples and during reset
    logic storage_enable;
    logic storage_clk;

    assign storage_enable = ~rst_n | port_valid[band];

    imd_clock_gate u_cg_storage (
      .clk         (clk),
      .enable      (storage_enable),
      .test_enable (scan_en),
      .gclk        (storage_clk)
    );

    imd_fifo #(
      .WIDTH (WORD_W),
      .DEPTH (FIFO_DEPTH)
    ) u_fifo (
      .clk         (clk),
      .storage_clk (storage_clk),
      .rst_n       (rst_n),
      .push        (fifo_push[band]),
      .push_data   ({port_q[band*RX_W +: RX_W], port_i[band*RX_W +: RX_W]}),
      .full        (fifo_full[band]),
      .pop         (fifo_pop[band]),
      .pop_data    (fifo_head[band]),
      .empty       (fifo_empty[band]),
      .count       (unused_count[band])
    );

  end

  // Round-robin choice, starting after the band issued last
  logic [1:0] last;
  logic [1:0] candidate;
  logic [1:0] grant_band;
  logic       grant_valid;

  always_comb begin
    grant_valid = 1'b0;
    grant_band  = last;
    candidate   = last;
    for (int step = NUM_BANDS; step >= 1; step--) begin
      candidate = last + 2'(step);
      if (!fifo_empty[candidate]) begin
        grant_valid = 1'b1;
        grant_band  = candidate;
      end
    end
  end

  always_comb begin
    fifo_pop = '0;
    fifo_pop[grant_band] = grant_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'd3;
    end else if (grant_valid) begin
      last <= grant_band;
    end
  end

  // Issued sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
    end else begin
      smp_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    smp_band <= grant_band;
    smp_i    <= fifo_head[grant_band][RX_W-1:0];
    smp_q    <= fifo_head[grant_band][WORD_W-1:RX_W];
  end

endmodule
