// ============================================================================
// rev_field.sv : metal-programmable revision field from kit tie cells
// ============================================================================

module rev_field #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] rev
);

  // Every bit has a tie-high and a tie-low cell side by side, under the same
  // names whatever the value, and only the cell of its value drives it. A
  // metal change moves the bit to the other cell, so both are kept.
  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic high;
    logic low;

    (* keep *) sg13g2_tiehi high_cell (
      .L_HI (high)
    );
    (* keep *) sg13g2_tielo low_cell (
      .L_LO (low)
    );

    assign rev[i] = VALUE[i] ? high : low;
  end

endmodule
