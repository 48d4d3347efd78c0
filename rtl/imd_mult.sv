// ============================================================================
// imd_mult.sv  Two-stage signed multiplier
// ============================================================================
module imd_mult #(
  parameter int A_W = 16,
  parameter int B_W = 16
) (
  input  logic                        clk,
  input  logic signed [A_W-1:0]       a,
  input  logic signed [B_W-1:0]       b,
  output logic signed [A_W+B_W-1:0]   p
);

  localparam int A_LO_W = A_W / 2;
  localparam int A_HI_W = A_W - A_LO_W;
  localparam int B_LO_W = B_W / 2;
  localparam int B_HI_W = B_W - B_LO_W;
  localparam int P_W    = A_W + B_W;

  // Operand quarters
  // The low halves are unsigned, so each carries a zero sign bit into its
  // quarter product.
  logic signed [A_LO_W:0]   a_lo;
  logic signed [A_HI_W-1:0] a_hi;
  logic signed [B_LO_W:0]   b_lo;
  logic signed [B_HI_W-1:0] b_hi;

  assign a_lo = $signed({1'b0, a[A_LO_W-1:0]});
  assign a_hi = a[A_W-1:A_LO_W];
  assign b_lo = $signed({1'b0, b[B_LO_W-1:0]});
  assign b_hi = b[B_W-1:B_LO_W];

  // Quarter products
  logic signed [A_LO_W+B_LO_W+1:0] part_ll;
  logic signed [A_LO_W+B_HI_W:0]   part_lh;
  logic signed [A_HI_W+B_LO_W:0]   part_hl;
  logic signed [A_HI_W+B_HI_W-1:0] part_hh;

  always_ff @(posedge clk) begin
    part_ll <= a_lo * b_lo;
    part_lh <= a_lo * b_hi;
    part_hl <= a_hi * b_lo;
    part_hh <= a_hi * b_hi;
  end

  // Shifted sum
  logic signed [P_W-1:0] sum_ll;
  logic signed [P_W-1:0] sum_lh;
  logic signed [P_W-1:0] sum_hl;
  logic signed [P_W-1:0] sum_hh;

  assign sum_ll = P_W'(part_ll);
  assign sum_lh = P_W'(part_lh) <<< A_LO_W;
  assign sum_hl = P_W'(part_hl) <<< B_LO_W;
  assign sum_hh = P_W'(part_hh) <<< (A_LO_W + B_LO_W);

  always_ff @(posedge clk) begin
    p <= sum_hh + sum_hl + sum_lh + sum_ll;
  end

endmodule
