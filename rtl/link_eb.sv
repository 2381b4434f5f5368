// ============================================================================
// link_eb.sv : elastic buffer from rx_clk to core_clk
// ============================================================================

module link_eb
  import lsi_pkg::*;
#(
  parameter int DEPTH = EB_DEPTH
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        scan_en,
  input  logic [79:0] cap_data,
  input  logic [3:0]  cap_perr,
  input  logic        cap_valid,

  input  logic        core_clk,
  input  logic        link_rst_n,
  output logic        eb_valid,
  output logic [79:0] eb_data,
  output logic [3:0]  eb_perr,
  output logic        ev_eb_overflow
);

  localparam int WORD_W = 84;
  localparam int ADDR_W = $clog2(DEPTH);
  localparam int CODE_W = $clog2(2 * DEPTH);
  localparam int OFFSET = ((1 << CODE_W) - 2 * DEPTH) / 2;

  // Inverse of the code in eb_ptr, folded to an entry address.
  function automatic logic [ADDR_W-1:0] addr_of(input logic [CODE_W-1:0] code);
    logic [CODE_W-1:0] gray;
    logic [CODE_W-1:0] position;
    logic [CODE_W-1:0] index;
    gray = code ^ CODE_W'(OFFSET) ^ (CODE_W'(OFFSET) >> 1);
    position[CODE_W-1] = gray[CODE_W-1];
    for (int bit_index = CODE_W - 2; bit_index >= 0; bit_index--) begin
      position[bit_index] = position[bit_index+1] ^ gray[bit_index];
    end
    index = position - CODE_W'(OFFSET);
    return (index >= CODE_W'(DEPTH)) ? ADDR_W'(index - CODE_W'(DEPTH)) : ADDR_W'(index);
  endfunction

  logic [CODE_W-1:0] wr_code;
  logic [CODE_W-1:0] rd_code;
  logic [CODE_W-1:0] wr_code_sync;
  logic [CODE_W-1:0] rd_code_sync;
  logic [ADDR_W-1:0] wr_addr;
  logic [ADDR_W-1:0] rd_addr;
  logic [WORD_W-1:0] entry_word [DEPTH];

  // ==========================================================================
  // rx side
  // ==========================================================================

  logic rd_up_reg;
  logic wr_open;
  logic arrive;
  logic full;
  logic wr_en;
  logic overflow_toggle_reg;

  // Writes start only once the core side is seen out of reset, so that the
  // first word meets a running reader and the occupancy starts at its minimum.
  sync_2ff open_sync (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     (rd_up_reg),
    .q     (wr_open)
  );

  for (genvar bit_index = 0; bit_index < CODE_W; bit_index++) begin : g_rd_sync
    sync_2ff rd_code_sync_bit (
      .clk   (rx_clk),
      .rst_n (rx_rst_n),
      .d     (rd_code[bit_index]),
      .q     (rd_code_sync[bit_index])
    );
  end

  // full when one lap ahead of the reader
  assign full   = (wr_addr == addr_of(rd_code_sync)) && (wr_code != rd_code_sync);
  assign arrive = cap_valid && wr_open;
  assign wr_en  = arrive && !full;

  eb_ptr #(
    .DEPTH (DEPTH)
  ) wr_ptr (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .inc   (wr_en),
    .addr  (wr_addr),
    .code  (wr_code)
  );

  // storage, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic              entry_clk;
    logic [WORD_W-1:0] word_reg;

    cg_cell entry_gate (
      .clk     (rx_clk),
      .en      (wr_en && (wr_addr == ADDR_W'(entry))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_reg <= {cap_perr, cap_data};
    end

    assign entry_word[entry] = word_reg;
  end

  // overflow event, toggled across
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      overflow_toggle_reg <= 1'b0;
    end else if (arrive && full) begin
      overflow_toggle_reg <= !overflow_toggle_reg;
    end
  end

  // ==========================================================================
  // core side
  // ==========================================================================

  logic              visible;
  logic              eb_valid_reg;
  logic [WORD_W-1:0] eb_word_reg;
  logic              overflow_seen;
  logic              overflow_seen_reg;

  always_ff @(posedge core_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      rd_up_reg <= 1'b0;
    end else begin
      rd_up_reg <= 1'b1;
    end
  end

  for (genvar bit_index = 0; bit_index < CODE_W; bit_index++) begin : g_wr_sync
    sync_2ff wr_code_sync_bit (
      .clk   (core_clk),
      .rst_n (link_rst_n),
      .d     (wr_code[bit_index]),
      .q     (wr_code_sync[bit_index])
    );
  end

  // read as soon as a word is visible
  assign visible = (wr_code_sync != rd_code);

  eb_ptr #(
    .DEPTH (DEPTH)
  ) rd_ptr (
    .clk   (core_clk),
    .rst_n (link_rst_n),
    .inc   (visible),
    .addr  (rd_addr),
    .code  (rd_code)
  );

  always_ff @(posedge core_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      eb_valid_reg <= 1'b0;
      eb_word_reg  <= '0;
    end else begin
      eb_valid_reg <= visible;
      if (visible) begin
        eb_word_reg <= entry_word[rd_addr];
      end
    end
  end

  sync_2ff overflow_sync (
    .clk   (core_clk),
    .rst_n (link_rst_n),
    .d     (overflow_toggle_reg),
    .q     (overflow_seen)
  );

  always_ff @(posedge core_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      overflow_seen_reg <= 1'b0;
    end else begin
      overflow_seen_reg <= overflow_seen;
    end
  end

  assign eb_valid       = eb_valid_reg;
  assign eb_data        = eb_word_reg[79:0];
  assign eb_perr        = eb_word_reg[83:80];
  assign ev_eb_overflow = overflow_seen ^ overflow_seen_reg;

endmodule
