// ============================================================================
// pair_rec.sv : builds the 80-bit bus record of each cycle
// ============================================================================

module pair_rec
  import lsi_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             trace_en,
  input  logic [31:0]      rec_haddr,
  input  logic [1:0]       rec_htrans,
  input  logic             rec_hwrite,
  input  logic [2:0]       rec_hsize,
  input  logic [2:0]       rec_hburst,
  input  logic [3:0]       rec_hprot,
  input  logic [31:0]      rec_hwdata,
  input  logic [31:0]      mc_hrdata,
  input  logic             mc_hready,
  input  logic             mc_hresp,
  input  logic             grant,
  output logic [REC_W-1:0] record,
  output logic             record_wp,
  output logic             record_valid
);

  // ==========================================================================
  // Stage 1: response pins of cycle t, next to rec_* of cycle t
  // ==========================================================================

  logic [31:0] hrdata_d;
  logic        hready_d;
  logic        hresp_d;
  logic        trace_d;

  always_ff @(posedge clk) begin
    hrdata_d <= mc_hrdata;
    hready_d <= mc_hready;
    hresp_d  <= mc_hresp;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_d <= 1'b0;
    end else begin
      trace_d <= trace_en;
    end
  end

  // write data-phase tracking
  // write_phase holds the bit of the record in stage 1. It is cleared ahead of
  // the first record of a trace. The bit is stored with the record, so the
  // replay of each record depends on that record's codeword alone.
  logic write_phase;
  logic write_phase_next;

  always_comb begin
    write_phase_next = write_phase;
    if (!trace_d) begin
      write_phase_next = 1'b0;
    end else if (hready_d) begin
      write_phase_next = (rec_htrans != 2'b00) & rec_hwrite;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_phase <= 1'b0;
    end else begin
      write_phase <= write_phase_next;
    end
  end

  // ==========================================================================
  // Stage 2: wait for the grant of the address phase
  // ==========================================================================

  logic [44:0] address_phase_q;
  logic [31:0] data_q;
  logic        wp_q;
  logic        hready_q;
  logic        hresp_q;
  logic        trace_q;

  always_ff @(posedge clk) begin
    address_phase_q <= {rec_hprot, rec_hburst, rec_hsize, rec_hwrite, rec_htrans, rec_haddr};
    data_q          <= write_phase ? rec_hwdata : hrdata_d;
    wp_q            <= write_phase;
    hready_q        <= hready_d;
    hresp_q         <= hresp_d;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_q <= 1'b0;
    end else begin
      trace_q <= trace_d;
    end
  end

  // The arbiter's grant of cycle t+2 may belong to a transfer that waited, so
  // it counts only when the address phase of this record was accepted.
  logic accepted;

  assign accepted = address_phase_q[REC_HTRANS + 1] & hready_q;

  assign record[REC_DATA - 1:REC_HADDR] = address_phase_q;
  assign record[REC_HREADY - 1:REC_DATA] = data_q;
  assign record[REC_HREADY]              = hready_q;
  assign record[REC_HRESP]               = hresp_q;
  assign record[REC_GRANT]               = grant & accepted;
  assign record_wp                       = wp_q;
  assign record_valid                    = trace_q;

endmodule
