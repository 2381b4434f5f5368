// ============================================================================
// link_tx.sv : fixed-latency transmit buffer to the checker link
// ============================================================================

module link_tx
  import lsi_pkg::*;
#(
  parameter int DEPTH = TX_DEPTH
) (
  input  logic        core_clk,
  input  logic        link_rst_n,
  input  logic [33:0] rsp_payload,

  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        scan_en,
  output logic        tx_clk,
  output logic [35:0] tx_data,
  output logic        ev_tx_drift
);

  localparam int STATES = 2 * DEPTH;
  localparam int ADDR_W = $clog2(DEPTH);
  localparam int CODE_W = $clog2(STATES);
  localparam int OFFSET = ((1 << CODE_W) - STATES) / 2;

  // A word written at core edge x+1 is seen through the synchronizer at rx
  // edge x+3 and must depart at rx edge x+D_TX, so the read index trails the
  // seen write index by D_TX-2 once running. LEAD is that trail less the one
  // edge between the start decision and the first read.
  localparam int LEAD     = D_TX - 3;
  localparam int DIST_MIN = D_TX - 3;
  localparam int DIST_MAX = D_TX - 1;

  localparam logic [35:0] TX_IDLE = 36'h2_0002_0000;

  // Inverse of the code in eb_ptr.
  function automatic logic [CODE_W-1:0] index_of(input logic [CODE_W-1:0] code);
    logic [CODE_W-1:0] gray;
    logic [CODE_W-1:0] position;
    gray = code ^ CODE_W'(OFFSET) ^ (CODE_W'(OFFSET) >> 1);
    position[CODE_W-1] = gray[CODE_W-1];
    for (int bit_index = CODE_W - 2; bit_index >= 0; bit_index--) begin
      position[bit_index] = position[bit_index+1] ^ gray[bit_index];
    end
    return position - CODE_W'(OFFSET);
  endfunction

  // (a - b) modulo STATES
  function automatic logic [CODE_W-1:0] distance_of(input logic [CODE_W-1:0] a, input logic [CODE_W-1:0] b);
    logic [CODE_W:0] difference;
    difference = {1'b0, a} + (CODE_W+1)'(STATES) - {1'b0, b};
    if (difference >= (CODE_W+1)'(STATES)) begin
      difference = difference - (CODE_W+1)'(STATES);
    end
    return difference[CODE_W-1:0];
  endfunction

  // response lanes with odd parity
  function automatic logic [35:0] frame_of(input logic [33:0] payload);
    logic [35:0] frame;
    frame[16:0]  = payload[16:0];
    frame[17]    = ~^payload[16:0];
    frame[32:18] = payload[31:17];
    frame[33]    = payload[32];
    frame[34]    = payload[33];
    frame[35]    = ~^frame[34:18];
    return frame;
  endfunction

  logic [ADDR_W-1:0] wr_addr;
  logic [CODE_W-1:0] wr_code;
  logic [33:0]       entry_word [DEPTH];

  // ==========================================================================
  // core side
  // ==========================================================================

  // one word every core cycle
  eb_ptr #(
    .DEPTH (DEPTH)
  ) wr_ptr (
    .clk   (core_clk),
    .rst_n (link_rst_n),
    .inc   (1'b1),
    .addr  (wr_addr),
    .code  (wr_code)
  );

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [33:0] word_reg;

    cg_cell entry_gate (
      .clk     (core_clk),
      .en      (wr_addr == ADDR_W'(entry)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_reg <= rsp_payload;
    end

    assign entry_word[entry] = word_reg;
  end

  // ==========================================================================
  // rx side
  // ==========================================================================

  logic [CODE_W-1:0] wr_code_sync;
  logic [CODE_W-1:0] seen_index;
  logic [CODE_W-1:0] rd_index_reg;
  logic [ADDR_W-1:0] rd_addr;
  logic [CODE_W-1:0] distance;
  logic              start;
  logic              run_reg;
  logic              drift;
  logic              drift_reg;
  logic              drift_toggle_reg;
  logic [35:0]       tx_data_reg;

  for (genvar bit_index = 0; bit_index < CODE_W; bit_index++) begin : g_wr_sync
    sync_2ff wr_code_sync_bit (
      .clk   (rx_clk),
      .rst_n (rx_rst_n),
      .d     (wr_code[bit_index]),
      .q     (wr_code_sync[bit_index])
    );
  end

  assign seen_index = index_of(wr_code_sync);

  // phase measurement
  // The first write seen after reset fixes the read index for good. Later
  // moves of the synchronized pointer are only watched, never followed.
  assign start = !run_reg && (wr_code_sync != '0);

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      run_reg      <= 1'b0;
      rd_index_reg <= '0;
    end else if (start) begin
      run_reg      <= 1'b1;
      rd_index_reg <= distance_of(seen_index, CODE_W'(LEAD));
    end else if (run_reg) begin
      rd_index_reg <= (rd_index_reg == CODE_W'(STATES - 1)) ? '0 : rd_index_reg + 1'b1;
    end
  end

  assign rd_addr = (rd_index_reg >= CODE_W'(DEPTH)) ? ADDR_W'(rd_index_reg - CODE_W'(DEPTH)) : ADDR_W'(rd_index_reg);

  // transmit register, placed with tx_clk_gate
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      tx_data_reg <= TX_IDLE;
    end else if (run_reg) begin
      tx_data_reg <= frame_of(entry_word[rd_addr]);
    end
  end

  // echoed clock, running from the first replayed word
  cg_cell tx_clk_gate (
    .clk     (rx_clk),
    .en      (run_reg),
    .scan_en (scan_en),
    .gclk    (tx_clk)
  );

  // pointer distance watch
  assign distance = distance_of(seen_index, rd_index_reg);
  assign drift    = run_reg && ((distance < CODE_W'(DIST_MIN)) || (distance > CODE_W'(DIST_MAX)));

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      drift_reg        <= 1'b0;
      drift_toggle_reg <= 1'b0;
    end else begin
      drift_reg <= drift;
      if (drift && !drift_reg) begin
        drift_toggle_reg <= !drift_toggle_reg;
      end
    end
  end

  // ==========================================================================
  // drift event into core_clk
  // ==========================================================================

  logic drift_seen;
  logic drift_seen_reg;

  sync_2ff drift_sync (
    .clk   (core_clk),
    .rst_n (link_rst_n),
    .d     (drift_toggle_reg),
    .q     (drift_seen)
  );

  always_ff @(posedge core_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      drift_seen_reg <= 1'b0;
    end else begin
      drift_seen_reg <= drift_seen;
    end
  end

  assign tx_data     = tx_data_reg;
  assign ev_tx_drift = drift_seen ^ drift_seen_reg;

endmodule
