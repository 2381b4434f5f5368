// ============================================================================
// dma_pipe.sv : two register stages on each DMA bus
// ============================================================================

module dma_pipe (
  input  logic         clk,
  input  logic [143:0] dma_wr_i,
  output logic [143:0] dma_wr_o,
  input  logic [143:0] dma_rd_i,
  output logic [143:0] dma_rd_o
);

  // No reset at all, so the buses keep their two-cycle latency through
  // every reset. Stage 1 is placed at the entry edge, stage 2 at the exit.
  logic [143:0] wr_stage1_q;
  logic [143:0] wr_stage2_q;
  logic [143:0] rd_stage1_q;
  logic [143:0] rd_stage2_q;

  // write bus, north to south
  always_ff @(posedge clk) begin
    wr_stage1_q <= dma_wr_i;
    wr_stage2_q <= wr_stage1_q;
  end

  // read bus, south to north
  always_ff @(posedge clk) begin
    rd_stage1_q <= dma_rd_i;
    rd_stage2_q <= rd_stage1_q;
  end

  assign dma_wr_o = wr_stage2_q;
  assign dma_rd_o = rd_stage2_q;

endmodule
