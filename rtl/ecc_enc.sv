// ============================================================================
// ecc_enc.sv : check bits of the (96,88) delay line code
// ============================================================================

module ecc_enc (
  input  logic [87:0] data,
  input  logic        addr_hi,
  output logic [7:0]  check
);

  // Odd-weight column code. Each data column is one of eleven base patterns
  // rotated by 0 to 7 places: the seven weight-3 orbits and four of the
  // weight-5 orbits, so every check bit covers exactly 41 data bits.
  localparam logic [87:0] BASE = {
    8'h3B, 8'h37, 8'h2F, 8'h1F,
    8'h25, 8'h19, 8'h15, 8'h13, 8'h0D, 8'h0B, 8'h07
  };

  function automatic logic [7:0] column(input int bit_index);
    logic [7:0] pattern;
    pattern = BASE[8 * (bit_index / 8) +: 8];
    return (pattern << (bit_index % 8)) | (pattern >> (8 - bit_index % 8));
  endfunction

  function automatic logic [87:0] row_mask(input logic [2:0] row);
    logic [7:0]  pattern;
    logic [87:0] mask;
    for (int j = 0; j < 88; j++) begin
      pattern = column(j);
      mask[j] = pattern[row];
    end
    return mask;
  endfunction

  // Bit 7 of the write address is coded but not stored. Its column has
  // weight 7, which no stored bit uses, so a read at an address that differs
  // in bit 7 gives a syndrome that matches no column, and with one more bit
  // in error an even syndrome: both uncorrectable.
  localparam logic [7:0] ADDR_HI_COLUMN = 8'h7F;

  for (genvar i = 0; i < 8; i++) begin : g_check
    localparam logic [87:0] MASK = row_mask(3'(i));
    assign check[i] = ^(data & MASK) ^ (addr_hi & ADDR_HI_COLUMN[i]);
  end

endmodule
