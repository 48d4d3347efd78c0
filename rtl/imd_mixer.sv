// ============================================================================
// imd_mixer.sv  Complex mixer, conjugate NCO product
// ============================================================================
module imd_mixer
  import imd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     in_valid,
  input  logic [1:0]               in_band,
  input  logic signed [RX_W-1:0]   in_i,
  input  logic signed [RX_W-1:0]   in_q,
  input  logic signed [NCO_W-1:0]  in_cos,
  input  logic signed [NCO_W-1:0]  in_sin,
  output logic                     out_valid,
  output logic [1:0]               out_band,
  output logic signed [MIX_W-1:0]  out_i,
  output logic signed [MIX_W-1:0]  out_q
);

  localparam int PROD_W = RX_W + NCO_W;
  localparam int SUM_W  = PROD_W + 1;

  // Products
  logic signed [PROD_W-1:0] i_cos;
  logic signed [PROD_W-1:0] q_sin;
  logic signed [PROD_W-1:0] q_cos;
  logic signed [PROD_W-1:0] i_sin;

  imd_mult #(.A_W(RX_W), .B_W(NCO_W)) u_mult_i_cos (
    .clk (clk),
    .a   (in_i),
    .b   (in_cos),
    .p   (i_cos)
  );

  imd_mult #(.A_W(RX_W), .B_W(NCO_W)) u_mult_q_sin (
    .clk (clk),
    .a   (in_q),
    .b   (in_sin),
    .p   (q_sin)
  );

  imd_mult #(.A_W(RX_W), .B_W(NCO_W)) u_mult_q_cos (
    .clk (clk),
    .a   (in_q),
    .b   (in_cos),
    .p   (q_cos)
  );

  imd_mult #(.A_W(RX_W), .B_W(NCO_W)) u_mult_i_sin (
    .clk (clk),
    .a   (in_i),
    .b   (in_sin),
    .p   (i_sin)
  );

  // Tag delay
  logic [1:0] valid;
  logic [1:0] band [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid     <= '0;
      out_valid <= 1'b0;
    end else begin
      valid     <= {valid[0], in_valid};
      out_valid <= valid[1];
    end
  end

  always_ff @(posedge clk) begin
    band[0]  <= in_band;
    band[1]  <= band[0];
    out_band <= band[1];
  end

  // Sums rounded to 16 bits
  logic signed [SUM_W-1:0] sum_i;
  logic signed [SUM_W-1:0] sum_q;
  logic signed [SUM_W-1:0] half;

  // Only the 16 bits above the rounding point are kept.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [SUM_W-1:0] rounded_i;
  logic signed [SUM_W-1:0] rounded_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign half      = SUM_W'(1) <<< 13;
  assign sum_i     = {i_cos[PROD_W-1], i_cos} + {q_sin[PROD_W-1], q_sin};
  assign sum_q     = {q_cos[PROD_W-1], q_cos} - {i_sin[PROD_W-1], i_sin};
  assign rounded_i = sum_i + half;
  assign rounded_q = sum_q + half;

  always_ff @(posedge clk) begin
    out_i <= rounded_i[14 +: MIX_W];
    out_q <= rounded_q[14 +: MIX_W];
  end

endmodule
