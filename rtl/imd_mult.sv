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

  localparam int LO_W = B_W / 2;
  localparam int HI_W = B_W - LO_W;

  // Partial products
  logic signed [LO_W:0]        b_lo;
  logic signed [HI_W-1:0]      b_hi;
  logic signed [A_W+LO_W:0]    part_lo;
  logic signed [A_W+HI_W-1:0]  part_hi;

  assign b_lo = $signed({1'b0, b[LO_W-1:0]});
  assign b_hi = b[B_W-1:LO_W];

  always_ff @(posedge clk) begin
    part_lo <= a * b_lo;
    part_hi <= a * b_hi;
  end

  // Shifted sum
  logic signed [A_W+B_W-1:0] sum_hi;
  logic signed [A_W+B_W-1:0] sum_lo;

  assign sum_hi = {{(B_W-HI_W){part_hi[A_W+HI_W-1]}}, part_hi};
  assign sum_lo = {{(B_W-LO_W-1){part_lo[A_W+LO_W]}}, part_lo};

  always_ff @(posedge clk) begin
    p <= (sum_hi <<< LO_W) + sum_lo;
  end

endmodule
