// ============================================================================
// cg_cell.sv : latch-based clock gate from the kit
// ============================================================================

module cg_cell (
  input  logic clk,
  input  logic en,
  input  logic scan_en,
  output logic gclk
);

  sg13g2_slgcp_1 gate_cell (
    .GATE (en),
    .SCE  (scan_en),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
