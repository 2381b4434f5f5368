// ============================================================================
// xcheck_tb.sv : no unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

// A netlist with split ports is simulated through a wrapper with bus ports.
`ifndef DUT
`define DUT lsi
`endif

module xcheck_tb;

  localparam real CORE_HALF   = 3.75;
  localparam int  RESET_EDGES = 4;
  localparam int  IDLE_CYCLES = 400;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic       core_clk   = 1'b0;
  logic       hclk       = 1'b0;
  logic [2:0] rx_clk     = 3'b000;
  logic       core_rst_n = 1'b0;
  logic       hrst_n     = 1'b0;
  logic [2:0] rx_rst_n   = 3'b000;

  // hclk rises with every second core_clk edge. Both are driven with
  // blocking assignments in one time step, so neither domain sees the other's
  // new values on a shared edge.
  always #(CORE_HALF) core_clk = ~core_clk;
  initial begin
    #(CORE_HALF);
    forever begin
      hclk = 1'b1;
      #(2.0 * CORE_HALF) hclk = 1'b0;
      #(2.0 * CORE_HALF);
    end
  end

  // Each checker clock gets its own phase, none of them on a core_clk edge.
  initial begin
    #1.3 forever #(CORE_HALF) rx_clk[0] = ~rx_clk[0];
  end
  initial begin
    #2.9 forever #(CORE_HALF) rx_clk[1] = ~rx_clk[1];
  end
  initial begin
    #6.4 forever #(CORE_HALF) rx_clk[2] = ~rx_clk[2];
  end

  // ==========================================================================
  // Idle inputs
  // ==========================================================================

  // An all-zero request lane has odd parity only with its parity bit set.
  logic [79:0]  rx_data  = '0;
  logic [3:0]   rx_par   = 4'hF;
  logic [143:0] dma_wr_i = '0;
  logic [143:0] dma_rd_i = '0;

  // ==========================================================================
  // Block under test
  // ==========================================================================

  logic         tx_clk0, tx_clk1, tx_clk2;
  logic [35:0]  tx_data0, tx_data1, tx_data2;
  logic [31:0]  mc0_hrdata, mc1_hrdata, mc2_hrdata;
  logic         mc0_hready, mc1_hready, mc2_hready;
  logic         mc0_hresp, mc1_hresp, mc2_hresp;
  logic [2:0]   flag_div, flag_err;
  logic [31:0]  tgt0_haddr, tgt1_haddr, tgt2_haddr;
  logic [1:0]   tgt0_htrans, tgt1_htrans, tgt2_htrans;
  logic         tgt0_hwrite, tgt1_hwrite, tgt2_hwrite;
  logic [2:0]   tgt0_hsize, tgt1_hsize, tgt2_hsize;
  logic [2:0]   tgt0_hburst, tgt1_hburst, tgt2_hburst;
  logic [3:0]   tgt0_hprot, tgt1_hprot, tgt2_hprot;
  logic [31:0]  tgt0_hwdata, tgt1_hwdata, tgt2_hwdata;
  logic [143:0] dma_wr_o, dma_rd_o;
  logic         ctl_hreadyout, ctl_hresp, ctl_irq;
  logic [31:0]  ctl_hrdata;
  logic [7:0]   scan_out;

  `DUT dut (
    .core_clk      (core_clk),
    .hclk          (hclk),
    .core_rst_n    (core_rst_n),
    .hrst_n        (hrst_n),
    .rx_clk0       (rx_clk[0]),
    .rx_rst_n0     (rx_rst_n[0]),
    .rx_data0      (rx_data),
    .rx_par0       (rx_par),
    .tx_clk0       (tx_clk0),
    .tx_data0      (tx_data0),
    .rx_clk1       (rx_clk[1]),
    .rx_rst_n1     (rx_rst_n[1]),
    .rx_data1      (rx_data),
    .rx_par1       (rx_par),
    .tx_clk1       (tx_clk1),
    .tx_data1      (tx_data1),
    .rx_clk2       (rx_clk[2]),
    .rx_rst_n2     (rx_rst_n[2]),
    .rx_data2      (rx_data),
    .rx_par2       (rx_par),
    .tx_clk2       (tx_clk2),
    .tx_data2      (tx_data2),
    .mc0_haddr     (32'h0),
    .mc0_htrans    (2'b00),
    .mc0_hwrite    (1'b0),
    .mc0_hsize     (3'b010),
    .mc0_hburst    (3'b000),
    .mc0_hprot     (4'h3),
    .mc0_hwdata    (32'h0),
    .mc0_hrdata    (mc0_hrdata),
    .mc0_hready    (mc0_hready),
    .mc0_hresp     (mc0_hresp),
    .mc1_haddr     (32'h0),
    .mc1_htrans    (2'b00),
    .mc1_hwrite    (1'b0),
    .mc1_hsize     (3'b010),
    .mc1_hburst    (3'b000),
    .mc1_hprot     (4'h3),
    .mc1_hwdata    (32'h0),
    .mc1_hrdata    (mc1_hrdata),
    .mc1_hready    (mc1_hready),
    .mc1_hresp     (mc1_hresp),
    .mc2_haddr     (32'h0),
    .mc2_htrans    (2'b00),
    .mc2_hwrite    (1'b0),
    .mc2_hsize     (3'b010),
    .mc2_hburst    (3'b000),
    .mc2_hprot     (4'h3),
    .mc2_hwdata    (32'h0),
    .mc2_hrdata    (mc2_hrdata),
    .mc2_hready    (mc2_hready),
    .mc2_hresp     (mc2_hresp),
    .flag_div      (flag_div),
    .flag_err      (flag_err),
    .tgt0_haddr    (tgt0_haddr),
    .tgt0_htrans   (tgt0_htrans),
    .tgt0_hwrite   (tgt0_hwrite),
    .tgt0_hsize    (tgt0_hsize),
    .tgt0_hburst   (tgt0_hburst),
    .tgt0_hprot    (tgt0_hprot),
    .tgt0_hwdata   (tgt0_hwdata),
    .tgt0_hrdata   (32'h0),
    .tgt0_hready   (1'b1),
    .tgt0_hresp    (1'b0),
    .tgt1_haddr    (tgt1_haddr),
    .tgt1_htrans   (tgt1_htrans),
    .tgt1_hwrite   (tgt1_hwrite),
    .tgt1_hsize    (tgt1_hsize),
    .tgt1_hburst   (tgt1_hburst),
    .tgt1_hprot    (tgt1_hprot),
    .tgt1_hwdata   (tgt1_hwdata),
    .tgt1_hrdata   (32'h0),
    .tgt1_hready   (1'b1),
    .tgt1_hresp    (1'b0),
    .tgt2_haddr    (tgt2_haddr),
    .tgt2_htrans   (tgt2_htrans),
    .tgt2_hwrite   (tgt2_hwrite),
    .tgt2_hsize    (tgt2_hsize),
    .tgt2_hburst   (tgt2_hburst),
    .tgt2_hprot    (tgt2_hprot),
    .tgt2_hwdata   (tgt2_hwdata),
    .tgt2_hrdata   (32'h0),
    .tgt2_hready   (1'b1),
    .tgt2_hresp    (1'b0),
    .dma_wr_i      (dma_wr_i),
    .dma_wr_o      (dma_wr_o),
    .dma_rd_i      (dma_rd_i),
    .dma_rd_o      (dma_rd_o),
    .ctl_hsel      (1'b0),
    .ctl_haddr     (12'h0),
    .ctl_htrans    (2'b00),
    .ctl_hwrite    (1'b0),
    .ctl_hsize     (3'b010),
    .ctl_hwdata    (32'h0),
    .ctl_hready    (1'b1),
    .ctl_hreadyout (ctl_hreadyout),
    .ctl_hrdata    (ctl_hrdata),
    .ctl_hresp     (ctl_hresp),
    .ctl_irq       (ctl_irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Checked outputs
  // ==========================================================================

  // The target address and write data hold their last values outside an
  // address phase, and scan_out is not defined in functional operation, so
  // none of them is checked. The DMA buses are checked because their value
  // follows the idle inputs two cycles later, in reset or not.
  int unknown  = 0;
  int checks   = 0;
  int outputs  = 0;
  int reported = 0;
  bit [63:0] seen = '0;

  task automatic check_port(input int index, input string name, input logic [143:0] value);
    checks++;
    outputs = (index + 1 > outputs) ? index + 1 : outputs;
    if ($isunknown(value)) begin
      unknown++;
      if (!seen[index]) begin
        seen[index] = 1'b1;
        reported++;
        $display("XCHECK unknown %-14s = %h at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  task automatic check_outputs();
    check_port( 0, "tx_clk0",       tx_clk0);
    check_port( 1, "tx_clk1",       tx_clk1);
    check_port( 2, "tx_clk2",       tx_clk2);
    check_port( 3, "tx_data0",      tx_data0);
    check_port( 4, "tx_data1",      tx_data1);
    check_port( 5, "tx_data2",      tx_data2);
    check_port( 6, "mc0_hrdata",    mc0_hrdata);
    check_port( 7, "mc1_hrdata",    mc1_hrdata);
    check_port( 8, "mc2_hrdata",    mc2_hrdata);
    check_port( 9, "mc0_hready",    mc0_hready);
    check_port(10, "mc1_hready",    mc1_hready);
    check_port(11, "mc2_hready",    mc2_hready);
    check_port(12, "mc0_hresp",     mc0_hresp);
    check_port(13, "mc1_hresp",     mc1_hresp);
    check_port(14, "mc2_hresp",     mc2_hresp);
    check_port(15, "flag_div",      flag_div);
    check_port(16, "flag_err",      flag_err);
    check_port(17, "tgt0_htrans",   tgt0_htrans);
    check_port(18, "tgt1_htrans",   tgt1_htrans);
    check_port(19, "tgt2_htrans",   tgt2_htrans);
    check_port(20, "tgt0_hwrite",   tgt0_hwrite);
    check_port(21, "tgt1_hwrite",   tgt1_hwrite);
    check_port(22, "tgt2_hwrite",   tgt2_hwrite);
    check_port(23, "tgt0_hsize",    tgt0_hsize);
    check_port(24, "tgt1_hsize",    tgt1_hsize);
    check_port(25, "tgt2_hsize",    tgt2_hsize);
    check_port(26, "tgt0_hburst",   tgt0_hburst);
    check_port(27, "tgt1_hburst",   tgt1_hburst);
    check_port(28, "tgt2_hburst",   tgt2_hburst);
    check_port(29, "tgt0_hprot",    tgt0_hprot);
    check_port(30, "tgt1_hprot",    tgt1_hprot);
    check_port(31, "tgt2_hprot",    tgt2_hprot);
    check_port(32, "dma_wr_o",      dma_wr_o);
    check_port(33, "dma_rd_o",      dma_rd_o);
    check_port(34, "ctl_hreadyout", ctl_hreadyout);
    check_port(35, "ctl_hrdata",    ctl_hrdata);
    check_port(36, "ctl_hresp",     ctl_hresp);
    check_port(37, "ctl_irq",       ctl_irq);
  endtask

  // ==========================================================================
  // Reset, release and idle run
  // ==========================================================================

  initial begin
    // hold every reset over several edges of every clock
    repeat (RESET_EDGES) @(posedge hclk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    hrst_n     = 1'b1;
    rx_rst_n   = 3'b111;

    // Sample in the middle of each core cycle, away from every edge. Both
    // levels of tx_clkN are seen because rx_clkN is not in phase.
    repeat (2 * IDLE_CYCLES) begin
      #(CORE_HALF / 2.0);
      check_outputs();
      #(CORE_HALF / 2.0);
    end

    if (checks == 0) begin
      $display("XCHECK FAIL no sample taken");
    end else if (unknown != 0) begin
      $display("XCHECK FAIL %0d unknown samples on %0d outputs", unknown, reported);
    end else begin
      $display("XCHECK PASS %0d outputs known in %0d samples over %0d cycles", outputs, checks,
               IDLE_CYCLES);
    end
    $finish;
  end

endmodule
