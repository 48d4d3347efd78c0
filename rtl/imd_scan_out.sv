// ============================================================================
// imd_scan_out.sv  Scan output gate, kit AND2 cell
// ============================================================================
module imd_scan_out (
  input  logic scan_mode,
  input  logic chain_tail,
  output logic scan_out
);

  AND2x2_ASAP7_75t_L u_and (
    .A (scan_mode),
    .B (chain_tail),
    .Y (scan_out)
  );

endmodule
