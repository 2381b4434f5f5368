// ============================================================================
// pair_cmp.sv : compares checker requests with replayed records
// ============================================================================

module pair_cmp
  import lsi_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              trace_en,
  /* verilator lint_off SYNCASYNCNET */
  input  logic              link_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic              eb_valid,
  input  logic [REQ_W-1:0]  eb_data,
  input  logic [3:0]        eb_perr,
  input  logic [CMPQ_W-1:0] queue_head,
  input  logic              queue_empty,
  output logic              queue_pop,
  output logic              queue_clear,
  input  logic              ev_overrun_in,
  input  logic              ev_eb_overflow_in,
  input  logic              ev_tx_drift_in,
  input  logic              ev_ue_in,
  output logic              flag_div,
  output logic              flag_err,
  output logic              ev_div,
  output logic              ev_cause_addr,
  output logic              ev_cause_ctrl,
  output logic              ev_cause_data,
  output logic              ev_parity,
  output logic              ev_underrun,
  output logic              ev_overrun,
  output logic              ev_eb_overflow,
  output logic              ev_tx_drift,
  output logic              ev_link_reset,
  output logic              ev_cmp
);

  // ==========================================================================
  // Link reset
  // ==========================================================================

  // link_rst_n falls asynchronously, so it is synchronized before its edge
  // is taken. The fall is seen two or three cycles late, while the queue and
  // the request side, reset by link_rst_n itself, are already empty.
  logic link_up;
  logic link_up_q;
  logic link_fall;
  logic compare_off;

  sync_2ff link_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link_rst_n),
    .q     (link_up)
  );

  assign link_fall = link_up_q & ~link_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_up_q     <= 1'b0;
      compare_off   <= 1'b0;
      ev_link_reset <= 1'b0;
    end else begin
      link_up_q     <= link_up;
      compare_off   <= trace_en & (compare_off | link_fall);
      ev_link_reset <= trace_en & link_fall;
    end
  end

  assign queue_clear = ~trace_en | compare_off;

  // ==========================================================================
  // Request side
  // ==========================================================================

  logic running;
  logic parity_ok;
  logic start;
  logic take;

  assign parity_ok = eb_perr == 4'h0;
  assign start     = eb_valid & ~running & ~queue_clear & eb_data[REQ_SOT] & parity_ok;
  assign take      = eb_valid & ~queue_clear & (running | start);
  assign queue_pop = take & ~queue_empty;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      running <= 1'b0;
    end else begin
      // A start that finds the queue empty is an underrun and is not taken, so
      // a stale start-of-trace request cannot begin a misaligned compare.
      running <= ~queue_clear & (running | (start & ~queue_empty));
    end
  end

  // ==========================================================================
  // Compare
  // ==========================================================================

  logic record_active;
  logic diff_addr;
  logic diff_ctrl;
  logic diff_data;

  assign record_active = queue_head[REC_HTRANS +: 2] != 2'b00;

  assign diff_addr = record_active & (eb_data[REQ_HADDR +: 32] != queue_head[REC_HADDR +: 32]);

  assign diff_ctrl = (eb_data[REQ_HTRANS +: 2] != queue_head[REC_HTRANS +: 2])
                   | (record_active & (eb_data[REQ_HWRITE] != queue_head[REC_HWRITE]))
                   | (record_active & (eb_data[REQ_HSIZE +: 3] != queue_head[REC_HSIZE +: 3]))
                   | (record_active & (eb_data[REQ_HBURST +: 3] != queue_head[REC_HBURST +: 3]))
                   | (record_active & (eb_data[REQ_HPROT +: 4] != queue_head[REC_HPROT +: 4]));

  assign diff_data = queue_head[CMPQ_W - 1] & (eb_data[REQ_HWDATA +: 32] != queue_head[REC_DATA +: 32]);

  // ==========================================================================
  // Events and flags
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_cmp        <= 1'b0;
      ev_cause_addr <= 1'b0;
      ev_cause_ctrl <= 1'b0;
      ev_cause_data <= 1'b0;
      ev_parity     <= 1'b0;
      ev_underrun   <= 1'b0;
    end else begin
      ev_cmp        <= queue_pop;
      ev_cause_addr <= queue_pop & diff_addr;
      ev_cause_ctrl <= queue_pop & diff_ctrl;
      ev_cause_data <= queue_pop & diff_data;
      ev_parity     <= eb_valid & ~parity_ok & ~queue_clear;
      ev_underrun   <= take & queue_empty;
    end
  end

  assign ev_div         = ev_cause_addr | ev_cause_ctrl | ev_cause_data;
  assign ev_overrun     = ev_overrun_in;
  assign ev_eb_overflow = ev_eb_overflow_in;
  assign ev_tx_drift    = ev_tx_drift_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_div <= 1'b0;
      flag_err <= 1'b0;
    end else begin
      flag_div <= ev_div;
      flag_err <= ev_parity | ev_underrun | ev_overrun | ev_eb_overflow | ev_tx_drift | ev_link_reset | ev_ue_in;
    end
  end

endmodule
