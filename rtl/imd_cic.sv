// ============================================================================
// imd_cic.sv  Two-stage CIC decimator, four bands
// ============================================================================
module imd_cic
  import imd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     gate_clk,
  input  logic                     gate_run,
  input  logic                     scan_en,
  input  logic                     in_valid,
  input  logic [1:0]               in_band,
  input  logic signed [MIX_W-1:0]  in_i,
  input  logic signed [MIX_W-1:0]  in_q,
  output logic                     out_valid,
  output logic [1:0]               out_band,
  output logic signed [FIR_W-1:0]  out_i,
  output logic signed [FIR_W-1:0]  out_q
);

  // Integrators, one-cycle loops
  logic [CIC_W-1:0] int1_i [NUM_BANDS];
  logic [CIC_W-1:0] int1_q [NUM_BANDS];
  logic [CIC_W-1:0] int2_i [NUM_BANDS];
  logic [CIC_W-1:0] int2_q [NUM_BANDS];
  logic [2:0]       count  [NUM_BANDS];

  logic [CIC_W-1:0] x_i;
  logic [CIC_W-1:0] x_q;
  logic [CIC_W-1:0] int1_i_now;
  logic [CIC_W-1:0] int1_q_now;
  logic [CIC_W-1:0] int2_i_now;
  logic [CIC_W-1:0] int2_q_now;
  logic [CIC_W-1:0] int2_i_next;
  logic [CIC_W-1:0] int2_q_next;
  logic [2:0]       count_now;

  assign x_i         = {{(CIC_W-MIX_W){in_i[MIX_W-1]}}, in_i};
  assign x_q         = {{(CIC_W-MIX_W){in_q[MIX_W-1]}}, in_q};
  assign int1_i_now  = int1_i[in_band];
  assign int1_q_now  = int1_q[in_band];
  assign int2_i_now  = int2_i[in_band];
  assign int2_q_now  = int2_q[in_band];
  assign count_now   = count[in_band];
  assign int2_i_next = int2_i_now + int1_i_now;
  assign int2_q_next = int2_q_now + int1_q_now;

  // The integrators and counts load only with a sample, behind a clock gate
  // of their own. One gate serves all four bands: sign-off's RTL reader
  // keeps an array written on four clocks as a memory that it cannot map.
  logic integrator_enable;
  logic integrator_clk;

  assign integrator_enable = ~rst_n | (gate_run & in_valid);

  imd_clock_gate u_cg_integrator (
    .clk         (gate_clk),
    .enable      (integrator_enable),
    .test_enable (scan_en),
    .gclk        (integrator_clk)
  );

  always_ff @(posedge integrator_clk) begin
    if (!rst_n) begin
      for (int b = 0; b < NUM_BANDS; b++) begin
        int1_i[b] <= '0;
        int1_q[b] <= '0;
        int2_i[b] <= '0;
        int2_q[b] <= '0;
        count[b]  <= '0;
      end
    end else if (in_valid) begin
      int1_i[in_band] <= int1_i_now + x_i;
      int1_q[in_band] <= int1_q_now + x_q;
      int2_i[in_band] <= int2_i_next;
      int2_q[in_band] <= int2_q_next;
      count[in_band]  <= count_now + 3'd1;
    end
  end

  // Decimated value, every eighth input of a band
  logic             dump_valid;
  logic [1:0]       dump_band;
  logic [CIC_W-1:0] dump_i;
  logic [CIC_W-1:0] dump_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
    end else begin
      dump_valid <= in_valid & (count_now == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    dump_band <= in_band;
    dump_i    <= int2_i_next;
    dump_q    <= int2_q_next;
  end

  // First comb
  logic [CIC_W-1:0] comb1_i [NUM_BANDS];
  logic [CIC_W-1:0] comb1_q [NUM_BANDS];
  logic             diff1_valid;
  logic [1:0]       diff1_band;
  logic [CIC_W-1:0] diff1_i;
  logic [CIC_W-1:0] diff1_q;

  // The combs load once in eight samples of a band, behind their own gates
  logic comb1_enable;
  logic comb1_clk;

  assign comb1_enable = ~rst_n | (gate_run & dump_valid);

  imd_clock_gate u_cg_comb1 (
    .clk         (gate_clk),
    .enable      (comb1_enable),
    .test_enable (scan_en),
    .gclk        (comb1_clk)
  );

  always_ff @(posedge comb1_clk) begin
    if (!rst_n) begin
      for (int b = 0; b < NUM_BANDS; b++) begin
        comb1_i[b] <= '0;
        comb1_q[b] <= '0;
      end
    end else if (dump_valid) begin
      comb1_i[dump_band] <= dump_i;
      comb1_q[dump_band] <= dump_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diff1_valid <= 1'b0;
    end else begin
      diff1_valid <= dump_valid;
    end
  end

  always_ff @(posedge clk) begin
    diff1_band <= dump_band;
    diff1_i    <= dump_i - comb1_i[dump_band];
    diff1_q    <= dump_q - comb1_q[dump_band];
  end

  // Second comb
  logic [CIC_W-1:0] comb2_i [NUM_BANDS];
  logic [CIC_W-1:0] comb2_q [NUM_BANDS];
  logic             diff2_valid;
  logic [1:0]       diff2_band;
  logic [CIC_W-1:0] diff2_i;
  logic [CIC_W-1:0] diff2_q;

  logic comb2_enable;
  logic comb2_clk;

  assign comb2_enable = ~rst_n | (gate_run & diff1_valid);

  imd_clock_gate u_cg_comb2 (
    .clk         (gate_clk),
    .enable      (comb2_enable),
    .test_enable (scan_en),
    .gclk        (comb2_clk)
  );

  always_ff @(posedge comb2_clk) begin
    if (!rst_n) begin
      for (int b = 0; b < NUM_BANDS; b++) begin
        comb2_i[b] <= '0;
        comb2_q[b] <= '0;
      end
    end else if (diff1_valid) begin
      comb2_i[diff1_band] <= diff1_i;
      comb2_q[diff1_band] <= diff1_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diff2_valid <= 1'b0;
    end else begin
      diff2_valid <= diff1_valid;
    end
  end

  always_ff @(posedge clk) begin
    diff2_band <= diff1_band;
    diff2_i    <= diff1_i - comb2_i[diff1_band];
    diff2_q    <= diff1_q - comb2_q[diff1_band];
  end

  // Output rounded to 18 bits
  // Only the 18 bits above the rounding point are kept.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CIC_W:0] rounded_i;
  logic [CIC_W:0] rounded_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign rounded_i = {diff2_i[CIC_W-1], diff2_i} + (CIC_W+1)'(8);
  assign rounded_q = {diff2_q[CIC_W-1], diff2_q} + (CIC_W+1)'(8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= diff2_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_band <= diff2_band;
    out_i    <= rounded_i[4 +: FIR_W];
    out_q    <= rounded_q[4 +: FIR_W];
  end

endmodule
