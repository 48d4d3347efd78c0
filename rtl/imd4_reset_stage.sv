// ============================================================================
// imd4_reset_stage.sv  Lane reset stage, asynchronous assertion
// ============================================================================
module imd4_reset_stage (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage;

  // Asserted with the synchronized reset, released one edge after it
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= 1'b0;
    end else begin
      stage <= 1'b1;
    end
  end

  // The tester drives the reset directly in scan mode
  assign rst_n_out = scan_mode ? rst_n_in : stage;

endmodule
