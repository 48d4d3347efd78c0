// ============================================================================
// imd4_revision.sv  Metal revision bits, kit tie cells
// ============================================================================
module imd4_revision #(
  parameter int               BITS  = 8,
  parameter logic [BITS-1:0]  VALUE = '0
) (
  output logic [BITS-1:0]     revision
);

  // Each bit has a tie-high and a tie-low cell side by side. A metal change
  // flips the bit by moving its net from one output to the other, so both
  // cells are kept although one of them drives nothing.
  for (genvar bit_index = 0; bit_index < BITS; bit_index++) begin : g_bit

    logic high;
    logic low;

    (* keep *) TIEHIx1_ASAP7_75t_L u_tie_high (
      .H (high)
    );

    (* keep *) TIELOx1_ASAP7_75t_L u_tie_low (
      .L (low)
    );

    assign revision[bit_index] = VALUE[bit_index] ? high : low;

  end

endmodule
