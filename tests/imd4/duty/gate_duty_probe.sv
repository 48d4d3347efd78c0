// ============================================================================
// gate_duty_probe.sv  Open cycles of each clock gate, four-lane top
// ============================================================================
// A gate counts as open at a rising edge of its input clock where its
// enable or its test enable is high, which is when the kit cell passes that
// edge. The core clock's edges give the denominator.

module gate_duty_probe (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  longint unsigned open_edges = 0;

  always @(posedge clk) begin
    if (enable || test_enable) open_edges <= open_edges + 1;
  end

  final $display("GATE DUTY %m open=%0d", open_edges);

endmodule

module core_cycle_probe (
  input logic core_clk
);

  longint unsigned core_edges = 0;

  always @(posedge core_clk) core_edges <= core_edges + 1;

  final $display("GATE DUTY CORE cycles=%0d", core_edges);

endmodule

bind imd_clock_gate gate_duty_probe u_gate_duty_probe (.clk(clk), .enable(enable), .test_enable(test_enable));
bind imd4_top core_cycle_probe u_core_cycle_probe (.core_clk(core_clk));
