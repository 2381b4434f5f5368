// ============================================================================
// eb_ptr.sv : cyclic Gray pointer for clock-crossing buffers
// ============================================================================

module eb_ptr #(
  parameter int DEPTH = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         inc,
  output logic [$clog2(DEPTH)-1:0]     addr,
  output logic [$clog2(2*DEPTH)-1:0]   code
);

  localparam int STATES = 2 * DEPTH;
  localparam int WIDTH  = $clog2(STATES);
  localparam int OFFSET = ((1 << WIDTH) - STATES) / 2;

  // The sequence is the middle 2 x DEPTH codes of a reflected Gray code, so
  // its two ends differ only in the top bit. Every code is XORed with the
  // first one to make the reset code zero, which matches sync_2ff's reset.
  function automatic logic [WIDTH-1:0] code_of(input logic [WIDTH-1:0] index);
    logic [WIDTH-1:0] position;
    logic [WIDTH-1:0] first;
    position = index + WIDTH'(OFFSET);
    first    = WIDTH'(OFFSET) ^ (WIDTH'(OFFSET) >> 1);
    return position ^ (position >> 1) ^ first;
  endfunction

  logic [WIDTH-1:0] index_reg;
  logic [WIDTH-1:0] index_next;
  logic [WIDTH-1:0] code_reg;

  // next position
  assign index_next = (index_reg == WIDTH'(STATES - 1)) ? '0 : index_reg + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_reg <= '0;
      code_reg  <= '0;
    end else if (inc) begin
      index_reg <= index_next;
      code_reg  <= code_of(index_next);
    end
  end

  // entry address
  assign addr = (index_reg >= WIDTH'(DEPTH)) ? $clog2(DEPTH)'(index_reg - WIDTH'(DEPTH)) : $clog2(DEPTH)'(index_reg);
  assign code = code_reg;

endmodule
