// ============================================================================
// imd4_bcast.sv  Sample broadcast to four lanes, two stages each
// ============================================================================
module imd4_bcast
  import imd4_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  in_valid,
  input  logic [1:0]                            in_band,
  input  logic [RX_W-1:0]                       in_i,
  input  logic [RX_W-1:0]                       in_q,
  output logic [NUM_LANES-1:0]                  out_valid,
  output logic [NUM_LANES-1:0][1:0]             out_band,
  output logic [NUM_LANES-1:0][RX_W-1:0]        out_i,
  output logic [NUM_LANES-1:0][RX_W-1:0]        out_q
);

  // Each lane gets copies of its own, placed along the way to that lane. The
  // keep attribute stops synthesis from merging the equal registers.
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_copy

    (* keep *) logic            stage1_valid;
    (* keep *) logic [1:0]      stage1_band;
    (* keep *) logic [RX_W-1:0] stage1_i;
    (* keep *) logic [RX_W-1:0] stage1_q;
    (* keep *) logic            stage2_valid;
    (* keep *) logic [1:0]      stage2_band;
    (* keep *) logic [RX_W-1:0] stage2_i;
    (* keep *) logic [RX_W-1:0] stage2_q;

    // Valid bits
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage1_valid <= 1'b0;
        stage2_valid <= 1'b0;
      end else begin
        stage1_valid <= in_valid;
        stage2_valid <= stage1_valid;
      end
    end

    // Sample data
    always_ff @(posedge clk) begin
      stage1_band <= in_band;
      stage1_i    <= in_i;
      stage1_q    <= in_q;
      stage2_band <= stage1_band;
      stage2_i    <= stage1_i;
      stage2_q    <= stage1_q;
    end

    assign out_valid[lane] = stage2_valid;
    assign out_band[lane]  = stage2_band;
    assign out_i[lane]     = stage2_i;
    assign out_q[lane]     = stage2_q;

  end

endmodule
