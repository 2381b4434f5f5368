// ============================================================================
// ecc_dec.sv : syndrome and single-error correction of the delay line
// ============================================================================

module ecc_dec (
  input  logic        clk,
  input  logic [95:0] codeword,
  input  logic        addr_hi,
  output logic [87:0] data_raw,
  output logic [87:0] data_fixed,
  output logic        corrected,
  output logic        uncorrectable
);

  // same columns as ecc_enc, check bit k is the unit column k
  localparam logic [87:0] BASE = {
    8'h3B, 8'h37, 8'h2F, 8'h1F,
    8'h25, 8'h19, 8'h15, 8'h13, 8'h0D, 8'h0B, 8'h07
  };

  function automatic logic [7:0] column(input int bit_index);
    logic [7:0] pattern;
    if (bit_index >= 88) begin
      return 8'(1 << (bit_index - 88));
    end
    pattern = BASE[8 * (bit_index / 8) +: 8];
    return (pattern << (bit_index % 8)) | (pattern >> (8 - bit_index % 8));
  endfunction

  // syndrome stage
  logic [7:0]  recomputed;
  logic [7:0]  syndrome_q;
  logic [87:0] data_q;

  // addr_hi is bit 7 of the address that the codeword is expected to hold
  ecc_enc encoder (
    .data    (codeword[87:0]),
    .addr_hi (addr_hi),
    .check   (recomputed)
  );

  always_ff @(posedge clk) begin
    syndrome_q <= recomputed ^ codeword[95:88];
    data_q     <= codeword[87:0];
  end

  // correction stage
  logic [95:0] flip;

  for (genvar j = 0; j < 96; j++) begin : g_match
    localparam logic [7:0] COLUMN = column(j);
    assign flip[j] = syndrome_q == COLUMN;
  end

  assign data_raw      = data_q;
  assign data_fixed    = data_q ^ flip[87:0];
  assign corrected     = |flip;
  assign uncorrectable = (syndrome_q != 8'h00) & ~corrected;

endmodule
