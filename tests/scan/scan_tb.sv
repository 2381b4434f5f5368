// ============================================================================
// scan_tb.sv : scan shift flush through every chain
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam int  CHAINS = 8;
  localparam real PERIOD = 40.0;
  localparam int  MARGIN = 16;

  // ==========================================================================
  // Clock, test pins and resets
  // ==========================================================================

  // Shift runs on core_clk alone. test_mode puts every other domain on it,
  // so hclk and the checker clocks stay low.
  logic       core_clk   = 1'b0;
  logic       core_rst_n = 1'b0;
  logic       hrst_n     = 1'b0;
  logic [2:0] rx_rst_n   = 3'b000;
  logic [7:0] scan_in    = 8'h00;
  logic [7:0] scan_out;

  always #(PERIOD / 2.0) core_clk = ~core_clk;

  lsi_ports dut (
    .core_clk      (core_clk),
    .hclk          (1'b0),
    .core_rst_n    (core_rst_n),
    .hrst_n        (hrst_n),
    .rx_clk0       (1'b0),
    .rx_rst_n0     (rx_rst_n[0]),
    .rx_data0      (80'h0),
    .rx_par0       (4'h0),
    .tx_clk0       (),
    .tx_data0      (),
    .rx_clk1       (1'b0),
    .rx_rst_n1     (rx_rst_n[1]),
    .rx_data1      (80'h0),
    .rx_par1       (4'h0),
    .tx_clk1       (),
    .tx_data1      (),
    .rx_clk2       (1'b0),
    .rx_rst_n2     (rx_rst_n[2]),
    .rx_data2      (80'h0),
    .rx_par2       (4'h0),
    .tx_clk2       (),
    .tx_data2      (),
    .mc0_haddr     (32'h0),
    .mc0_htrans    (2'b00),
    .mc0_hwrite    (1'b0),
    .mc0_hsize     (3'b000),
    .mc0_hburst    (3'b000),
    .mc0_hprot     (4'h0),
    .mc0_hwdata    (32'h0),
    .mc0_hrdata    (),
    .mc0_hready    (),
    .mc0_hresp     (),
    .mc1_haddr     (32'h0),
    .mc1_htrans    (2'b00),
    .mc1_hwrite    (1'b0),
    .mc1_hsize     (3'b000),
    .mc1_hburst    (3'b000),
    .mc1_hprot     (4'h0),
    .mc1_hwdata    (32'h0),
    .mc1_hrdata    (),
    .mc1_hready    (),
    .mc1_hresp     (),
    .mc2_haddr     (32'h0),
    .mc2_htrans    (2'b00),
    .mc2_hwrite    (1'b0),
    .mc2_hsize     (3'b000),
    .mc2_hburst    (3'b000),
    .mc2_hprot     (4'h0),
    .mc2_hwdata    (32'h0),
    .mc2_hrdata    (),
    .mc2_hready    (),
    .mc2_hresp     (),
    .flag_div      (),
    .flag_err      (),
    .tgt0_haddr    (),
    .tgt0_htrans   (),
    .tgt0_hwrite   (),
    .tgt0_hsize    (),
    .tgt0_hburst   (),
    .tgt0_hprot    (),
    .tgt0_hwdata   (),
    .tgt0_hrdata   (32'h0),
    .tgt0_hready   (1'b1),
    .tgt0_hresp    (1'b0),
    .tgt1_haddr    (),
    .tgt1_htrans   (),
    .tgt1_hwrite   (),
    .tgt1_hsize    (),
    .tgt1_hburst   (),
    .tgt1_hprot    (),
    .tgt1_hwdata   (),
    .tgt1_hrdata   (32'h0),
    .tgt1_hready   (1'b1),
    .tgt1_hresp    (1'b0),
    .tgt2_haddr    (),
    .tgt2_htrans   (),
    .tgt2_hwrite   (),
    .tgt2_hsize    (),
    .tgt2_hburst   (),
    .tgt2_hprot    (),
    .tgt2_hwdata   (),
    .tgt2_hrdata   (32'h0),
    .tgt2_hready   (1'b1),
    .tgt2_hresp    (1'b0),
    .dma_wr_i      (144'h0),
    .dma_wr_o      (),
    .dma_rd_i      (144'h0),
    .dma_rd_o      (),
    .ctl_hsel      (1'b0),
    .ctl_haddr     (12'h0),
    .ctl_htrans    (2'b00),
    .ctl_hwrite    (1'b0),
    .ctl_hsize     (3'b010),
    .ctl_hwdata    (32'h0),
    .ctl_hready    (1'b1),
    .ctl_hreadyout (),
    .ctl_hrdata    (),
    .ctl_hresp     (),
    .ctl_irq       (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // 0101 for the first half of the run and 0011 for the second. Odd chains
  // get the inverse, so that two chains shorted together cannot pass.
  function automatic bit pattern_bit(input int cycle, input int half, input int chain);
    bit value;
    value = (cycle < half) ? cycle[0] : cycle[1];
    return value ^ chain[0];
  endfunction

  // ==========================================================================
  // Flush
  // ==========================================================================

  int longest = 0;
  int half;
  int cycles;
  int compared [CHAINS];
  int mismatched [CHAINS];
  int total_compared = 0;
  int total_mismatched = 0;
  int stitched = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest  = (chain_length(chain) > longest) ? chain_length(chain) : longest;
      stitched += chain_length(chain);
      compared[chain]   = 0;
      mismatched[chain] = 0;
    end
    half   = longest + MARGIN;
    cycles = 2 * half;

    // The resets are pulsed once and then held inactive. With test_mode 1
    // every reset synchronizer passes its pin, so no flip-flop is reset
    // while the chains shift.
    repeat (2) @(negedge core_clk);
    core_rst_n = 1'b1;
    hrst_n     = 1'b1;
    rx_rst_n   = 3'b111;

    // Bit k enters before rising edge k. After edge k the last flip-flop of
    // a chain of length L holds bit k - L + 1.
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern_bit(0, half, chain);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        bit expected;
        source = cycle - chain_length(chain) + 1;
        if (source >= 0) begin
          expected = pattern_bit(source, half, chain) ^ chain_inverted(chain);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatched[chain]++;
            if (mismatched[chain] <= 3) begin
              $display("SCAN mismatch chain %0d cycle %0d: %b, expected %b", chain, cycle, scan_out[chain],
                       expected);
            end
          end
        end
        scan_in[chain] = pattern_bit(cycle + 1, half, chain);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: %0d flip-flops, %0d bits compared, %0d mismatches", chain, chain_length(chain),
               compared[chain], mismatched[chain]);
      total_compared   += compared[chain];
      total_mismatched += mismatched[chain];
    end

    if (stitched != FLOPS) begin
      $display("SCAN FAIL %0d of %0d flip-flops are on the chains", stitched, FLOPS);
    end else if (total_compared == 0) begin
      $display("SCAN FAIL nothing compared");
    end else if (total_mismatched != 0) begin
      $display("SCAN FAIL %0d mismatches", total_mismatched);
    end else begin
      $display("SCAN PASS %0d chains, %0d flip-flops, 0101 and 0011 flushed, %0d bits compared", CHAINS, FLOPS,
               total_compared);
    end
    $finish;
  end

endmodule
