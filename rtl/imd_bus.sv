// ============================================================================
// imd_bus.sv  Transmit bus, two register stages
// ============================================================================
module imd_bus (
  input  logic         bus_clk,
  input  logic [255:0] in_data,
  input  logic         in_valid,
  output logic [255:0] out_data,
  output logic         out_valid
);

  // West stage
  logic [255:0] stage1_data;
  logic         stage1_valid;

  // East stage
  logic [255:0] stage2_data;
  logic         stage2_valid;

  // The bus carries the transmit block's own reset state, so neither stage has a reset
  always_ff @(posedge bus_clk) begin
    stage1_data  <= in_data;
    stage1_valid <= in_valid;
    stage2_data  <= stage1_data;
    stage2_valid <= stage1_valid;
  end

  assign out_data  = stage2_data;
  assign out_valid = stage2_valid;

endmodule
