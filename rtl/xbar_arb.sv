// ============================================================================
// xbar_arb.sv : slot arbiter with three 32-entry slot tables
// ============================================================================

module xbar_arb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // requests, core n in bit n or slice n
  input  logic [2:0]   req_valid,
  input  logic [5:0]   req_target,

  // target port state, target k in bit k
  input  logic [2:0]   tgt_hready,
  input  logic [2:0]   tgt_addr_phase,
  input  logic [2:0]   tgt_data_phase,

  // target port load, owner core of target k in slice k
  output logic [2:0]   tgt_load,
  output logic [5:0]   tgt_sel,
  output logic [2:0]   grant_q,
  output logic [2:0]   ev_overrun_tgt,

  // shadow tables and commit handshake with the control port
  input  logic [191:0] slot_shadow,
  input  logic [2:0]   slot_pending,
  output logic [2:0]   slot_landed,
  output logic [2:0]   slot_landed_q,
  output logic [4:0]   slot_count
);

  // The reset is the synchronous copy, so the counter, the tables and the
  // grant that load the target ports never change between clock edges. A
  // target port that loaded on a partly cleared grant would drive a mixed
  // address to a target that is not in this reset.

  // Every odd entry and entry 30 are guard slots (3); even entry s below 30
  // names core (s / 2) mod 3. Each core owns 5 slots, each after a guard.
  localparam logic [63:0] TABLE_RESET = 64'hFEDC_EDCE_DCED_CEDC;

  logic [4:0]  count_q;
  logic [63:0] table_q [0:2];
  logic [2:0]  pending_seen_q;
  logic [2:0]  slot_commit_now;
  logic [2:0]  slot_commit_q;
  logic [2:0]  wrap;
  logic [1:0]  owner [0:2];
  logic        table_clk;
  logic [2:0]  ready;
  logic [2:0]  owner_waiting;
  logic [2:0]  grant;
  logic [2:0]  grant_core;

  // ==========================================================================
  // Slot counter
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + 5'd1;
    end
  end

  assign slot_count = count_q;

  // ==========================================================================
  // Active tables and commit
  // ==========================================================================

  // A commit needs the pending bit in this cycle and the one before, so the
  // SLOT_COMMIT write ended at least two cycles before the wrap edge.
  //
  // A table that lands at a wrap edge while the reset copy is 0 in the cycle
  // after it is returned to its reset value one edge later, so that landing
  // does not count: the pending bit clears only on slot_landed, which is 1
  // in the cycle after a landing that the reset leaves in force, and on its
  // copy one cycle later, so that the first hclk edge after the wrap edge
  // sees exactly one of the two.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_seen_q <= '0;
      slot_commit_q  <= '0;
      slot_landed_q  <= '0;
    end else begin
      pending_seen_q <= slot_pending;
      slot_commit_q  <= slot_commit_now;
      slot_landed_q  <= slot_landed;
    end
  end

  assign wrap            = {3{count_q == 5'd31}};
  assign slot_commit_now = wrap & slot_pending & pending_seen_q & {3{rst_n}};
  assign slot_landed     = slot_commit_q & {3{rst_n}};

  // The tables load only at a wrap, so their clock runs in the wrap cycle
  // and in reset. The clock gate's latch samples count_q and rst_n, both
  // registers of clk.
  cg_cell table_gate (
    .clk     (clk),
    .en      (wrap[0] | ~rst_n),
    .scan_en (scan_en),
    .gclk    (table_clk)
  );

  for (genvar k = 0; k < 3; k++) begin : tables
    always_ff @(posedge table_clk) begin
      if (!rst_n) begin
        table_q[k] <= TABLE_RESET;
      end else if (slot_commit_now[k]) begin
        table_q[k] <= slot_shadow[64*k +: 64];
      end
    end

    assign owner[k] = table_q[k][2*count_q +: 2];
  end

  // ==========================================================================
  // Grant
  // ==========================================================================

  // ready: no address phase now and no data phase held by wait states
  assign ready = ~tgt_addr_phase & ~(tgt_data_phase & ~tgt_hready);

  for (genvar k = 0; k < 3; k++) begin : slots
    always_comb begin
      owner_waiting[k] = 1'b0;
      for (int n = 0; n < 3; n++) begin
        if (owner[k] == 2'(n) && req_valid[n] && req_target[2*n +: 2] == 2'(k)) begin
          owner_waiting[k] = 1'b1;
        end
      end
    end

    assign grant[k]         = owner_waiting[k] & ready[k] & rst_n;
    assign tgt_sel[2*k +: 2] = owner[k];
  end

  assign tgt_load = grant;

  always_comb begin
    grant_core = '0;
    for (int k = 0; k < 3; k++) begin
      for (int n = 0; n < 3; n++) begin
        if (grant[k] && owner[k] == 2'(n)) begin
          grant_core[n] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q        <= '0;
      ev_overrun_tgt <= '0;
    end else begin
      grant_q        <= grant_core;
      ev_overrun_tgt <= owner_waiting & ~ready;
    end
  end

endmodule
