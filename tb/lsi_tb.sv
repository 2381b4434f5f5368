// ============================================================================
// lsi_tb.sv : self-checking top-level testbench of lsi
// ============================================================================
`timescale 1ns/1ps

module lsi_tb;

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] NONSEQ = 2'd2;

  // register offsets
  localparam logic [11:0] ID           = 12'h000;
  localparam logic [11:0] CTRL         = 12'h004;
  localparam logic [11:0] STATUS       = 12'h008;
  localparam logic [11:0] IRQ_EN       = 12'h00C;
  localparam logic [11:0] LAG0         = 12'h010;
  localparam logic [11:0] SLOT_COMMIT  = 12'h020;
  localparam logic [11:0] SLOT_COUNT   = 12'h024;
  localparam logic [11:0] ECC_INJ      = 12'h030;
  localparam logic [11:0] DIV_CAUSE0   = 12'h040;
  localparam logic [11:0] LINK_STATUS0 = 12'h050;
  localparam logic [11:0] ECC_COUNT0   = 12'h060;
  localparam logic [11:0] CMP_COUNT0   = 12'h070;
  localparam logic [11:0] SLOT0_LO     = 12'h100;

  // reset values of the shadow tables
  localparam logic [31:0] SLOT_LO_RESET = 32'hDCED_CEDC;
  localparam logic [31:0] SLOT_HI_RESET = 32'hFEDC_EDCE;

  // LINK_STATUS bits
  localparam logic [31:0] L_PARITY   = 32'h01;
  localparam logic [31:0] L_UNDERRUN = 32'h02;
  localparam logic [31:0] L_OVERRUN  = 32'h04;
  localparam logic [31:0] L_RESET    = 32'h20;

  // ==========================================================================
  // Clocks, resets and cycle count
  // ==========================================================================
  real   period = 7.5;
  string test   = "workload";

  logic core_clk   = 1'b0;
  logic hclk       = 1'b0;
  logic core_rst_n = 1'b0;
  logic hrst_n     = 1'b0;
  logic rx_rst_n [3];
  bit   clocks_go  = 1'b0;
  bit   hclk_hold  = 1'b0;
  bit   core_hold  = 1'b0;
  logic test_mode  = 1'b0;
  logic scan_en    = 1'b0;
  int   cycle      = 0;
  logic core_reset_flag = 1'b1;

  // core_hold leaves out whole core_clk periods, and hclk with them
  initial begin
    wait (clocks_go);
    forever begin
      #(period / 2.0);
      if (!core_hold) begin
        core_clk = 1'b1;
        hclk     = hclk_hold ? 1'b0 : ~hclk;
      end
      #(period / 2.0);
      core_clk = 1'b0;
    end
  end

  // The target ports take a synchronous copy of core_rst_n, 0 from the first
  // edge after the pin falls. An address phase that a target samples is in
  // reset when the copy was 0 in the cycle of its grant.
  logic core_stage = 1'b0;
  logic core_copy  = 1'b0;

  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      core_stage <= 1'b0;
    else
      core_stage <= 1'b1;

  always @(posedge core_clk) begin
    cycle           <= cycle + 1;
    core_copy       <= core_stage;
    core_reset_flag <= !core_copy;
  end

  // ==========================================================================
  // Design under test and its surroundings
  // ==========================================================================
  logic [31:0]  mc_haddr  [3];
  logic [1:0]   mc_htrans [3];
  logic         mc_hwrite [3];
  logic [2:0]   mc_hsize  [3];
  logic [2:0]   mc_hburst [3];
  logic [3:0]   mc_hprot  [3];
  logic [31:0]  mc_hwdata [3];
  logic [31:0]  mc_hrdata [3];
  logic         mc_hready [3];
  logic         mc_hresp  [3];

  logic [31:0]  tgt_haddr  [3];
  logic [1:0]   tgt_htrans [3];
  logic         tgt_hwrite [3];
  logic [2:0]   tgt_hsize  [3];
  logic [2:0]   tgt_hburst [3];
  logic [3:0]   tgt_hprot  [3];
  logic [31:0]  tgt_hwdata [3];
  logic [31:0]  tgt_hrdata [3];
  logic         tgt_hready [3];
  logic         tgt_hresp  [3];

  logic         rx_clk  [3];
  logic [79:0]  rx_data [3];
  logic [3:0]   rx_par  [3];
  logic         tx_clk  [3];
  logic [35:0]  tx_data [3];
  logic [2:0]   flag_div;
  logic [2:0]   flag_err;

  logic [143:0] dma_wr_i = '0;
  logic [143:0] dma_rd_i = '0;
  logic [143:0] dma_wr_o;
  logic [143:0] dma_rd_o;

  logic         ctl_hsel   = 1'b0;
  logic [11:0]  ctl_haddr  = '0;
  logic [1:0]   ctl_htrans = IDLE;
  logic         ctl_hwrite = 1'b0;
  logic [2:0]   ctl_hsize  = 3'd2;
  logic [31:0]  ctl_hwdata = '0;
  logic         ctl_hready;
  logic         ctl_hreadyout;
  logic [31:0]  ctl_hrdata;
  logic         ctl_hresp;
  logic         ctl_irq;
  logic [7:0]   scan_out;

  // single slave on the control bus
  assign ctl_hready = ctl_hreadyout;

  lsi dut (
    .core_clk      (core_clk),
    .hclk          (hclk),
    .core_rst_n    (core_rst_n),
    .hrst_n        (hrst_n),
    .rx_rst_n0     (rx_rst_n[0]),
    .rx_rst_n1     (rx_rst_n[1]),
    .rx_rst_n2     (rx_rst_n[2]),
    .rx_clk0       (rx_clk[0]),
    .rx_clk1       (rx_clk[1]),
    .rx_clk2       (rx_clk[2]),
    .rx_data0      (rx_data[0]),
    .rx_data1      (rx_data[1]),
    .rx_data2      (rx_data[2]),
    .rx_par0       (rx_par[0]),
    .rx_par1       (rx_par[1]),
    .rx_par2       (rx_par[2]),
    .tx_clk0       (tx_clk[0]),
    .tx_clk1       (tx_clk[1]),
    .tx_clk2       (tx_clk[2]),
    .tx_data0      (tx_data[0]),
    .tx_data1      (tx_data[1]),
    .tx_data2      (tx_data[2]),
    .mc0_haddr     (mc_haddr[0]),
    .mc1_haddr     (mc_haddr[1]),
    .mc2_haddr     (mc_haddr[2]),
    .mc0_htrans    (mc_htrans[0]),
    .mc1_htrans    (mc_htrans[1]),
    .mc2_htrans    (mc_htrans[2]),
    .mc0_hwrite    (mc_hwrite[0]),
    .mc1_hwrite    (mc_hwrite[1]),
    .mc2_hwrite    (mc_hwrite[2]),
    .mc0_hsize     (mc_hsize[0]),
    .mc1_hsize     (mc_hsize[1]),
    .mc2_hsize     (mc_hsize[2]),
    .mc0_hburst    (mc_hburst[0]),
    .mc1_hburst    (mc_hburst[1]),
    .mc2_hburst    (mc_hburst[2]),
    .mc0_hprot     (mc_hprot[0]),
    .mc1_hprot     (mc_hprot[1]),
    .mc2_hprot     (mc_hprot[2]),
    .mc0_hwdata    (mc_hwdata[0]),
    .mc1_hwdata    (mc_hwdata[1]),
    .mc2_hwdata    (mc_hwdata[2]),
    .mc0_hrdata    (mc_hrdata[0]),
    .mc1_hrdata    (mc_hrdata[1]),
    .mc2_hrdata    (mc_hrdata[2]),
    .mc0_hready    (mc_hready[0]),
    .mc1_hready    (mc_hready[1]),
    .mc2_hready    (mc_hready[2]),
    .mc0_hresp     (mc_hresp[0]),
    .mc1_hresp     (mc_hresp[1]),
    .mc2_hresp     (mc_hresp[2]),
    .flag_div      (flag_div),
    .flag_err      (flag_err),
    .tgt0_haddr    (tgt_haddr[0]),
    .tgt1_haddr    (tgt_haddr[1]),
    .tgt2_haddr    (tgt_haddr[2]),
    .tgt0_htrans   (tgt_htrans[0]),
    .tgt1_htrans   (tgt_htrans[1]),
    .tgt2_htrans   (tgt_htrans[2]),
    .tgt0_hwrite   (tgt_hwrite[0]),
    .tgt1_hwrite   (tgt_hwrite[1]),
    .tgt2_hwrite   (tgt_hwrite[2]),
    .tgt0_hsize    (tgt_hsize[0]),
    .tgt1_hsize    (tgt_hsize[1]),
    .tgt2_hsize    (tgt_hsize[2]),
    .tgt0_hburst   (tgt_hburst[0]),
    .tgt1_hburst   (tgt_hburst[1]),
    .tgt2_hburst   (tgt_hburst[2]),
    .tgt0_hprot    (tgt_hprot[0]),
    .tgt1_hprot    (tgt_hprot[1]),
    .tgt2_hprot    (tgt_hprot[2]),
    .tgt0_hwdata   (tgt_hwdata[0]),
    .tgt1_hwdata   (tgt_hwdata[1]),
    .tgt2_hwdata   (tgt_hwdata[2]),
    .tgt0_hrdata   (tgt_hrdata[0]),
    .tgt1_hrdata   (tgt_hrdata[1]),
    .tgt2_hrdata   (tgt_hrdata[2]),
    .tgt0_hready   (tgt_hready[0]),
    .tgt1_hready   (tgt_hready[1]),
    .tgt2_hready   (tgt_hready[2]),
    .tgt0_hresp    (tgt_hresp[0]),
    .tgt1_hresp    (tgt_hresp[1]),
    .tgt2_hresp    (tgt_hresp[2]),
    .dma_wr_i      (dma_wr_i),
    .dma_wr_o      (dma_wr_o),
    .dma_rd_i      (dma_rd_i),
    .dma_rd_o      (dma_rd_o),
    .ctl_hsel      (ctl_hsel),
    .ctl_haddr     (ctl_haddr),
    .ctl_htrans    (ctl_htrans),
    .ctl_hwrite    (ctl_hwrite),
    .ctl_hsize     (ctl_hsize),
    .ctl_hwdata    (ctl_hwdata),
    .ctl_hready    (ctl_hready),
    .ctl_hreadyout (ctl_hreadyout),
    .ctl_hrdata    (ctl_hrdata),
    .ctl_hresp     (ctl_hresp),
    .ctl_irq       (ctl_irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // reference model
  logic        core_up;
  logic        mc_hready_p [3];
  logic        mc_hresp_p  [3];
  logic [31:0] mc_hrdata_p [3];
  logic        tgt_addr_p  [3];
  logic [31:0] tgt_haddr_p [3];
  logic        tgt_hwrite_p [3];
  logic [2:0]  tgt_hsize_p [3];
  logic [3:0]  tgt_hprot_p [3];
  logic        tgt_wvalid_p [3];
  logic [31:0] tgt_hwdata_p [3];
  logic [2:0]  overrun_p;
  logic [4:0]  slot_p;
  logic [33:0] dep_resp [3];
  logic [76:0] dep_req  [3];
  logic        dep_sot  [3];
  logic [2:0]  dep_meta [3];
  logic        hclk_up;
  logic        ctl_hreadyout_p;
  logic        ctl_hresp_p;
  logic [31:0] ctl_hrdata_p;
  logic [31:0] ctl_hrdata_mask;
  logic [2:0]  pair_en_p;
  logic [7:0]  lag_p [3];

  lsi_ref u_ref (
    .core_clk        (core_clk),
    .hclk            (hclk),
    .core_rst_n      (core_rst_n),
    .hrst_n          (hrst_n),
    .mc_haddr        (mc_haddr),
    .mc_htrans       (mc_htrans),
    .mc_hwrite       (mc_hwrite),
    .mc_hsize        (mc_hsize),
    .mc_hburst       (mc_hburst),
    .mc_hprot        (mc_hprot),
    .mc_hwdata       (mc_hwdata),
    .tgt_htrans      (tgt_htrans),
    .tgt_hready      (tgt_hready),
    .tgt_hresp       (tgt_hresp),
    .tgt_hrdata      (tgt_hrdata),
    .ctl_hsel        (ctl_hsel),
    .ctl_haddr       (ctl_haddr),
    .ctl_htrans      (ctl_htrans),
    .ctl_hwrite      (ctl_hwrite),
    .ctl_hsize       (ctl_hsize),
    .ctl_hwdata      (ctl_hwdata),
    .ctl_hready      (ctl_hready),
    .core_up         (core_up),
    .mc_hready_p     (mc_hready_p),
    .mc_hresp_p      (mc_hresp_p),
    .mc_hrdata_p     (mc_hrdata_p),
    .tgt_addr_p      (tgt_addr_p),
    .tgt_haddr_p     (tgt_haddr_p),
    .tgt_hwrite_p    (tgt_hwrite_p),
    .tgt_hsize_p     (tgt_hsize_p),
    .tgt_hprot_p     (tgt_hprot_p),
    .tgt_wvalid_p    (tgt_wvalid_p),
    .tgt_hwdata_p    (tgt_hwdata_p),
    .overrun         (overrun_p),
    .slot            (slot_p),
    .dep_resp        (dep_resp),
    .dep_req         (dep_req),
    .dep_sot         (dep_sot),
    .dep_meta        (dep_meta),
    .hclk_up         (hclk_up),
    .ctl_hreadyout_p (ctl_hreadyout_p),
    .ctl_hresp_p     (ctl_hresp_p),
    .ctl_hrdata_p    (ctl_hrdata_p),
    .ctl_hrdata_mask (ctl_hrdata_mask),
    .pair_en         (pair_en_p),
    .lag             (lag_p)
  );

  // main cores, targets and checker links
  logic checks_on = 1'b0;

  for (genvar n = 0; n < 3; n++) begin : g_pair
    ahb_core u_core (
      .clk    (core_clk),
      .rst_n  (core_rst_n),
      .id     (2'(n)),
      .hready (mc_hready[n]),
      .hresp  (mc_hresp[n]),
      .hrdata (mc_hrdata[n]),
      .haddr  (mc_haddr[n]),
      .htrans (mc_htrans[n]),
      .hwrite (mc_hwrite[n]),
      .hsize  (mc_hsize[n]),
      .hburst (mc_hburst[n]),
      .hprot  (mc_hprot[n]),
      .hwdata (mc_hwdata[n])
    );

    ahb_target u_tgt (
      .clk        (core_clk),
      .id         (2'(n)),
      .core_reset (core_reset_flag),
      .core_rst_n (core_rst_n),
      .checks_on  (checks_on),
      .haddr      (tgt_haddr[n]),
      .htrans     (tgt_htrans[n]),
      .hwrite     (tgt_hwrite[n]),
      .hsize      (tgt_hsize[n]),
      .hburst     (tgt_hburst[n]),
      .hprot      (tgt_hprot[n]),
      .hwdata     (tgt_hwdata[n]),
      .hready     (tgt_hready[n]),
      .hresp      (tgt_hresp[n]),
      .hrdata     (tgt_hrdata[n])
    );

    link_agent u_link (
      .core_clk   (core_clk),
      .cycle      (cycle),
      .id         (2'(n)),
      .core_rst_n (core_rst_n),
      .rx_rst_n   (rx_rst_n[n]),
      .checks_on  (checks_on),
      .core_up    (core_up),
      .dep_resp   (dep_resp[n]),
      .dep_req    (dep_req[n]),
      .dep_sot    (dep_sot[n]),
      .dep_meta   (dep_meta[n]),
      .rx_clk     (rx_clk[n]),
      .rx_data    (rx_data[n]),
      .rx_par     (rx_par[n]),
      .tx_clk     (tx_clk[n]),
      .tx_data    (tx_data[n]),
      .flag_div   (flag_div[n]),
      .flag_err   (flag_err[n])
    );
  end

  // ==========================================================================
  // Error count
  // ==========================================================================
  int unsigned errors = 0;
  int          print_limit = 40;

  initial
    void'($value$plusargs("print_limit=%d", print_limit));

  task automatic fail(input string what);
    errors++;
    if (errors <= print_limit)
      $display("ERROR %0t: %s", $realtime, what);
  endtask

  function automatic int unsigned all_errors();
    return errors + g_pair[0].u_tgt.errors + g_pair[1].u_tgt.errors + g_pair[2].u_tgt.errors
         + g_pair[0].u_link.errors + g_pair[1].u_link.errors + g_pair[2].u_link.errors;
  endfunction

  // ==========================================================================
  // Cycle checks against the model
  // ==========================================================================
  always @(posedge core_clk) begin
    if (checks_on) begin
      for (int n = 0; n < 3; n++)
        if ({mc_hready[n], mc_hresp[n], mc_hrdata[n]} !== {mc_hready_p[n], mc_hresp_p[n], mc_hrdata_p[n]})
          fail($sformatf("mc%0d cycle %0d: hready %b hresp %b hrdata %h, expected %b %b %h", n, cycle,
                         mc_hready[n], mc_hresp[n], mc_hrdata[n],
                         mc_hready_p[n], mc_hresp_p[n], mc_hrdata_p[n]));
      for (int k = 0; k < 3; k++) begin
          if (tgt_htrans[k] !== (tgt_addr_p[k] ? NONSEQ : IDLE))
            fail($sformatf("tgt%0d cycle %0d: htrans %0d, expected %0d", k, cycle, tgt_htrans[k],
                           tgt_addr_p[k] ? NONSEQ : IDLE));
          else if (tgt_addr_p[k] && {tgt_haddr[k], tgt_hwrite[k], tgt_hsize[k], tgt_hprot[k]} !==
                                    {tgt_haddr_p[k], tgt_hwrite_p[k], tgt_hsize_p[k], tgt_hprot_p[k]})
            fail($sformatf("tgt%0d cycle %0d: address phase %h %b %0d %h, expected %h %b %0d %h", k, cycle,
                           tgt_haddr[k], tgt_hwrite[k], tgt_hsize[k], tgt_hprot[k],
                           tgt_haddr_p[k], tgt_hwrite_p[k], tgt_hsize_p[k], tgt_hprot_p[k]));
          if (tgt_wvalid_p[k] && tgt_hwdata[k] !== tgt_hwdata_p[k])
            fail($sformatf("tgt%0d cycle %0d: hwdata %h, expected %h", k, cycle, tgt_hwdata[k], tgt_hwdata_p[k]));
        end
      if (!core_up && (flag_div !== 3'b000 || flag_err !== 3'b000))
        fail($sformatf("flags %b %b while the core domain is in reset", flag_div, flag_err));
    end
  end

  // outputs while core_rst_n is low, between clock edges, clear of a pin that falls on the edge
  always @(negedge core_clk) begin
    #0.1;
    if (checks_on && !core_rst_n)
      for (int n = 0; n < 3; n++)
        if ({mc_hready[n], mc_hresp[n], mc_hrdata[n]} !== '0)
          fail($sformatf("mc%0d outputs not 0 in core reset", n));
  end

  always @(negedge core_rst_n) begin
    #0.2;
    if (checks_on)
      for (int n = 0; n < 3; n++)
        if ({mc_hready[n], mc_hresp[n], mc_hrdata[n]} !== '0 || flag_div[n] !== 1'b0 || flag_err[n] !== 1'b0)
          fail($sformatf("mc%0d outputs or flags not cleared at once by core_rst_n", n));
  end

  // control port
  always @(posedge hclk) begin
    if (checks_on) begin
      if (!hclk_up) begin
        if ({ctl_hreadyout, ctl_hresp, ctl_hrdata, ctl_irq} !== '0)
          fail("control port outputs not 0 in hclk reset");
      end else if (ctl_hreadyout !== ctl_hreadyout_p || ctl_hresp !== ctl_hresp_p)
        fail($sformatf("control port: hreadyout %b hresp %b, expected %b %b (addr %h)",
                       ctl_hreadyout, ctl_hresp, ctl_hreadyout_p, ctl_hresp_p, ctl_haddr));
      else if (ctl_hreadyout && ((ctl_hrdata ^ ctl_hrdata_p) & ctl_hrdata_mask) != 0)
        fail($sformatf("control port read %h, expected %h under mask %h",
                       ctl_hrdata, ctl_hrdata_p, ctl_hrdata_mask));
    end
  end

  always @(negedge hrst_n) begin
    #0.2;
    if (checks_on && {ctl_hreadyout, ctl_hresp, ctl_hrdata, ctl_irq} !== '0)
      fail("control port outputs not cleared at once by hrst_n");
  end

  // flag_err cycles of each pair, and ctl_irq held high, while a case asks
  int          err_log  [3][512];
  int          err_size [3] = '{0, 0, 0};
  bit          err_logging = 1'b0;
  bit          irq_watch   = 1'b0;

  always @(posedge core_clk)
    if (err_logging)
      for (int n = 0; n < 3; n++)
        if (flag_err[n] === 1'b1 && err_size[n] < 512) begin
          err_log[n][err_size[n]] = cycle;
          err_size[n]++;
        end

  always @(posedge hclk)
    if (irq_watch && ctl_irq !== 1'b1)
      fail("ctl_irq fell while its STATUS bit had an event in every cycle");

  // tx_clk edges, for test mode
  int unsigned tx_edges [3] = '{0, 0, 0};

  always @(posedge tx_clk[0]) tx_edges[0]++;
  always @(posedge tx_clk[1]) tx_edges[1]++;
  always @(posedge tx_clk[2]) tx_edges[2]++;

  // ==========================================================================
  // Transfers of core 1 as it drove them, and as target 1 took them
  // ==========================================================================
  typedef struct packed {
    logic [31:0] addr;
    logic        write;
    logic [2:0]  size;
    logic [3:0]  prot;
    logic [31:0] wdata;
  } xfer_t;

  xfer_t sb_core [$];
  int    sb_core_cycle [$];
  xfer_t sb_tgt [$];
  int    sb_tgt_cycle [$];
  bit    sb_on        = 1'b0;
  bit    sb_core_open = 1'b0;
  bit    sb_tgt_open  = 1'b0;
  xfer_t sb_core_now;
  xfer_t sb_tgt_now;
  int    sb_core_at;

  always @(posedge core_clk) begin
    automatic int c = cycle;

    // the core's write data, as sampled in the first cycle of its data phase
    if (sb_core_open) begin
      if (sb_core_now.write)
        sb_core_now.wdata = mc_hwdata[1];
      sb_core.push_back(sb_core_now);
      sb_core_cycle.push_back(sb_core_at);
      sb_core_open = 1'b0;
    end
    if (sb_on && mc_hready[1] === 1'b1 && mc_htrans[1][1]) begin
      sb_core_now  = '{mc_haddr[1], mc_hwrite[1], mc_hsize[1], mc_hprot[1], 32'd0};
      sb_core_at   = c;
      sb_core_open = 1'b1;
    end

    // the target's write data, as sampled when its data phase ends
    if (sb_tgt_open && tgt_hready[1] === 1'b1) begin
      if (sb_tgt_now.write)
        sb_tgt_now.wdata = tgt_hwdata[1];
      sb_tgt.push_back(sb_tgt_now);
      sb_tgt_open = 1'b0;
    end
    if (sb_on && tgt_htrans[1] == NONSEQ && tgt_hready[1] === 1'b1) begin
      sb_tgt_now  = '{tgt_haddr[1], tgt_hwrite[1], tgt_hsize[1], tgt_hprot[1], 32'd0};
      sb_tgt_open = 1'b1;
      sb_tgt_cycle.push_back(c);
    end
  end

  // ==========================================================================
  // Grants against the active tables, with each core's id in HADDR[25:24]
  // ==========================================================================
  logic [1:0]  owner_table  [3][32];
  bit          owner_check  [3] = '{0, 0, 0};
  int unsigned owner_grants [3][4];
  logic [4:0]  grant_slot = '0;

  always @(posedge core_clk) begin
    for (int k = 0; k < 3; k++)
      if (owner_check[k] && tgt_htrans[k] == NONSEQ) begin
        automatic logic [1:0] owner = tgt_haddr[k][25:24];
        owner_grants[k][owner]++;
        if (owner_table[k][grant_slot] !== owner)
          fail($sformatf("target %0d granted core %0d in slot %0d, whose entry is %0d", k, owner,
                         grant_slot, owner_table[k][grant_slot]));
      end
    grant_slot <= slot_p;
  end

  // Grants of each slot round against the table active before a commit and the
  // one committed. A round must follow one of them whole, and once a round has
  // followed the committed table alone, no later round may follow the old one.
  bit          round_watch = 1'b0;
  logic [63:0] round_old    [3];
  logic [63:0] round_new    [3];
  bit          fits_old     [3];
  bit          fits_new     [3];
  bit          round_moved  [3];

  always @(posedge core_clk)
    if (round_watch) begin
      for (int k = 0; k < 3; k++)
        if (tgt_htrans[k] == NONSEQ) begin
          automatic logic [1:0] owner = tgt_haddr[k][25:24];
          if (round_old[k][2*grant_slot +: 2] !== owner)
            fits_old[k] = 1'b0;
          if (round_new[k][2*grant_slot +: 2] !== owner)
            fits_new[k] = 1'b0;
        end
      if (grant_slot == 5'd31)
        for (int k = 0; k < 3; k++) begin
          if (!fits_old[k] && !fits_new[k])
            fail($sformatf("target %0d: the grants of the slot round ending in cycle %0d follow neither whole table",
                           k, cycle));
          else if (fits_new[k] && !fits_old[k])
            round_moved[k] = 1'b1;
          else if (fits_old[k] && !fits_new[k] && round_moved[k])
            fail($sformatf("target %0d: the old table came back in the slot round ending in cycle %0d", k, cycle));
          fits_old[k] = 1'b1;
          fits_new[k] = 1'b1;
        end
    end

  task automatic watch_rounds(input logic [63:0] old_table [3], input logic [63:0] new_table [3]);
    for (int k = 0; k < 3; k++) begin
      round_old[k]   = old_table[k];
      round_new[k]   = new_table[k];
      fits_old[k]    = 1'b1;
      fits_new[k]    = 1'b1;
      round_moved[k] = 1'b0;
    end
    round_watch = 1'b1;
  endtask

  task automatic expect_owners(input int k, input logic [63:0] t);
    for (int s = 0; s < 32; s++)
      owner_table[k][s] = t[2*s +: 2];
    for (int o = 0; o < 4; o++)
      owner_grants[k][o] = 0;
    owner_check[k] = 1'b1;
  endtask

  // ==========================================================================
  // DMA buses, checked in every cycle and every reset
  // ==========================================================================
  logic [143:0] dma_wr_hist [4];
  logic [143:0] dma_rd_hist [4];
  int unsigned  dma_driven  = 0;
  int unsigned  dma_checked = 0;

  function automatic logic [143:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom(), 16'($urandom())};
  endfunction

  always @(posedge core_clk) begin
    automatic int c = cycle;
    if (dma_driven >= 3) begin
      dma_checked++;
      if (checks_on && (dma_wr_o !== dma_wr_hist[(c - 2) % 4] || dma_rd_o !== dma_rd_hist[(c - 2) % 4]))
        fail($sformatf("DMA buses in cycle %0d differ from their inputs two cycles earlier", c));
    end
    #0.5;
    dma_wr_i = random_word();
    dma_rd_i = random_word();
    dma_wr_hist[(c + 1) % 4] = dma_wr_i;
    dma_rd_hist[(c + 1) % 4] = dma_rd_i;
    dma_driven++;
  end

  // ==========================================================================
  // Control port write data
  // ==========================================================================
  // The master gives the write data with its address phase (ctl_wnext), and
  // HWDATA is driven here from what the bus does. It holds the data through
  // every cycle of a write's data phase, wait states and ERROR cycles
  // included. Every other cycle gets a new value of the other LAG range class
  // with another low byte, so that a design that samples HWDATA in the wrong
  // cycle takes another decision or another lag.
  logic [31:0] ctl_wnext  = '0;
  bit          ctl_wphase = 1'b0;
  logic [11:0] ctl_waddr  = '0;
  logic [31:0] ctl_wvalue = '0;
  int          ctl_wcycle = 0;

  function automatic logic [31:0] other_value(input logic [31:0] v);
    logic [31:0] x;
    if (v >= 32'd16 && v <= 32'd240) begin
      x = $urandom;
      x[8 + $urandom_range(0, 23)] = 1'b1;
      if (x[7:0] == v[7:0])
        x[7:0] = ~v[7:0];
    end else begin
      x = 32'($urandom_range(16, 240));
      if (x[7:0] == v[7:0])
        x = x == 32'd240 ? 32'd16 : x + 1;
    end
    return x;
  endfunction

  task automatic data_step();
    bit write_address;
    write_address = ctl_hsel === 1'b1 && ctl_htrans[1] === 1'b1 && ctl_hwrite === 1'b1;
    if (ctl_hready === 1'b1) begin
      ctl_wphase = write_address;
      ctl_wcycle = 0;
      if (write_address) begin
        ctl_waddr  = ctl_haddr;
        ctl_wvalue = ctl_wnext;
      end
    end else
      ctl_wcycle++;

    // after the master has driven its next address phase
    #0.7;
    write_address = ctl_hsel === 1'b1 && ctl_htrans[1] === 1'b1 && ctl_hwrite === 1'b1;
    if (ctl_wphase)
      ctl_hwdata = ctl_wvalue;
    else
      ctl_hwdata = other_value(write_address ? ctl_wnext : ctl_wvalue);
  endtask

  // the port runs on core_clk in test mode, with hclk held
  always @(posedge hclk)
    if (!test_mode)
      data_step();

  always @(posedge core_clk)
    if (test_mode)
      data_step();

  // ==========================================================================
  // Control port master
  // ==========================================================================
  int unsigned ctl_last_start = 0;
  int unsigned ctl_last_end   = 0;

  task automatic ctl_xfer(input logic [11:0] a, input bit write, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output bit err);
    @(posedge hclk);
    #0.5;
    ctl_last_start = cycle;
    ctl_hsel   = 1'b1;
    ctl_haddr  = a;
    ctl_htrans = NONSEQ;
    ctl_hwrite = write;
    ctl_hsize  = size;
    ctl_wnext  = wdata;
    do @(posedge hclk); while (ctl_hreadyout !== 1'b1);
    #0.5;
    ctl_hsel   = 1'b0;
    ctl_htrans = IDLE;
    do @(posedge hclk); while (ctl_hreadyout !== 1'b1);
    rdata = ctl_hrdata;
    err   = ctl_hresp;
    ctl_last_end = cycle + 1;
  endtask

  task automatic wr(input logic [11:0] a, input logic [31:0] d);
    logic [31:0] x;
    bit          e;
    ctl_xfer(a, 1'b1, d, 3'd2, x, e);
    if (e)
      fail($sformatf("write of %h to %h got ERROR", d, a));
  endtask

  task automatic wr_error(input logic [11:0] a, input logic [31:0] d, input logic [2:0] size = 3'd2);
    logic [31:0] x;
    bit          e;
    ctl_xfer(a, 1'b1, d, size, x, e);
    if (!e)
      fail($sformatf("write of %h to %h (size %0d) did not get ERROR", d, a, size));
  endtask

  task automatic rd(input logic [11:0] a, output logic [31:0] d);
    bit e;
    ctl_xfer(a, 1'b0, '0, 3'd2, d, e);
    if (e)
      fail($sformatf("read of %h got ERROR", a));
  endtask

  task automatic rd_error(input logic [11:0] a, input logic [2:0] size = 3'd2);
    logic [31:0] x;
    bit          e;
    ctl_xfer(a, 1'b0, '0, size, x, e);
    if (!e)
      fail($sformatf("read of %h (size %0d) did not get ERROR", a, size));
  endtask

  task automatic expect_reg(input logic [11:0] a, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] d;
    rd(a, d);
    if ((d & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, a, d, value, mask));
  endtask

  // write then read in the next cycle, as one pipelined pair
  task automatic wr_rd(input logic [11:0] aw, input logic [31:0] d, input logic [11:0] ar,
                       output logic [31:0] q, output int waits);
    @(posedge hclk);
    #0.5;
    ctl_hsel   = 1'b1;
    ctl_haddr  = aw;
    ctl_htrans = NONSEQ;
    ctl_hwrite = 1'b1;
    ctl_hsize  = 3'd2;
    ctl_wnext  = d;
    do @(posedge hclk); while (ctl_hreadyout !== 1'b1);
    #0.5;
    ctl_haddr  = ar;
    ctl_hwrite = 1'b0;
    do @(posedge hclk); while (ctl_hreadyout !== 1'b1);
    #0.5;
    ctl_hsel   = 1'b0;
    ctl_htrans = IDLE;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (ctl_hreadyout === 1'b1)
        break;
      waits++;
    end
    q = ctl_hrdata;
    if (ctl_hresp)
      fail($sformatf("read of %h after a write got ERROR", ar));
  endtask

  // ---- back-to-back transfers ------------------------------------------------
  // Each address phase after the first is driven in the data phase of the one
  // before and held while HREADY is 0, through ERROR cycles too. seq_resp
  // keeps one letter per data-phase cycle: W wait, O done, E and e the two
  // ERROR cycles.
  typedef struct {
    logic [11:0] addr;
    bit          write;
    logic [2:0]  size;
    logic [31:0] data;
  } ctl_op_t;

  ctl_op_t     seq_ops   [$];
  string       seq_resp  [$];
  logic [31:0] seq_rdata [$];
  int          seq_checked = 0;

  task automatic seq_wr(input logic [11:0] a, input logic [31:0] d, input logic [2:0] size = 3'd2);
    seq_ops.push_back('{a, 1'b1, size, d});
  endtask

  task automatic seq_rd(input logic [11:0] a);
    seq_ops.push_back('{a, 1'b0, 3'd2, 32'd0});
  endtask

  task automatic seq_drive(input int i);
    ctl_hsel   = 1'b1;
    ctl_haddr  = seq_ops[i].addr;
    ctl_htrans = NONSEQ;
    ctl_hwrite = seq_ops[i].write;
    ctl_hsize  = seq_ops[i].size;
    ctl_wnext  = seq_ops[i].data;
  endtask

  task automatic seq_run();
    int issued = 0;
    int open   = -1;
    int edges  = 0;
    seq_resp.delete();
    seq_rdata.delete();
    foreach (seq_ops[i]) begin
      seq_resp.push_back("");
      seq_rdata.push_back('0);
    end
    @(posedge hclk);
    #0.5;
    seq_drive(0);
    while (open >= 0 || issued < seq_ops.size()) begin
      bit taken;
      @(posedge hclk);
      edges++;
      if (open >= 0) begin
        case ({ctl_hreadyout, ctl_hresp})
          2'b00:   seq_resp[open] = {seq_resp[open], "W"};
          2'b10:   seq_resp[open] = {seq_resp[open], "O"};
          2'b01:   seq_resp[open] = {seq_resp[open], "E"};
          2'b11:   seq_resp[open] = {seq_resp[open], "e"};
          default: seq_resp[open] = {seq_resp[open], "x"};
        endcase
        if (ctl_hreadyout === 1'b1) begin
          seq_rdata[open] = ctl_hrdata;
          open = -1;
        end
      end
      taken = ctl_hreadyout === 1'b1 && issued < seq_ops.size();
      if (taken) begin
        open = issued;
        issued++;
        #0.5;
        if (issued < seq_ops.size())
          seq_drive(issued);
        else begin
          ctl_hsel   = 1'b0;
          ctl_htrans = IDLE;
        end
      end
      if (edges > 400) begin
        fail("control port sequence did not finish");
        break;
      end
    end
    ctl_hsel   = 1'b0;
    ctl_htrans = IDLE;
    seq_ops.delete();
  endtask

  // the response letters of transfer i, and the read data where one is given
  task automatic seq_expect(input int i, input string letters, input string what);
    seq_checked++;
    if (seq_resp[i] != letters)
      fail($sformatf("%s: response %s, expected %s", what, seq_resp[i], letters));
  endtask

  task automatic seq_expect_read(input int i, input string letters, input logic [31:0] mask,
                                 input logic [31:0] value, input string what);
    seq_expect(i, letters, what);
    if ((seq_rdata[i] & mask) !== (value & mask))
      fail($sformatf("%s: read %h, expected %h under mask %h", what, seq_rdata[i], value, mask));
  endtask

  // one transfer timed by core_clk, for test mode with hclk held still
  task automatic ctl_xfer_core(input logic [11:0] a, input bit write, input logic [31:0] wdata,
                               output logic [31:0] rdata, output bit err);
    int edges = 0;
    @(posedge core_clk);
    #0.5;
    ctl_hsel   = 1'b1;
    ctl_haddr  = a;
    ctl_htrans = NONSEQ;
    ctl_hwrite = write;
    ctl_hsize  = 3'd2;
    ctl_wnext  = wdata;
    do begin
      @(posedge core_clk);
      edges++;
    end while (ctl_hreadyout !== 1'b1 && edges < 8);
    #0.5;
    ctl_hsel   = 1'b0;
    ctl_htrans = IDLE;
    do begin
      @(posedge core_clk);
      edges++;
    end while (ctl_hreadyout !== 1'b1 && edges < 16);
    rdata = ctl_hrdata;
    err   = ctl_hresp;
    if (edges >= 16)
      fail($sformatf("test mode: control port gave no ready on core_clk edges for %h", a));
  endtask

  // ==========================================================================
  // Test steps
  // ==========================================================================
  task automatic cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic traffic(input bit on, input logic [2:0] targets = 3'b111, input int write_pct = 50,
                         input int burst_pct = 20, input int gap_max = 2);
    g_pair[0].u_core.targets   = targets;
    g_pair[0].u_core.write_pct = write_pct;
    g_pair[0].u_core.burst_pct = burst_pct;
    g_pair[0].u_core.gap_max   = gap_max;
    g_pair[0].u_core.run       = on;
    g_pair[1].u_core.targets   = targets;
    g_pair[1].u_core.write_pct = write_pct;
    g_pair[1].u_core.burst_pct = burst_pct;
    g_pair[1].u_core.gap_max   = gap_max;
    g_pair[1].u_core.run       = on;
    g_pair[2].u_core.targets   = targets;
    g_pair[2].u_core.write_pct = write_pct;
    g_pair[2].u_core.burst_pct = burst_pct;
    g_pair[2].u_core.gap_max   = gap_max;
    g_pair[2].u_core.run       = on;
  endtask

  task automatic core_run(input int n, input bit on);
    case (n)
      0: g_pair[0].u_core.run = on;
      1: g_pair[1].u_core.run = on;
      default: g_pair[2].u_core.run = on;
    endcase
  endtask

  task automatic target_waits(input int k, input int lo, input int hi);
    case (k)
      0: begin g_pair[0].u_tgt.wait_min = lo; g_pair[0].u_tgt.wait_max = hi; end
      1: begin g_pair[1].u_tgt.wait_min = lo; g_pair[1].u_tgt.wait_max = hi; end
      default: begin g_pair[2].u_tgt.wait_min = lo; g_pair[2].u_tgt.wait_max = hi; end
    endcase
  endtask

  // per-link settings and results through one place
  task automatic link_set(input int n, input string what, input int value);
    case (n)
      0: case (what)
        "turn":     g_pair[0].u_link.turn      = value;
        "div_any":  g_pair[0].u_link.div_any   = value[0];
        "err_any":  g_pair[0].u_link.err_any   = value[0];
        "inject":   g_pair[0].u_link.inj_class = value;
        "noise":    g_pair[0].u_link.noise     = value[0];
        "sot_off":  g_pair[0].u_link.sot_off   = value[0];
        "spur_sot": g_pair[0].u_link.spur_sot  = value[0];
        "late_sot": g_pair[0].u_link.late_sot  = value[0];
        "par_sot":  g_pair[0].u_link.par_on_sot = value[0];
        "par_data": g_pair[0].u_link.par_data  = value;
        "par_lane": g_pair[0].u_link.par_lane  = value;
        "free":     g_pair[0].u_link.shift_free = value[0];
        "ue_lo":    begin g_pair[0].u_link.ue_lo = value; g_pair[0].u_link.ue_armed = 1'b1; end
        "ue_hi":    g_pair[0].u_link.ue_hi     = value;
        "ue_mask":  g_pair[0].u_link.ue_mask   = 34'(value);
        "par_any":  g_pair[0].u_link.par_any   = value[0];
        "sot_early": g_pair[0].u_link.sot_early = value[0];
        "monitor_off": g_pair[0].u_link.monitor_off = value[0];
        "hold":     g_pair[0].u_link.hold      = value[0];
        "chatter":  g_pair[0].u_link.chatter   = value[0];
        "sequential": g_pair[0].u_link.sequential = value[0];
        "worst":    g_pair[0].u_link.worst_latency = value;
        "sot_window": begin
          g_pair[0].u_link.window_mark = g_pair[0].u_link.edge_count;
          g_pair[0].u_link.sot_window  = value;
        end
        default: $fatal(1, "unknown link setting %s", what);
      endcase
      1: case (what)
        "turn":     g_pair[1].u_link.turn      = value;
        "div_any":  g_pair[1].u_link.div_any   = value[0];
        "err_any":  g_pair[1].u_link.err_any   = value[0];
        "inject":   g_pair[1].u_link.inj_class = value;
        "noise":    g_pair[1].u_link.noise     = value[0];
        "sot_off":  g_pair[1].u_link.sot_off   = value[0];
        "spur_sot": g_pair[1].u_link.spur_sot  = value[0];
        "late_sot": g_pair[1].u_link.late_sot  = value[0];
        "par_sot":  g_pair[1].u_link.par_on_sot = value[0];
        "par_data": g_pair[1].u_link.par_data  = value;
        "par_lane": g_pair[1].u_link.par_lane  = value;
        "free":     g_pair[1].u_link.shift_free = value[0];
        "ue_lo":    begin g_pair[1].u_link.ue_lo = value; g_pair[1].u_link.ue_armed = 1'b1; end
        "ue_hi":    g_pair[1].u_link.ue_hi     = value;
        "ue_mask":  g_pair[1].u_link.ue_mask   = 34'(value);
        "par_any":  g_pair[1].u_link.par_any   = value[0];
        "sot_early": g_pair[1].u_link.sot_early = value[0];
        "monitor_off": g_pair[1].u_link.monitor_off = value[0];
        "hold":     g_pair[1].u_link.hold      = value[0];
        "chatter":  g_pair[1].u_link.chatter   = value[0];
        "sequential": g_pair[1].u_link.sequential = value[0];
        "worst":    g_pair[1].u_link.worst_latency = value;
        "sot_window": begin
          g_pair[1].u_link.window_mark = g_pair[1].u_link.edge_count;
          g_pair[1].u_link.sot_window  = value;
        end
        default: $fatal(1, "unknown link setting %s", what);
      endcase
      default: case (what)
        "turn":     g_pair[2].u_link.turn      = value;
        "div_any":  g_pair[2].u_link.div_any   = value[0];
        "err_any":  g_pair[2].u_link.err_any   = value[0];
        "inject":   g_pair[2].u_link.inj_class = value;
        "noise":    g_pair[2].u_link.noise     = value[0];
        "sot_off":  g_pair[2].u_link.sot_off   = value[0];
        "spur_sot": g_pair[2].u_link.spur_sot  = value[0];
        "late_sot": g_pair[2].u_link.late_sot  = value[0];
        "par_sot":  g_pair[2].u_link.par_on_sot = value[0];
        "par_data": g_pair[2].u_link.par_data  = value;
        "par_lane": g_pair[2].u_link.par_lane  = value;
        "free":     g_pair[2].u_link.shift_free = value[0];
        "ue_lo":    begin g_pair[2].u_link.ue_lo = value; g_pair[2].u_link.ue_armed = 1'b1; end
        "ue_hi":    g_pair[2].u_link.ue_hi     = value;
        "ue_mask":  g_pair[2].u_link.ue_mask   = 34'(value);
        "par_any":  g_pair[2].u_link.par_any   = value[0];
        "sot_early": g_pair[2].u_link.sot_early = value[0];
        "monitor_off": g_pair[2].u_link.monitor_off = value[0];
        "hold":     g_pair[2].u_link.hold      = value[0];
        "chatter":  g_pair[2].u_link.chatter   = value[0];
        "sequential": g_pair[2].u_link.sequential = value[0];
        "worst":    g_pair[2].u_link.worst_latency = value;
        "sot_window": begin
          g_pair[2].u_link.window_mark = g_pair[2].u_link.edge_count;
          g_pair[2].u_link.sot_window  = value;
        end
        default: $fatal(1, "unknown link setting %s", what);
      endcase
    endcase
  endtask

  function automatic int link_get(input int n, input string what);
    case (n)
      0: case (what)
        "sot_sent":  return g_pair[0].u_link.sot_sent;
        "injected":  return g_pair[0].u_link.injected;
        "div_count": return g_pair[0].u_link.div_count;
        "err_count": return g_pair[0].u_link.err_count;
        "worst":     return g_pair[0].u_link.worst_latency;
        "words":     return g_pair[0].u_link.words;
        "ue_seen":   return g_pair[0].u_link.ue_seen;
        "ue_index":  return g_pair[0].u_link.ue_index;
        "par_lane":  return g_pair[0].u_link.par_lane;
        "inject":    return g_pair[0].u_link.inj_class;
        "spur_sot":  return g_pair[0].u_link.spur_sot;
        "late_sot":  return g_pair[0].u_link.late_sot;
        "sot_early": return g_pair[0].u_link.sot_early;
        "sot_dep":   return g_pair[0].u_link.sot_departure;
        "compared":  return g_pair[0].u_link.compared_sent;
        "starts":    return g_pair[0].u_link.starts;
        "late":      return g_pair[0].u_link.late_starts;
        "first_index": return g_pair[0].u_link.first_index;
        default:     return -1;
      endcase
      1: case (what)
        "sot_sent":  return g_pair[1].u_link.sot_sent;
        "injected":  return g_pair[1].u_link.injected;
        "div_count": return g_pair[1].u_link.div_count;
        "err_count": return g_pair[1].u_link.err_count;
        "worst":     return g_pair[1].u_link.worst_latency;
        "words":     return g_pair[1].u_link.words;
        "ue_seen":   return g_pair[1].u_link.ue_seen;
        "ue_index":  return g_pair[1].u_link.ue_index;
        "par_lane":  return g_pair[1].u_link.par_lane;
        "inject":    return g_pair[1].u_link.inj_class;
        "spur_sot":  return g_pair[1].u_link.spur_sot;
        "late_sot":  return g_pair[1].u_link.late_sot;
        "sot_early": return g_pair[1].u_link.sot_early;
        "sot_dep":   return g_pair[1].u_link.sot_departure;
        "compared":  return g_pair[1].u_link.compared_sent;
        "starts":    return g_pair[1].u_link.starts;
        "late":      return g_pair[1].u_link.late_starts;
        "first_index": return g_pair[1].u_link.first_index;
        default:     return -1;
      endcase
      default: case (what)
        "sot_sent":  return g_pair[2].u_link.sot_sent;
        "injected":  return g_pair[2].u_link.injected;
        "div_count": return g_pair[2].u_link.div_count;
        "err_count": return g_pair[2].u_link.err_count;
        "worst":     return g_pair[2].u_link.worst_latency;
        "words":     return g_pair[2].u_link.words;
        "ue_seen":   return g_pair[2].u_link.ue_seen;
        "ue_index":  return g_pair[2].u_link.ue_index;
        "par_lane":  return g_pair[2].u_link.par_lane;
        "inject":    return g_pair[2].u_link.inj_class;
        "spur_sot":  return g_pair[2].u_link.spur_sot;
        "late_sot":  return g_pair[2].u_link.late_sot;
        "sot_early": return g_pair[2].u_link.sot_early;
        "sot_dep":   return g_pair[2].u_link.sot_departure;
        "compared":  return g_pair[2].u_link.compared_sent;
        "starts":    return g_pair[2].u_link.starts;
        "late":      return g_pair[2].u_link.late_starts;
        "first_index": return g_pair[2].u_link.first_index;
        default:     return -1;
      endcase
    endcase
  endfunction

  task automatic link_period(input int n, input real p);
    case (n)
      0: g_pair[0].u_link.period = p;
      1: g_pair[1].u_link.period = p;
      default: g_pair[2].u_link.period = p;
    endcase
  endtask

  task automatic phase_step(input int n, input real s);
    case (n)
      0: g_pair[0].u_link.step_pending = s;
      1: g_pair[1].u_link.step_pending = s;
      default: g_pair[2].u_link.step_pending = s;
    endcase
  endtask

  // slot tables: each owner slot followed by `guards` guard slots
  function automatic logic [63:0] guarded_table(input int k, input int guards);
    logic [63:0] t;
    int          owner_slot = 0;
    for (int s = 0; s < 32; s++)
      if (s % (guards + 1) == 0) begin
        t[2*s +: 2] = 2'((owner_slot + k) % 3);
        owner_slot++;
      end else
        t[2*s +: 2] = 2'd3;
    return t;
  endfunction

  // wait until a commit written now lands well clear of the counter's wrap
  task automatic clear_of_wrap();
    do @(posedge hclk); while (slot_p < 5'd2 || slot_p > 5'd16);
  endtask

  task automatic load_tables(input logic [63:0] t0, input logic [63:0] t1, input logic [63:0] t2);
    wr(SLOT0_LO,       t0[31:0]);
    wr(SLOT0_LO + 4,   t0[63:32]);
    wr(SLOT0_LO + 8,   t1[31:0]);
    wr(SLOT0_LO + 12,  t1[63:32]);
    wr(SLOT0_LO + 16,  t2[31:0]);
    wr(SLOT0_LO + 20,  t2[63:32]);
    clear_of_wrap();
    wr(SLOT_COMMIT, 32'h7);
    cycles(40);
    expect_reg(SLOT_COMMIT, 32'h7, 32'h0, "commit pending after the wrap");
  endtask

  task automatic guard_tables(input int guards);
    load_tables(guarded_table(0, guards), guarded_table(1, guards), guarded_table(2, guards));
  endtask

  task automatic set_lags(input int l0, input int l1, input int l2);
    wr(LAG0,     l0);
    wr(LAG0 + 4, l1);
    wr(LAG0 + 8, l2);
  endtask

  // enable pairs and wait until each new trace has sent its start request
  task automatic enable_pairs(input logic [2:0] mask, input logic [2:0] keep = 3'b000);
    int prior [3];
    sot_counts(prior);
    wr(CTRL, mask | keep);
    await_traces(mask & ~keep, prior);
  endtask

  task automatic sot_counts(output int prior [3]);
    for (int n = 0; n < 3; n++)
      prior[n] = link_get(n, "sot_sent");
  endtask

  task automatic await_traces(input logic [2:0] mask, input int prior [3]);
    for (int n = 0; n < 3; n++)
      if (mask[n]) begin
        int guard = 0;
        while (link_get(n, "sot_sent") == prior[n] && guard < 2000) begin
          cycles(1);
          guard++;
        end
        if (guard >= 2000)
          fail($sformatf("pair %0d sent no start-of-trace request", n));
      end
    cycles(16);
  endtask

  task automatic restart_pair(input int n);
    logic [31:0] c;
    rd(CTRL, c);
    wr(CTRL, c & ~(32'd1 << n));
    cycles(10);
    enable_pairs(3'(1 << n), 3'(c & ~(32'd1 << n)));
  endtask

  task automatic read_counts(output logic [31:0] q [3]);
    rd(CMP_COUNT0,     q[0]);
    rd(CMP_COUNT0 + 4, q[1]);
    rd(CMP_COUNT0 + 8, q[2]);
  endtask

  task automatic expect_link_status(input int n, input logic [31:0] bits, input string what);
    logic [31:0] d;
    rd(LINK_STATUS0 + 12'(4 * n), d);
    if ((d & 32'h3F) !== bits)
      fail($sformatf("%s: LINK_STATUS%0d %h, expected %h", what, n, d & 32'h3F, bits));
  endtask

  // every link reset and every trace started again, with no fault after
  task automatic restart_links(input string label);
    for (int n = 0; n < 3; n++) begin
      link_set(n, "monitor_off", 0);
      rx_rst_n[n] = 1'b0;
    end
    cycles(6);
    #0.9;
    for (int n = 0; n < 3; n++)
      rx_rst_n[n] = 1'b1;
    cycles(20);
    for (int n = 0; n < 3; n++) begin
      link_set(n, "err_any", 0);
      link_set(n, "div_any", 0);
    end
    clear_status();
    enable_pairs(3'b111);
    cycles(60);
    for (int n = 0; n < 3; n++)
      expect_link_status(n, 32'h0, label);
  endtask

  task automatic clear_status();
    for (int n = 0; n < 3; n++) begin
      wr(LINK_STATUS0 + 12'(4 * n), 32'h3F);
      wr(DIV_CAUSE0 + 12'(4 * n), 32'h7);
    end
    wr(STATUS, 32'h7FFF);
  endtask

  task automatic expect_no_overrun_drift(input string what);
    logic [31:0] d;
    rd(STATUS, d);
    if (d[14:12] !== overrun_p)
      fail($sformatf("%s: STATUS.OVERRUN %b, model %b", what, d[14:12], overrun_p));
  endtask

  // wait for a one-shot link request to be taken
  task automatic wait_taken(input int n, input string what, input int limit = 600);
    int guard = 0;
    while (guard < limit) begin
      if ((what == "par_lane" || what == "inject") && link_get(n, what) < 0)
        break;
      if ((what == "spur_sot" || what == "late_sot" || what == "sot_early") && link_get(n, what) == 0)
        break;
      cycles(1);
      guard++;
    end
    if (guard >= limit)
      fail($sformatf("link %0d never took the %s request", n, what));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic start_up();
    for (int n = 0; n < 3; n++)
      rx_rst_n[n] = 1'b0;
    clocks_go = 1'b1;
    g_pair[0].u_link.clk_go = 1'b1;
    g_pair[1].u_link.clk_go = 1'b1;
    g_pair[2].u_link.clk_go = 1'b1;
    cycles(6);
    #2.1;
    hrst_n = 1'b1;
    #1.3;
    core_rst_n = 1'b1;
    cycles(2);
    #3.3;
    rx_rst_n[0] = 1'b1;
    #0.7;
    rx_rst_n[1] = 1'b1;
    #1.9;
    rx_rst_n[2] = 1'b1;
    cycles(8);
    checks_on = 1'b1;
  endtask

  task automatic core_reset(input int hold, input real offset = 2.7);
    #(offset);
    core_rst_n = 1'b0;
    cycles(hold);
    #(period / 2.0 - 0.4);
    core_rst_n = 1'b1;
  endtask

  // a reset pulse beside the test, so that the test can read registers during it
  event pulse_start;
  bit   pulse_busy   = 1'b0;
  bit   pulse_core   = 1'b1;
  int   pulse_hold   = 0;
  real  pulse_offset = 0.0;
  real  pulse_tail   = 0.0;
  int   pulse_window = 0;

  always begin
    @(pulse_start);
    #(pulse_offset);
    if (pulse_core)
      core_rst_n = 1'b0;
    else
      hrst_n = 1'b0;
    cycles(pulse_hold);
    #(pulse_tail);
    if (pulse_core)
      core_rst_n = 1'b1;
    else
      hrst_n = 1'b1;
    for (int n = 0; n < 3; n++)
      if (pulse_window > 0)
        link_set(n, "sot_window", pulse_window);
    pulse_window = 0;
    pulse_busy   = 1'b0;
  end

  task automatic reset_pulse(input bit core, input int hold, input real offset, input real tail);
    pulse_core   = core;
    pulse_hold   = hold;
    pulse_offset = offset;
    pulse_tail   = tail;
    pulse_busy   = 1'b1;
    -> pulse_start;
  endtask

  // ==========================================================================
  // workload: sustained three-pair traffic and the compare rate
  // ==========================================================================
  task automatic test_workload();
    logic [31:0] first [3];
    logic [31:0] last  [3];
    int          window;
    longint      compares = 0;
    real         rate;
    guard_tables(1);
    set_lags(16, 24, 32);
    traffic(1'b1, 3'b111, 40, 25, 1);
    cycles(20);
    enable_pairs(3'b111);
    cycles(40);
    read_counts(first);
    window = ctl_last_start;
    cycles(4000);
    read_counts(last);
    window = ctl_last_start - window;
    for (int n = 0; n < 3; n++) begin
      automatic longint d = longint'(last[n] - first[n]);
      compares += d;
      if (d < window - 1 || d > window + 1)
        fail($sformatf("pair %0d made %0d compares in %0d cycles", n, d, window));
    end
    rate = real'(compares) * 1000.0 / (real'(window) * period);
    $display("workload: %0d compares in %0d core cycles", compares, window);
    $display("FIGURE mcompares_per_s %0.1f", rate);
    traffic(1'b0);
    cycles(40);
    expect_no_overrun_drift("workload");
    expect_reg(STATUS, 32'h0FFF, 32'h0, "workload status");

    // BUSY and IDLE with new fields in every cycle, so that no request equals the one before
    busy_phase(400);
    expect_reg(STATUS, 32'h0FFF, 32'h0, "status after the BUSY stream");
  endtask

  task automatic busy_all(input bit on, input int pct);
    g_pair[0].u_core.busy_pct    = pct;
    g_pair[1].u_core.busy_pct    = pct;
    g_pair[2].u_core.busy_pct    = pct;
    g_pair[0].u_core.busy_stream = on;
    g_pair[1].u_core.busy_stream = on;
    g_pair[2].u_core.busy_stream = on;
  endtask

  task automatic busy_phase(input int length);
    logic [31:0] first [3];
    logic [31:0] last  [3];
    int unsigned busy  [3];
    for (int n = 0; n < 3; n++)
      link_set(n, "noise", 1);
    busy[0] = g_pair[0].u_core.busy_cycles;
    busy[1] = g_pair[1].u_core.busy_cycles;
    busy[2] = g_pair[2].u_core.busy_cycles;
    read_counts(first);
    busy_all(1'b1, 90);
    cycles(length);
    busy_all(1'b0, 90);
    cycles(40);
    read_counts(last);
    busy[0] = g_pair[0].u_core.busy_cycles - busy[0];
    busy[1] = g_pair[1].u_core.busy_cycles - busy[1];
    busy[2] = g_pair[2].u_core.busy_cycles - busy[2];
    for (int n = 0; n < 3; n++) begin
      link_set(n, "noise", 0);
      if (busy[n] < length / 2)
        fail($sformatf("core %0d issued only %0d BUSY cycles", n, busy[n]));
      if (last[n] - first[n] < length)
        fail($sformatf("pair %0d made %0d compares over the BUSY stream", n, last[n] - first[n]));
    end
  endtask

  // ==========================================================================
  // divergence: every field class on every pair, flag latency
  // ==========================================================================
  task automatic test_divergence();
    int worst = 0;
    guard_tables(1);
    set_lags(16, 20, 24);
    link_set(0, "turn", 1);
    link_set(1, "turn", 3);
    link_set(2, "turn", 6);
    wr(IRQ_EN, 32'h7);
    traffic(1'b1, 3'b111, 60, 20, 2);
    cycles(20);
    enable_pairs(3'b111);
    cycles(40);
    for (int round = 0; round < 2; round++)
      for (int n = 0; n < 3; n++)
        for (int cls = 0; cls < 5; cls++) begin
          automatic int          prior = link_get(n, "div_count");
          automatic logic [31:0] cause  = cls == 0 ? 32'h1 : cls == 2 ? 32'h4 : cls == 4 ? 32'h5 : 32'h2;
          logic [31:0] d;
          link_set(n, "inject", cls);
          wait_taken(n, "inject", 2000);
          cycles(24);
          if (link_get(n, "div_count") != prior + 1)
            fail($sformatf("pair %0d class %0d: %0d flag_div pulses, expected 1", n, cls,
                           link_get(n, "div_count") - prior));
          expect_reg(DIV_CAUSE0 + 12'(4 * n), 32'h7, cause, $sformatf("pair %0d class %0d cause", n, cls));
          expect_reg(STATUS, 32'h7, 32'(1 << n), $sformatf("pair %0d class %0d STATUS.DIV", n, cls));
          if (ctl_irq !== 1'b1)
            fail("ctl_irq low with STATUS.DIV set and enabled");
          wr(DIV_CAUSE0 + 12'(4 * n), 32'h7);
          wr(STATUS, 32'h7);
          expect_reg(DIV_CAUSE0 + 12'(4 * n), 32'h7, 32'h0, "cause after clear");
          expect_reg(STATUS, 32'h7, 32'h0, "STATUS.DIV after clear");
          if (ctl_irq !== 1'b0)
            fail("ctl_irq high after STATUS was cleared");
        end
    for (int n = 0; n < 3; n++)
      if (link_get(n, "worst") > worst)
        worst = link_get(n, "worst");
    $display("FIGURE flag_latency_cycles %0d", worst);
    traffic(1'b0);
    cycles(40);
  endtask

  // ==========================================================================
  // lag_phase: lags 16 and 240, phases near the aperture, phase steps
  // ==========================================================================
  task automatic test_lag_phase();
    guard_tables(1);
    set_lags(16, 240, 240);
    for (int n = 0; n < 3; n++)
      link_set(n, "turn", 3);
    traffic(1'b1, 3'b111, 50, 20, 2);
    enable_pairs(3'b111);
    cycles(200);
    phase_step(2, 2.5);
    cycles(120);
    phase_step(2, 2.5);
    cycles(120);
    phase_step(0, -2.0);
    cycles(120);
    phase_step(1, -3.0);
    cycles(200);

    // swap the lags and start new traces
    wr(CTRL, 32'h0);
    cycles(10);
    set_lags(240, 16, 16);
    enable_pairs(3'b111);
    cycles(300);

    // new link start-up at the stepped phases
    for (int n = 0; n < 3; n++) begin
      link_set(n, "err_any", 1);
      link_set(n, "free", 0);
    end
    #1.7;
    for (int n = 0; n < 3; n++)
      rx_rst_n[n] = 1'b0;
    cycles(6);
    #2.2;
    for (int n = 0; n < 3; n++)
      rx_rst_n[n] = 1'b1;
    cycles(20);
    for (int n = 0; n < 3; n++)
      link_set(n, "err_any", 0);
    wr(CTRL, 32'h0);
    cycles(10);
    enable_pairs(3'b111);
    cycles(300);

    // a slow checker clock drifts the transmit pointers, a fast one also fills the elastic buffer
    drift_round(3'b101, 3'b010);
    drift_round(3'b010, 3'b101);

    // rx_clk paused: TX_DRIFT on its stated edge
    pause_round(0, 1.5, 2);
    pause_round(2, 6.0, 3);
    pause_round(1, 3.75, 5);

    // core_clk stopped: every elastic buffer fills, the next entry to fill moving by one each round
    for (int i = 0; i < 7; i++)
      stall_round(i);
    traffic(1'b0);
    cycles(20);
    clear_status();
  endtask

  // move rx_clk n to phase p and start its link again there, pair n disabled
  task automatic move_link(input int n, input real p);
    real step;
    step = p - link_phase(n);
    if (step < -period / 2.0 + 1.0)
      step += period;
    phase_step(n, step);
    cycles(4);
    link_set(n, "free", 0);
    rx_rst_n[n] = 1'b0;
    cycles(6);
    #0.7;
    rx_rst_n[n] = 1'b1;
    cycles(20);
  endtask

  // back-to-back reads of one register, one per hclk cycle, beside the test
  int          stream_at    [$];
  logic [31:0] stream_value [$];
  event        stream_start;
  logic [11:0] stream_addr  = '0;
  int          stream_count = 0;
  bit          stream_busy  = 1'b0;

  always begin
    @(stream_start);
    read_stream(stream_addr, stream_count);
    stream_busy = 1'b0;
  end

  task automatic read_stream(input logic [11:0] a, input int count);
    stream_at.delete();
    stream_value.delete();
    @(posedge hclk);
    #0.5;
    ctl_hsel   = 1'b1;
    ctl_haddr  = a;
    ctl_htrans = NONSEQ;
    ctl_hwrite = 1'b0;
    ctl_hsize  = 3'd2;
    for (int i = 0; i < count; i++) begin
      automatic int at;
      @(posedge hclk);
      #0.5;
      at = cycle;
      if (i == count - 1) begin
        ctl_hsel   = 1'b0;
        ctl_htrans = IDLE;
      end

      // read data at the end of its data phase
      #(2.0 * period - 0.8);
      if (ctl_hreadyout !== 1'b1 || ctl_hresp !== 1'b0)
        fail($sformatf("read stream of %h: hreadyout %b hresp %b", a, ctl_hreadyout, ctl_hresp));
      stream_at.push_back(at);
      stream_value.push_back(ctl_hrdata);
    end
  endtask

  // rx_clk n held low over `periods` rising edges at phase p
  task automatic pause_round(input int n, input real p, input int periods);
    logic [31:0] c;
    int          edges = 0;
    int          rise  = -1;
    int          count = 0;
    int          at;
    clear_status();
    rd(CTRL, c);
    wr(CTRL, c & ~(32'd1 << n));
    cycles(10);
    move_link(n, p);
    enable_pairs(3'(1 << n), 3'(c & ~(32'd1 << n)));
    cycles(40);
    link_set(n, "err_any", 1);
    link_set(n, "div_any", 1);

    stream_addr  = LINK_STATUS0 + 12'(4 * n);
    stream_count = 16;
    stream_busy  = 1'b1;
    -> stream_start;
    @(posedge rx_clk[n]);
    #0.5;
    link_set(n, "monitor_off", 1);
    link_set(n, "hold", 1);
    #(periods * period);
    link_set(n, "hold", 0);

    // core edges from the first rx_clk edge that ends the pause
    @(posedge rx_clk[n]);
    while (edges < 10) begin
      @(posedge core_clk);
      #0.5;
      edges++;
      if (flag_err[n] === 1'b1) begin
        count++;
        if (rise < 0) begin
          rise = edges;
          at   = cycle;
        end
      end
    end
    wait (!stream_busy);
    if (rise != 5 || count != 1)
      fail($sformatf("rx_clk%0d paused %0d periods at phase %0.2f ns: flag_err on core edge %0d after the pause, %0d cycles high, expected edge 5 once",
                     n, periods, p, rise, count));

    // a read taken two or more edges before the flag shows no TX_DRIFT, one taken after it shows it
    foreach (stream_at[i])
      if (rise > 0 && ((stream_at[i] <= at - 2 && stream_value[i][4]) || (stream_at[i] >= at + 1 && !stream_value[i][4])))
        fail($sformatf("rx_clk%0d pause: LINK_STATUS%0d read at core edge %0d gave TX_DRIFT %b, flag_err rose on edge %0d",
                       n, n, stream_at[i], stream_value[i][4], at));
    expect_link_status(n, 32'h10, "rx_clk pause");
    $display("lag_phase: rx_clk%0d paused %0d periods at phase %0.2f ns, flag_err and TX_DRIFT on core edge %0d after the pause",
             n, periods, p, rise);

    // start the link again
    wr(CTRL, c & ~(32'd1 << n));
    cycles(10);
    link_set(n, "monitor_off", 0);
    move_link(n, p);
    link_set(n, "err_any", 0);
    link_set(n, "div_any", 0);
    clear_status();
    enable_pairs(3'(1 << n), 3'(c & ~(32'd1 << n)));
    cycles(40);
    expect_link_status(n, 32'h0, "after the rx_clk pause");
  endtask

  // core_clk stopped for ten periods while the checkers send on, every record a
  // BUSY cycle of its own. Each buffer fills and drops what follows, so the
  // requests it holds meet their records first, and the first request taken
  // after the drop meets the record of the first one dropped.
  task automatic stall_round(input int index);
    int   up;
    int   prior [3];
    int   first [3];
    logic [31:0] d;
    wr(CTRL, 32'h0);
    set_lags(16, 16, 16);
    cycles(10);
    for (int n = 0; n < 3; n++) begin
      link_set(n, "free", 1);
      rx_rst_n[n] = 1'b0;
    end
    cycles(6);
    #0.9;
    for (int n = 0; n < 3; n++)
      rx_rst_n[n] = 1'b1;
    up = cycle;
    cycles(20);
    clear_status();
    enable_pairs(3'b111);
    busy_all(1'b1, 100);
    for (int n = 0; n < 3; n++)
      link_set(n, "sequential", 1);
    if (cycle >= up + 200 + index)
      fail("stall round started late");
    while (cycle < up + 200 + index)
      cycles(1);

    for (int n = 0; n < 3; n++) begin
      prior[n] = link_get(n, "err_count");
      first[n] = 0;
      link_set(n, "err_any", 1);
      link_set(n, "div_any", 1);
      link_set(n, "monitor_off", 1);
    end
    @(negedge core_clk);
    core_hold = 1'b1;
    #(10.0 * period);
    core_hold = 1'b0;

    // one compare a cycle at most, so the held requests own the first eight flag cycles
    for (int k = 1; k <= 40; k++) begin
      @(posedge core_clk);
      #0.5;
      for (int n = 0; n < 3; n++)
        if (flag_div[n] === 1'b1) begin
          if (k <= 8)
            fail($sformatf("stall round %0d: pair %0d diverged on core edge %0d after core_clk resumed, while its held requests were compared",
                           index, n, k));
          if (first[n] == 0)
            first[n] = k;
        end
    end
    $display("lag_phase: stall round %0d, first divergence on core edge %0d, %0d, %0d after core_clk resumed",
             index, first[0], first[1], first[2]);
    for (int n = 0; n < 3; n++) begin
      if (first[n] == 0)
        fail($sformatf("stall round %0d: pair %0d shows no divergence after its elastic buffer dropped requests", index, n));
      if (link_get(n, "err_count") == prior[n])
        fail($sformatf("stall round %0d: pair %0d raised no flag_err", index, n));
      rd(LINK_STATUS0 + 12'(4 * n), d);
      if (d[4:3] !== 2'b11)
        fail($sformatf("stall round %0d: LINK_STATUS%0d %h, expected EB_OVERFLOW and TX_DRIFT", index, n, d));
    end

    // new traces on new links
    busy_all(1'b0, 90);
    wr(CTRL, 32'h0);
    cycles(10);
    for (int n = 0; n < 3; n++)
      link_set(n, "sequential", 0);
    restart_links("after the core_clk stall");
  endtask

  // slow and fast checker clocks on the links named, the other link left clean
  task automatic drift_round(input logic [2:0] slow, input logic [2:0] fast);
    logic [2:0]  moved = slow | fast;
    int          prior [3];
    logic [31:0] d;
    clear_status();
    for (int n = 0; n < 3; n++) begin
      prior[n] = link_get(n, "err_count");
      if (moved[n]) begin
        link_set(n, "err_any", 1);
        link_set(n, "div_any", 1);
        link_set(n, "monitor_off", 1);
        link_period(n, slow[n] ? period + 0.05 : period - 0.2);
      end
    end
    cycles(400);
    for (int n = 0; n < 3; n++)
      link_period(n, period);
    for (int n = 0; n < 3; n++) begin
      rd(LINK_STATUS0 + 12'(4 * n), d);
      if (slow[n] && d[4:3] !== 2'b10)
        fail($sformatf("slow checker clock on link %0d: LINK_STATUS %h, expected TX_DRIFT alone of 18", n, d));
      if (fast[n] && d[4:3] !== 2'b11)
        fail($sformatf("fast checker clock on link %0d: LINK_STATUS %h, expected EB_OVERFLOW and TX_DRIFT", n, d));
      if (!moved[n] && d[5:0] !== 6'd0)
        fail($sformatf("link %0d with a steady clock: LINK_STATUS %h", n, d));
      if (moved[n] && link_get(n, "err_count") == prior[n])
        fail($sformatf("link %0d drifted with no flag_err", n));
    end
    expect_reg(STATUS, 32'h38, 32'(moved) << 3, "STATUS.LINK_ERR after drift");

    // new start-up of the moved links at their new phases
    for (int n = 0; n < 3; n++)
      if (moved[n]) begin
        link_set(n, "free", 1);
        rx_rst_n[n] = 1'b0;
      end
    cycles(6);
    #0.9;
    for (int n = 0; n < 3; n++)
      if (moved[n]) begin
        link_set(n, "monitor_off", 0);
        rx_rst_n[n] = 1'b1;
      end
    cycles(20);
    wr(CTRL, 32'(~moved & 3'b111));
    cycles(10);
    for (int n = 0; n < 3; n++) begin
      link_set(n, "err_any", 0);
      link_set(n, "div_any", 0);
    end
    clear_status();
    enable_pairs(moved, ~moved);
    cycles(200);
    for (int n = 0; n < 3; n++)
      expect_link_status(n, 32'h0, "after the drift");
  endtask

  // ==========================================================================
  // reset_core: core reset in traffic, in every phase of a target access
  // ==========================================================================
  task automatic test_reset_core();
    logic [31:0] q [3];
    logic [63:0] t;
    target_waits(0, 0, 1);
    target_waits(1, 3, 3);
    target_waits(2, 0, 2);
    guard_tables(4);
    set_lags(16, 16, 16);
    traffic(1'b1, 3'b111, 50, 20, 1);
    enable_pairs(3'b111);
    cycles(100);

    // in mid-traffic, with control reads during the reset
    // start requests on the first three rx_clk edges after the release are ignored, with no UNDERRUN
    pulse_window = 3;
    reset_pulse(1'b1, 16, 2.7, period / 2.0 - 0.4);
    cycles(2);
    expect_reg(STATUS, 32'h7FFF, 32'h0, "STATUS in core reset");
    expect_reg(CMP_COUNT0, 32'hFFFF_FFFF, 32'h0, "CMP_COUNT0 in core reset");
    expect_reg(CTRL, 32'h7, 32'h7, "CTRL kept in core reset");
    expect_reg(LAG0, 32'hFF, 32'd16, "LAG0 kept in core reset");
    wait (!pulse_busy);
    cycles(120);
    read_counts(q);
    for (int n = 0; n < 3; n++)
      if (q[n] == 0)
        fail($sformatf("pair %0d did not compare after the core reset", n));

    // each phase of a wait-stated write and read at target 1
    traffic(1'b0);
    cycles(30);
    for (int write = 1; write >= 0; write--)
      for (int ph = 0; ph <= 4; ph++) begin
        g_pair[1].u_core.targets   = 3'b010;
        g_pair[1].u_core.write_pct = write * 100;
        g_pair[1].u_core.burst_pct = 0;
        g_pair[1].u_core.gap_max   = 2;
        g_pair[1].u_core.run       = 1'b1;
        do begin
          @(posedge core_clk);
          #1.0;
        end while (tgt_htrans[1] !== NONSEQ);
        repeat (ph) @(posedge core_clk);
        core_reset(6, 1.5);
        g_pair[1].u_core.run = 1'b0;
        cycles(40);
      end

    // sub-cycle offsets of the reset pin around single transfers of core 1
    for (int write = 1; write >= 0; write--)
      for (int ph = 0; ph <= 4; ph++) begin
        reset_in_phase(write, ph, period / 2.0);
        reset_in_phase(write, ph, period - 0.3);
      end

    // reset shorter than the target's wait states
    target_waits(1, 8, 8);
    g_pair[1].u_core.run = 1'b1;
    do begin
      @(posedge core_clk);
      #1.0;
    end while (tgt_htrans[1] !== NONSEQ);
    @(posedge core_clk);
    core_reset(2, 2.0);
    cycles(60);
    target_waits(1, 3, 3);
    traffic(1'b1, 3'b111, 50, 20, 1);
    cycles(200);

    // a commit pending across a core reset: the reset table holds until the first wrap after it
    t = guarded_table(1, 4);
    wr(SLOT0_LO + 8, t[31:0]);
    wr(SLOT0_LO + 12, t[63:32]);
    clear_of_wrap();
    wr(SLOT_COMMIT, 32'h2);
    reset_pulse(1'b1, 8, 1.2, period / 2.0 - 0.4);
    cycles(3);
    expect_reg(SLOT_COMMIT, 32'h7, 32'h2, "commit pending in core reset");
    wait (!pulse_busy);
    expect_reg(SLOT_COMMIT, 32'h7, 32'h2, "commit pending before the first wrap after core reset");
    cycles(40);
    expect_reg(SLOT_COMMIT, 32'h7, 32'h0, "commit after the first wrap after core reset");
    expect_reg(SLOT0_LO + 8, 32'hFFFF_FFFF, t[31:0], "shadow table kept through core reset");
    cycles(200);
    traffic(1'b0);
    cycles(30);
    expect_no_overrun_drift("reset_core end");

    test_mode_case();
  endtask

  function automatic bit has_cycle(input int q [$], input int c);
    foreach (q[i])
      if (q[i] == c)
        return 1'b1;
    return 1'b0;
  endfunction

  // One core reset whose pin falls at `offset` into a chosen cycle of a transfer
  // of core 1 at target 1. Phases: 0 the cycle of its grant, 1 a cycle in which
  // it waits for its slot, 2 its address phase at the target, 3 its data phase
  // with no wait state, 4 a wait state of its data phase.
  task automatic reset_in_phase(input bit write, input int phase, input real offset);
    string names [5] = '{"grant cycle", "slot wait", "address phase", "data phase", "wait state"};
    string kind      = write ? "write" : "read";
    bit    complete  = phase != 1;
    bit    found     = 1'b0;
    bit    matched [$];
    int    guard     = 0;
    int    fall;
    int    rise;
    int    victim;
    int    j         = 0;
    int    first_after = -1;
    int    errors_before = all_errors();

    target_waits(1, phase == 4 ? 3 : 0, phase == 4 ? 3 : 0);
    sb_core.delete();
    sb_core_cycle.delete();
    sb_tgt.delete();
    sb_tgt_cycle.delete();
    sb_on = 1'b1;
    g_pair[1].u_core.targets   = 3'b010;
    g_pair[1].u_core.write_pct = write * 100;
    g_pair[1].u_core.burst_pct = 0;
    g_pair[1].u_core.gap_max   = 1;
    g_pair[1].u_core.run       = 1'b1;
    cycles(4);

    // find the cycle, 1 ns after its edge
    while (!found && guard < 400) begin
      @(posedge core_clk);
      #1.0;
      guard++;
      case (phase)
        0: found = u_ref.grant_due(1);
        1: found = u_ref.waiting(1) && !u_ref.grant_due(1);
        2: found = tgt_htrans[1] == NONSEQ;
        default:
          if (tgt_htrans[1] == NONSEQ) begin
            repeat (phase - 2) @(posedge core_clk);
            #1.0;
            found = 1'b1;
          end
      endcase
    end
    if (!found) begin
      fail($sformatf("core reset in the %s of a %s: the cycle never came", names[phase], kind));
      g_pair[1].u_core.run = 1'b0;
      sb_on = 1'b0;
      return;
    end

    #(offset - 1.0);
    fall   = cycle;
    victim = sb_core.size() + int'(sb_core_open) - 1;
    core_rst_n = 1'b0;
    cycles(3);
    #(period / 2.0 - 0.4);
    core_rst_n = 1'b1;
    rise = cycle;
    cycles(40);
    g_pair[1].u_core.run = 1'b0;
    cycles(40);
    sb_on = 1'b0;

    // no address phase from the one of the fall cycle's grant until the reset ends
    foreach (sb_tgt_cycle[i])
      if (sb_tgt_cycle[i] >= fall + 2 && sb_tgt_cycle[i] <= rise + 2)
        fail($sformatf("core reset in the %s of a %s: address phase at target 1 in cycle %0d, reset from %0d to %0d",
                       names[phase], kind, sb_tgt_cycle[i], fall, rise));
    if (phase == 0 && !has_cycle(sb_tgt_cycle, fall + 1))
      fail($sformatf("core reset in the grant cycle of a %s: no address phase in cycle %0d", kind, fall + 1));

    // every target transfer is one that the core made, whole and in order
    foreach (sb_core[i])
      matched.push_back(1'b0);
    foreach (sb_tgt[i]) begin
      while (j < sb_core.size() && sb_core[j] !== sb_tgt[i])
        j++;
      if (j == sb_core.size()) begin
        fail($sformatf("core reset in the %s of a %s: target 1 took %h %b %0d %h data %h, which core 1 never drove",
                       names[phase], kind, sb_tgt[i].addr, sb_tgt[i].write, sb_tgt[i].size, sb_tgt[i].prot,
                       sb_tgt[i].wdata));
        break;
      end
      matched[j] = 1'b1;
      j++;
    end
    foreach (sb_core[i]) begin
      if (i == victim && matched[i] != complete)
        fail($sformatf("core reset in the %s of a %s: the transfer %s at the target, expected %s",
                       names[phase], kind, matched[i] ? "completed" : "was dropped",
                       complete ? "completed" : "dropped"));
      else if (i != victim && !matched[i])
        fail($sformatf("core reset in the %s of a %s: transfer to %h accepted in cycle %0d never reached the target",
                       names[phase], kind, sb_core[i].addr, sb_core_cycle[i]));
      if (first_after < 0 && sb_core_cycle[i] > rise)
        first_after = sb_core_cycle[i];
    end
    if (first_after != rise + 3)
      fail($sformatf("core reset in the %s of a %s: first access after the reset accepted in cycle %0d, expected %0d",
                     names[phase], kind, first_after, rise + 3));
    $display("reset_core: %s, pin fell %0.2f ns into the %s (cycle %0d), rose in cycle %0d: %0d core and %0d target transfers, cut transfer %s, first access in cycle %0d, %s",
             kind, offset, names[phase], fall, rise, sb_core.size(), sb_tgt.size(),
             victim >= 0 && matched[victim] ? "completed" : "dropped", first_after,
             all_errors() == errors_before ? "as specified" : "MISMATCH");
  endtask

  // test mode with scan_en 0: every domain on core_clk, reset pins without synchronizers
  task automatic test_mode_case();
    logic [31:0]  d;
    bit           e;
    int unsigned  edges [3];
    checks_on = 1'b0;
    #1.3;
    core_rst_n = 1'b0;
    hrst_n     = 1'b0;
    for (int n = 0; n < 3; n++)
      rx_rst_n[n] = 1'b0;
    cycles(2);
    test_mode = 1'b1;
    hclk_hold = 1'b1;
    for (int n = 0; n < 3; n++)
      link_set(n, "hold", 1);
    cycles(6);

    // core and control resets: outputs ready on the first core_clk edge after the pins rise
    #2.9;
    hrst_n     = 1'b1;
    core_rst_n = 1'b1;
    @(posedge core_clk);
    #0.5;
    for (int n = 0; n < 3; n++)
      if (mc_hready[n] !== 1'b1 || mc_hresp[n] !== 1'b0)
        fail($sformatf("test mode: mc%0d hready %b hresp %b on the first edge after core_rst_n rose",
                       n, mc_hready[n], mc_hresp[n]));
    if (ctl_hreadyout !== 1'b1)
      fail("test mode: ctl_hreadyout not 1 on the first core_clk edge after hrst_n rose");

    // control port on core_clk edges
    ctl_xfer_core(ID, 1'b0, '0, d, e);
    if (e || d !== 32'h4C53_4901)
      fail($sformatf("test mode: ID read %h, error %b", d, e));
    ctl_xfer_core(LAG0, 1'b1, 32'd37, d, e);
    if (e)
      fail("test mode: LAG0 write got ERROR");
    cycles(1);
    ctl_xfer_core(LAG0, 1'b0, '0, d, e);
    if (e || d[7:0] !== 8'd37)
      fail($sformatf("test mode: LAG0 read %h after writing 37, error %b", d, e));

    // links on core_clk: tx_clk runs once both sides are out of reset
    cycles(1);
    #1.1;
    for (int n = 0; n < 3; n++)
      rx_rst_n[n] = 1'b1;
    cycles(12);
    for (int n = 0; n < 3; n++)
      edges[n] = tx_edges[n];
    cycles(20);
    @(negedge core_clk);
    for (int n = 0; n < 3; n++) begin
      if (tx_edges[n] - edges[n] < 18)
        fail($sformatf("test mode: tx_clk%0d gave %0d edges in 20 core cycles", n, tx_edges[n] - edges[n]));
      if (^tx_data[n][17:0] !== 1'b1 || ^tx_data[n][35:18] !== 1'b1)
        fail($sformatf("test mode: tx_data%0d %h has bad parity", n, tx_data[n]));
    end
  endtask

  // ==========================================================================
  // reset_ctl: hclk reset in traffic with a commit pending
  // ==========================================================================
  task automatic test_reset_ctl();
    logic [31:0] prior [3];
    logic [31:0] later  [3];
    logic [31:0] id;
    int          fall;
    guard_tables(1);
    set_lags(16, 24, 40);
    wr(IRQ_EN, 32'h7FFF);
    wr(ECC_INJ, 32'h0021_5C2F);
    traffic(1'b1, 3'b111, 50, 20, 1);
    enable_pairs(3'b111);
    cycles(60);

    // leave a sticky status bit to be kept
    link_set(0, "inject", 0);
    wait_taken(0, "inject");
    cycles(20);
    read_counts(prior);

    // a pending commit that the reset must cancel
    wr(SLOT0_LO, 32'hAAAA_AAAA);
    wr(SLOT0_LO + 4, 32'hAAAA_AAAA);
    clear_of_wrap();
    wr(SLOT_COMMIT, 32'h1);
    fall = cycle;
    reset_pulse(1'b0, 12, 1.9, period / 2.0 + 0.3);
    #1.9;
    cycles(3);
    rd(ID, id);
    if (id !== 32'h4C53_4901)
      fail($sformatf("ID read after hclk reset %h", id));
    wait (!pulse_busy);
    cycles(40);
    expect_reg(CTRL, 32'h7, 32'h0, "CTRL after hclk reset");
    expect_reg(LAG0, 32'hFF, 32'd16, "LAG0 after hclk reset");
    expect_reg(LAG0 + 4, 32'hFF, 32'd16, "LAG1 after hclk reset");
    expect_reg(LAG0 + 8, 32'hFF, 32'd16, "LAG2 after hclk reset");
    expect_reg(ECC_INJ, 32'h0031_7F7F, 32'h0, "ECC_INJ after hclk reset");
    expect_reg(IRQ_EN, 32'h7FFF, 32'h0, "IRQ_EN after hclk reset");
    expect_reg(SLOT0_LO, 32'hFFFF_FFFF, SLOT_LO_RESET, "shadow table after hclk reset");
    expect_reg(SLOT_COMMIT, 32'h7, 32'h0, "commit after hclk reset");
    expect_reg(STATUS, 32'h7, 32'h1, "STATUS.DIV kept through hclk reset");
    read_counts(later);
    for (int n = 0; n < 3; n++)
      if (later[n] < prior[n])
        fail($sformatf("CMP_COUNT%0d went back from %0d to %0d in hclk reset", n, prior[n], later[n]));
    cycles(60);
    read_counts(prior);
    cycles(60);
    read_counts(later);
    for (int n = 0; n < 3; n++)
      if (later[n] != prior[n])
        fail($sformatf("pair %0d still compares after hclk reset disabled it", n));
    $display("reset_ctl: hclk reset fell in cycle %0d, pairs disabled from the second hclk edge after it", fall);
    clear_status();
    enable_pairs(3'b111);
    cycles(150);
    traffic(1'b0);
    cycles(30);

    ctl_reset_traffic();
    lag_reset_cases();
  endtask

  // An hclk reset pulse that falls `cut_offset` ns into data-phase cycle
  // cut_cycle of a write to cut_addr, beside the master
  bit          cut_armed  = 1'b0;
  logic [11:0] cut_addr   = '0;
  int          cut_cycle  = 0;
  real         cut_offset = 0.0;

  always begin
    int edges;
    wait (cut_armed);
    edges = 0;
    do begin
      @(posedge hclk);
      #0.1;
      edges++;
    end while (!(ctl_wphase && ctl_waddr == cut_addr && ctl_wcycle == cut_cycle) && edges < 20);
    if (edges >= 20)
      fail($sformatf("write to %h never reached data-phase cycle %0d", cut_addr, cut_cycle));
    reset_pulse(1'b0, 6, cut_offset - 0.1, period / 2.0 + 0.3);
    cut_armed = 1'b0;
  end

  // The first queued transfer, a write, is cut by the reset. The second waits
  // through the reset and is taken in the first cycle after it.
  task automatic seq_run_cut(input int k, input real offset);
    cut_addr   = seq_ops[0].addr;
    cut_cycle  = k;
    cut_offset = offset;
    cut_armed  = 1'b1;
    seq_run();
    wait (!cut_armed);
    wait (!pulse_busy);
  endtask

  // hrst_n in the wait state or the ERROR cycles of a word write to LAGn
  task automatic lag_reset_cases();
    wr(CTRL, 32'h0);
    cycles(20);

    // accepted write, cut in its wait state
    seq_wr(LAG0, 32'd85);
    seq_wr(LAG0 + 4, 32'd102);
    seq_rd(LAG0 + 4);
    seq_run_cut(0, 3.1);
    seq_expect(1, "WO", "LAG1 write taken first after hclk reset in a LAG wait state");
    seq_expect_read(2, "WO", 32'hFF, 32'd102, "LAG1 read right after it");
    expect_lags(16, 102, 16, "after hclk reset in the wait state of a LAG0 write");

    // accepted write, cut late in its wait state
    seq_wr(LAG0 + 8, 32'd86);
    seq_rd(LAG0 + 8);
    seq_run_cut(0, 14.6);
    seq_expect_read(1, "O", 32'hFF, 32'd16, "LAG2 read taken first after hclk reset late in its wait state");
    expect_lags(16, 16, 16, "after hclk reset late in the wait state of a LAG2 write");

    // accepted write, cut in its last cycle, so its data phase ends on the first edge of the reset
    seq_wr(LAG0, 32'd87);
    seq_wr(LAG0 + 4, 32'h20, 3'd0);
    seq_wr(LAG0 + 4, 32'd103);
    seq_rd(LAG0);
    seq_run_cut(1, 2.2);
    seq_expect(1, "Ee", "LAG1 byte write taken first after hclk reset in a LAG write");
    seq_expect(2, "WO", "LAG1 word write behind it");
    seq_expect_read(3, "WO", 32'hFF, 32'd16, "LAG0 read after its write was cut");
    expect_lags(16, 103, 16, "after hclk reset in the last cycle of a LAG0 write");

    // refused write with pair 0 enabled, cut in its first ERROR cycle. The
    // reset clears the enable, so the next write is taken.
    wr(CTRL, 32'h1);
    cycles(20);
    seq_wr(LAG0, 32'd88);
    seq_wr(LAG0, 32'd89);
    seq_rd(LAG0);
    seq_run_cut(1, 4.0);
    seq_expect(1, "WO", "LAG0 write taken first after hclk reset in a refused LAG write");
    seq_expect_read(2, "WO", 32'hFF, 32'd89, "LAG0 read right after it");
    expect_reg(CTRL, 32'h7, 32'h0, "CTRL after hclk reset in a refused LAG write");
    expect_lags(89, 16, 16, "after hclk reset in a refused LAG0 write");

    // out-of-range write, cut in its wait state
    seq_wr(LAG0 + 8, 32'd300);
    seq_wr(LAG0 + 8, 32'd90);
    seq_rd(LAG0 + 8);
    seq_run_cut(0, 7.5);
    seq_expect(1, "WO", "LAG2 write taken first after hclk reset in an out-of-range write");
    seq_expect_read(2, "WO", 32'hFF, 32'd90, "LAG2 read right after it");
    expect_lags(16, 16, 90, "after hclk reset in an out-of-range LAG2 write");
    cycles(20);
    $display("reset_ctl: %0d control-port responses checked around hclk resets in LAG writes", seq_checked);
  endtask

  // the active table of target k as the model holds it
  function automatic logic [63:0] active_table(input int k);
    logic [63:0] t;
    for (int s = 0; s < 32; s++)
      t[2*s +: 2] = u_ref.table_a[k][s];
    return t;
  endfunction

  // hrst_n alone while all three cores run tagged traffic, at a random point
  // and around the wrap that would take a pending commit of all three tables
  task automatic ctl_reset_traffic();
    logic [63:0] a    [3];
    logic [63:0] b    [3];
    logic [63:0] cur  [3];
    logic [63:0] next [3];
    int          lead  [6] = '{2, 1, 1, 0, 0, -1};
    real         delay [6] = '{1.0, 1.0, 6.5, 1.0, 7.0, 1.0};
    real         offset;
    for (int k = 0; k < 3; k++) begin
      a[k] = guarded_table(k, 3);
      b[k] = guarded_table((k + 1) % 3, 3);
    end
    tag_cores(1'b1);
    load_tables(a[0], a[1], a[2]);
    traffic(1'b1, 3'b111, 50, 20, 1);
    cycles(40);

    // a random point
    watch_rounds(a, a);
    cycles(20 + int'($urandom_range(0, 63)));
    offset = real'($urandom_range(1, 74)) / 10.0;
    $display("reset_ctl: hclk reset at a random point, %0.1f ns after the edge of cycle %0d", offset, cycle);
    ctl_reset_pulse(offset);
    cycles(100);

    // around the wrap that takes the commit
    for (int i = 0; i < 6; i++) begin
      automatic bit    landed;
      automatic int    fall;
      automatic string place;
      automatic string outcome;
      for (int k = 0; k < 3; k++) begin
        cur[k]  = active_table(k);
        next[k] = cur[k] == a[k] ? b[k] : a[k];
        wr(SLOT0_LO + 12'(8 * k), next[k][31:0]);
        wr(SLOT0_LO + 12'(8 * k + 4), next[k][63:32]);
      end
      early_in_slots();
      wr(SLOT_COMMIT, 32'h7);
      watch_rounds(cur, next);
      do begin
        @(posedge core_clk);
        #0.1;
      end while (slot_p != 5'(31 - lead[i]));
      fall = cycle;
      ctl_reset_pulse(delay[i] - 0.1);
      cycles(100);
      landed = active_table(0) == next[0];
      for (int k = 0; k < 3; k++) begin
        if ((active_table(k) == next[k]) != landed)
          fail($sformatf("hclk reset at the wrap: the model landed some tables and not others"));
        if (round_moved[k] != landed)
          fail($sformatf("hclk reset %0.1f ns after the edge of cycle %0d: target %0d grants follow the committed table %0d, the model landed it %0d",
                         delay[i], fall, k, round_moved[k], landed));
      end
      place   = lead[i] < 0 ? "just after the wrap" : $sformatf("%0d edges before the wrap", lead[i] + 1);
      outcome = landed ? "landed whole" : "cancelled, old tables kept";
      $display("reset_ctl: hclk reset fell %0.1f ns after the edge of cycle %0d, %s: commit %s",
               delay[i], fall, place, outcome);
    end
    round_watch = 1'b0;
    traffic(1'b0);
    cycles(30);
    tag_cores(1'b0);
    expect_no_overrun_drift("hclk resets in traffic");
  endtask

  // An hclk reset pulse. The write to CTRL waits through it for ctl_hreadyout
  // and is the first transfer accepted after it rises, which must be taken as
  // usual.
  task automatic ctl_reset_pulse(input real offset);
    reset_pulse(1'b0, 12, offset, period / 2.0 + 0.3);
    wr(CTRL, 32'h7);
    if (pulse_busy)
      fail("the control port took a write during hclk reset");
    wait (!pulse_busy);
    expect_reg(CTRL, 32'h7, 32'h7, "CTRL written in the first transfer after hclk reset");
    expect_reg(SLOT_COMMIT, 32'h7, 32'h0, "SLOT_COMMIT after hclk reset");
    expect_reg(SLOT0_LO, 32'hFFFF_FFFF, SLOT_LO_RESET, "shadow table 0 after hclk reset");
  endtask

  // ==========================================================================
  // reset_link: each link reset alone in traffic
  // ==========================================================================
  task automatic test_reset_link();
    logic [31:0] q0 [3];
    logic [31:0] q1 [3];
    guard_tables(1);
    set_lags(16, 24, 32);
    traffic(1'b1, 3'b111, 50, 20, 1);
    enable_pairs(3'b111);
    cycles(80);
    for (int n = 0; n < 3; n++) begin
      automatic int prior = link_get(n, "err_count");
      link_set(n, "err_any", 1);
      #2.9;
      rx_rst_n[n] = 1'b0;
      cycles(8);
      #1.1;
      rx_rst_n[n] = 1'b1;
      cycles(40);
      if (link_get(n, "err_count") != prior + 1)
        fail($sformatf("link %0d reset gave %0d flag_err pulses, expected 1", n,
                       link_get(n, "err_count") - prior));
      link_set(n, "err_any", 0);
      expect_link_status(n, L_RESET, "link reset");
      expect_reg(STATUS, 32'h38, 32'(8 << n), "STATUS.LINK_ERR after link reset");
      read_counts(q0);
      cycles(50);
      read_counts(q1);
      if (q1[n] != q0[n])
        fail($sformatf("pair %0d compares again after its link reset without a restart", n));
      for (int m = 0; m < 3; m++)
        if (m != n && q1[m] == q0[m])
          fail($sformatf("pair %0d stopped comparing during link %0d's reset", m, n));
      restart_pair(n);
      read_counts(q0);
      cycles(50);
      read_counts(q1);
      if (q1[n] == q0[n])
        fail($sformatf("pair %0d does not compare after its restart", n));
      clear_status();
    end

    link_restarts(0, 0.05);
    link_restarts(2, period - 0.05);
    checker_reset_latency(1);

    // a link reset of a disabled pair is not a fault
    wr(CTRL, 32'h3);
    cycles(10);
    rx_rst_n[2] = 1'b0;
    cycles(6);
    #0.6;
    rx_rst_n[2] = 1'b1;
    cycles(30);
    expect_link_status(2, 32'h0, "link reset of a disabled pair");
    enable_pairs(3'b100, 3'b011);
    cycles(100);
    traffic(1'b0);
    cycles(30);
  endtask

  function automatic real link_phase(input int n);
    case (n)
      0: return g_pair[0].u_link.phi;
      1: return g_pair[1].u_link.phi;
      default: return g_pair[2].u_link.phi;
    endcase
  endfunction

  // Three resets of link n alone with rx_clk at phase p. Away from the aperture
  // every start-up must settle on the departure edge (t+L)T + p, and tx_clk must
  // start with the response that entered in the first core cycle after the
  // link's core side left reset, four cycles before it departs.
  task automatic link_restarts(input int n, input real p);
    int  offsets [3];
    real step;
    link_set(n, "err_any", 1);
    link_set(n, "free", 0);
    for (int i = 0; i < 3; i++) begin
      automatic int prior  = link_get(n, "starts");
      automatic int errors_prior = all_errors();
      automatic int rise;
      @(posedge core_clk);
      #2.3;
      rx_rst_n[n] = 1'b0;
      if (i == 0) begin
        step = p - link_phase(n);
        if (step < -period / 2.0 + 0.2)
          step += period;
        phase_step(n, step);
      end
      cycles(6);
      #2.3;
      rx_rst_n[n] = 1'b1;
      rise = cycle;
      cycles(40);
      offsets[i] = link_get(n, "first_index") - rise;
      if (link_get(n, "starts") != prior + 1)
        fail($sformatf("link %0d restart %0d at phase %0.2f ns: tx_clk started %0d times", n, i,
                       p, link_get(n, "starts") - prior));
      if (offsets[i] != 6)
        fail($sformatf("link %0d restart %0d at phase %0.2f ns: first departure in cycle %0d after the pin rose, expected 6",
                       n, i, p, offsets[i]));
      if (i > 0 && offsets[i] != offsets[0])
        fail($sformatf("link %0d at phase %0.2f ns: restarts gave streams %0d and %0d cycles after the pin rose",
                       n, p, offsets[0], offsets[i]));
      $display("reset_link: link %0d restart %0d at phase %0.2f ns, first departure %0d cycles after the pin rose, %s",
               n, i, link_phase(n), offsets[i],
               all_errors() == errors_prior ? "every word on its (t+L)T + p edge" : "MISMATCH");
    end
    link_set(n, "err_any", 0);
    clear_status();
    restart_pair(n);
    cycles(40);
    expect_link_status(n, 32'h0, "after the restarts at one phase");
  endtask

  // worst flag latency of four divergences on pair n
  task automatic latency_round(input int n, output int worst);
    link_set(n, "worst", 0);
    for (int cls = 0; cls < 4; cls++) begin
      automatic int prior = link_get(n, "div_count");
      link_set(n, "inject", cls);
      wait_taken(n, "inject", 2000);
      cycles(24);
      if (link_get(n, "div_count") != prior + 1)
        fail($sformatf("pair %0d class %0d: %0d flag_div pulses, expected 1", n, cls,
                       link_get(n, "div_count") - prior));
    end
    worst = link_get(n, "worst");
    clear_status();
  endtask

  // A reset of the checker's side alone, while the checker sends on every edge,
  // must leave the elastic buffer as empty as a reset of both sides does.
  task automatic checker_reset_latency(input int n);
    int both;
    int alone;
    int late;
    link_set(n, "chatter", 1);

    // both sides: core_rst_n with the link's own reset
    for (int m = 0; m < 3; m++)
      link_set(m, "err_any", 1);
    #1.7;
    core_rst_n   = 1'b0;
    rx_rst_n[n]  = 1'b0;
    cycles(6);
    #2.9;
    core_rst_n   = 1'b1;
    rx_rst_n[n]  = 1'b1;
    cycles(80);
    for (int m = 0; m < 3; m++)
      link_set(m, "err_any", 0);
    clear_status();
    latency_round(n, both);

    // checker side alone, in mid-traffic
    link_set(n, "err_any", 1);
    #2.2;
    rx_rst_n[n] = 1'b0;
    cycles(6);
    #1.4;
    rx_rst_n[n] = 1'b1;
    cycles(40);
    link_set(n, "err_any", 0);
    expect_link_status(n, L_RESET, "checker reset alone");
    clear_status();
    restart_pair(n);
    cycles(20);
    latency_round(n, alone);
    expect_link_status(n, 32'h0, "divergences after a checker reset alone");
    if (alone > 8 || alone > both)
      fail($sformatf("pair %0d: flag latency %0d cycles after a checker reset alone, %0d after a reset of both sides",
                     n, alone, both));

    // Both sides of a link take both reset pins, so the core side is made late by
    // stopping core_clk across the release while the rx sides run and every checker sends.
    for (int m = 0; m < 3; m++) begin
      link_set(m, "chatter", 1);
      link_set(m, "err_any", 1);
    end
    #1.7;
    core_rst_n  = 1'b0;
    rx_rst_n[n] = 1'b0;
    cycles(6);
    @(negedge core_clk);
    core_hold = 1'b1;
    #1.3;
    core_rst_n  = 1'b1;
    rx_rst_n[n] = 1'b1;
    #(12.0 * period - 1.3);
    core_hold = 1'b0;
    cycles(80);
    for (int m = 0; m < 3; m++) begin
      link_set(m, "err_any", 0);
      expect_link_status(m, 32'h0, "core side released twelve periods after the rx side");
    end
    latency_round(n, late);
    for (int m = 0; m < 3; m++) begin
      link_set(m, "chatter", 0);
      expect_link_status(m, 32'h0, "divergences after the late core side");
    end
    if (late > both)
      fail($sformatf("pair %0d: flag latency %0d cycles with the core side released late, %0d after a reset of both sides",
                     n, late, both));
    $display("reset_link: pair %0d flag latency %0d cycles after a reset of both sides, %0d after the checker's alone, %0d with the core side twelve periods late",
             n, both, alone, late);
  endtask

  // ==========================================================================
  // parity: every request lane, start-of-trace lane included
  // ==========================================================================
  task automatic test_parity();
    logic [31:0] q0 [3];
    logic [31:0] q1 [3];
    guard_tables(1);
    set_lags(16, 16, 16);
    traffic(1'b1, 3'b111, 50, 20, 1);
    enable_pairs(3'b111);
    cycles(40);
    for (int n = 0; n < 3; n++)
      for (int lane = 0; lane < 4; lane++) begin
        automatic int prior = link_get(n, "err_count");
        link_set(n, "err_any", 1);
        link_set(n, "par_data", 0);
        link_set(n, "par_lane", lane);
        wait_taken(n, "par_lane");
        cycles(20);
        if (link_get(n, "err_count") != prior + 1)
          fail($sformatf("parity error on link %0d lane %0d gave %0d flag_err pulses", n, lane,
                         link_get(n, "err_count") - prior));
        link_set(n, "err_any", 0);
        expect_link_status(n, L_PARITY, $sformatf("parity lane %0d", lane));
        expect_reg(STATUS, 32'h3F, 32'(8 << n), "STATUS.LINK_ERR after parity error");
        clear_status();
      end

    // a flipped address bit: parity fault, still compared in order
    link_set(1, "err_any", 1);
    link_set(1, "par_data", 6);
    link_set(1, "par_lane", 0);
    wait_taken(1, "par_lane");
    cycles(20);
    link_set(1, "err_any", 0);
    expect_link_status(1, L_PARITY, "flipped address bit");
    expect_reg(DIV_CAUSE0 + 4, 32'h7, 32'h1, "divergence of the flipped address bit");
    clear_status();

    // start of trace with bad parity, on the sot lane and on lane 0
    for (int lane = 3; lane >= 0; lane -= 3) begin
      wr(CTRL, 32'h3);
      cycles(10);
      read_counts(q0);
      link_set(2, "err_any", 1);
      link_set(2, "div_any", 1);
      link_set(2, "par_sot", 1);
      link_set(2, "par_data", 0);
      link_set(2, "par_lane", lane);
      wr(CTRL, 32'h7);
      cycles(120);
      read_counts(q1);
      if (q1[2] != q0[2])
        fail($sformatf("compare started on a start request with bad parity on lane %0d", lane));
      expect_link_status(2, L_PARITY | L_OVERRUN, "start request with bad parity");
      link_set(2, "par_sot", 0);
      link_set(2, "par_lane", -1);
      wr(CTRL, 32'h3);
      cycles(10);
      link_set(2, "err_any", 0);
      link_set(2, "div_any", 0);
      clear_status();
      enable_pairs(3'b100, 3'b011);
      cycles(60);
      expect_link_status(2, 32'h0, "after restart");
    end
    traffic(1'b0);
    cycles(30);
  endtask

  // ==========================================================================
  // ecc: single and double errors through ECC_INJ
  // ==========================================================================
  task automatic ecc_case(input int n, input int bit_a, input int bit_b, input bit double_error,
                          input int ce, input int ue);
    automatic int before_err = link_get(n, "err_count");
    automatic int before_ue  = link_get(n, "ue_seen");
    automatic int l          = 32;
    if (double_error) begin
      automatic logic [33:0] mask = '0;
      if (bit_a >= 45 && bit_a <= 76)
        mask[bit_a - 45] = 1'b1;
      if (bit_b >= 45 && bit_b <= 76)
        mask[bit_b - 45] = 1'b1;
      link_set(n, "ue_mask", int'(mask[31:0]));
      link_set(n, "err_any", 1);
    end
    wr(ECC_INJ, 32'h8000_0000 | (n << 20) | (double_error << 16) | (bit_b << 8) | bit_a);
    link_set(n, "ue_lo", ctl_last_end - 1 + l);
    link_set(n, "ue_hi", ctl_last_end + 6 + l);
    cycles(l + 30);
    expect_reg(ECC_COUNT0 + 12'(4 * n), 32'hFFFF_FFFF, (ue << 16) | ce, "ECC_COUNT");
    if (double_error) begin
      if (link_get(n, "err_count") != before_err + 1)
        fail($sformatf("double error on pair %0d gave %0d flag_err pulses", n,
                       link_get(n, "err_count") - before_err));
      if (link_get(n, "ue_seen") != before_ue + 1)
        fail($sformatf("double error on pair %0d did not show in the replay", n));
      link_set(n, "err_any", 0);
    end
    link_set(n, "ue_lo", -1);
    link_set(n, "ue_hi", -1);
  endtask

  task automatic test_ecc();
    guard_tables(1);
    set_lags(32, 32, 32);
    traffic(1'b1, 3'b111, 50, 20, 1);
    enable_pairs(3'b111);
    cycles(40);
    for (int n = 0; n < 3; n++) begin
      core_run(n, 1'b0);
      cycles(20);
      ecc_case(n, 50, 0, 1'b0, 1, 0);
      expect_reg(STATUS, 32'h0FC0, 32'(64 << n), "STATUS.ECC_CE after a single error");
      ecc_case(n, 90, 0, 1'b0, 2, 0);
      ecc_case(n, 83, 0, 1'b0, 3, 0);
      ecc_case(n, 50, 60, 1'b1, 3, 1);
      expect_reg(STATUS, 32'h0FC0, 32'(64 << n) | 32'(512 << n), "STATUS.ECC_UE after a double error");
      ecc_case(n, 47, 92, 1'b1, 3, 2);
      core_run(n, 1'b1);
      clear_status();
    end

    expect_reg(ECC_INJ, 32'h0031_7F7F, 32'h0021_5C2F, "ECC_INJ fields");

    // an injection for a disabled pair waits for its next trace
    core_run(0, 1'b0);
    wr(CTRL, 32'h6);
    cycles(10);
    link_set(0, "ue_mask", 32'h3);
    link_set(0, "err_any", 1);
    wr(ECC_INJ, 32'h8001_2E2D);
    cycles(60);
    expect_reg(ECC_COUNT0, 32'hFFFF_0000, 32'h0002_0000, "injection held while disabled");
    link_set(0, "ue_lo", cycle + 32 - 2);
    link_set(0, "ue_hi", cycle + 32 + 14);
    wr(CTRL, 32'h7);
    cycles(80);
    expect_reg(ECC_COUNT0, 32'hFFFF_0000, 32'h0003_0000, "injection in the next trace");
    if (link_get(0, "ue_seen") != 3)
      fail("held injection did not show in the replay of the next trace");
    link_set(0, "err_any", 0);
    core_run(0, 1'b1);
    cycles(100);

    // a single error at every codeword bit of every pair, corrected in traffic
    clear_status();
    ecc_sweep();

    // every bit paired with every check bit, each one uncorrectable
    ecc_double_sweep();
    traffic(1'b0);
    cycles(30);
  endtask

  // A double error with one check bit gives a syndrome one bit away from the
  // other bit's column, so a decoder column that ignores or forces one syndrome
  // bit takes it for a single error.
  task automatic ecc_double_sweep();
    logic [31:0] prior [3];
    logic [31:0] later [3];
    int          doubles = 0;
    for (int n = 0; n < 3; n++) begin
      rd(ECC_COUNT0 + 12'(4 * n), prior[n]);
      link_set(n, "monitor_off", 1);
      link_set(n, "err_any", 1);
      link_set(n, "div_any", 1);
    end
    for (int a = 0; a < 96; a++)
      for (int b = 88; b < 96; b++)
        if (a != b) begin
          for (int n = 0; n < 3; n++)
            wr(ECC_INJ, 32'h8001_0000 | 32'(n << 20) | 32'(b << 8) | 32'(a));
          doubles++;
        end
    cycles(80);
    for (int n = 0; n < 3; n++) begin
      rd(ECC_COUNT0 + 12'(4 * n), later[n]);
      if (later[n][31:16] - prior[n][31:16] != 16'(doubles) || later[n][15:0] != prior[n][15:0])
        fail($sformatf("pair %0d: %0d double errors moved ECC_COUNT from %h to %h", n, doubles, prior[n], later[n]));
    end

    // the replayed records were raw, so every link and trace starts again
    wr(CTRL, 32'h0);
    cycles(10);
    restart_links("after the double errors");
  endtask

  task automatic ecc_sweep();
    logic [31:0] prior [3];
    logic [31:0] later [3];
    for (int n = 0; n < 3; n++)
      rd(ECC_COUNT0 + 12'(4 * n), prior[n]);

    // BUSY records compare every field, so that a bit left uncorrected shows
    busy_all(1'b1, 100);
    for (int b = 0; b < 96; b++)
      for (int n = 0; n < 3; n++)
        wr(ECC_INJ, 32'h8000_0000 | 32'(n << 20) | 32'(b));
    cycles(80);
    busy_all(1'b0, 90);
    for (int n = 0; n < 3; n++) begin
      rd(ECC_COUNT0 + 12'(4 * n), later[n]);
      if (later[n][15:0] - prior[n][15:0] != 16'd96 || later[n][31:16] != prior[n][31:16])
        fail($sformatf("pair %0d: 96 single errors moved ECC_COUNT from %h to %h", n, prior[n], later[n]));
    end
    expect_reg(STATUS, 32'h0FC0, 32'h01C0, "STATUS.ECC_CE and ECC_UE after the single errors");
  endtask

  // ==========================================================================
  // slots: ownership with wait states, overrun, commits, lag writes
  // ==========================================================================
  task automatic test_slots();
    logic [63:0] t;
    logic [31:0] d;
    for (int k = 0; k < 3; k++)
      target_waits(k, 2, 2);
    guard_tables(3);
    set_lags(16, 16, 16);
    traffic(1'b1, 3'b111, 50, 20, 0);
    enable_pairs(3'b111);
    cycles(600);
    traffic(1'b0);
    cycles(30);
    expect_reg(STATUS, 32'h7000, 32'h0, "no overrun with guard slots");

    // no guard slots: overrun
    for (int k = 0; k < 3; k++) begin
      for (int s = 0; s < 32; s++)
        t[2*s +: 2] = 2'((s + k) % 3);
      wr(SLOT0_LO + 12'(8 * k), t[31:0]);
      wr(SLOT0_LO + 12'(8 * k + 4), t[63:32]);
    end
    clear_of_wrap();
    wr(SLOT_COMMIT, 32'h7);
    cycles(40);
    traffic(1'b1, 3'b111, 50, 0, 0);
    cycles(400);
    traffic(1'b0);
    cycles(30);
    expect_no_overrun_drift("overrun without guard slots");
    if (overrun_p != 3'b111)
      $display("note: overrun seen only at targets %b", overrun_p);
    wr(STATUS, 32'h7000);
    cycles(4);
    expect_reg(STATUS, 32'h7000, 32'h0, "OVERRUN after clear");

    // shadow writes in traffic have no effect until commit and wrap
    traffic(1'b1, 3'b111, 50, 20, 1);
    t = guarded_table(2, 2);
    wr(SLOT0_LO + 8, t[31:0]);
    wr(SLOT0_LO + 12, t[63:32]);
    expect_reg(SLOT0_LO + 8, 32'hFFFF_FFFF, t[31:0], "shadow table 1 low");
    expect_reg(SLOT0_LO + 12, 32'hFFFF_FFFF, t[63:32], "shadow table 1 high");
    cycles(100);
    clear_of_wrap();
    wr(SLOT_COMMIT, 32'h2);
    expect_reg(SLOT_COMMIT, 32'h7, 32'h2, "commit pending");
    cycles(40);
    expect_reg(SLOT_COMMIT, 32'h7, 32'h0, "commit after the wrap");
    cycles(100);

    // a commit whose data phase ends one cycle before the wrap takes the following one
    t = guarded_table(0, 1);
    wr(SLOT0_LO, t[31:0]);
    wr(SLOT0_LO + 4, t[63:32]);
    do @(posedge hclk); while (slot_p != 5'd24 && slot_p != 5'd25);
    wr(SLOT_COMMIT, 32'h1);
    $display("commit data phase ends in the cycle of slot %0d", slot_p);
    cycles(60);

    // slot counter read
    rd(SLOT_COUNT, d);
    if (((32'(slot_p) - d[4:0]) & 32'h1F) > 8)
      fail($sformatf("SLOT_COUNT %0d far from the slot counter %0d", d[4:0], slot_p));

    // lag writes while enabled and out of range
    wr_error(LAG0, 32'd32);
    wr_error(LAG0 + 8, 32'd200);
    expect_reg(LAG0, 32'hFF, 32'd16, "LAG0 after an errored write");
    expect_reg(LAG0 + 8, 32'hFF, 32'd16, "LAG2 after an errored write");
    wr(CTRL, 32'h0);
    cycles(8);
    wr_error(LAG0 + 4, 32'd15);
    wr_error(LAG0 + 4, 32'd241);
    expect_reg(LAG0 + 4, 32'hFF, 32'd16, "LAG1 after out-of-range writes");
    wr(LAG0 + 4, 32'd240);
    expect_reg(LAG0 + 4, 32'hFF, 32'd240, "LAG1 at its maximum");
    wr(LAG0 + 4, 32'd16);
    enable_pairs(3'b111);
    cycles(100);
    traffic(1'b0);
    cycles(30);
    expect_no_overrun_drift("slots end");

    half_written_case();
  endtask

  // wait for an hclk edge early in the slot count, so that a commit has time before the wrap
  task automatic early_in_slots();
    do @(posedge hclk); while (slot_p < 5'd2 || slot_p > 5'd5);
  endtask

  task automatic tag_cores(input bit on);
    g_pair[0].u_core.tag = on;
    g_pair[1].u_core.tag = on;
    g_pair[2].u_core.tag = on;
  endtask

  task automatic expect_spread(input int k, input logic [63:0] t, input string what);
    for (int o = 0; o < 3; o++)
      if (owner_grants[k][o] == 0)
        fail($sformatf("%s: no grant of core %0d at target %0d", what, o, k));
    $display("slots: %s, grants at target %0d by core: %0d %0d %0d", what, k,
             owner_grants[k][0], owner_grants[k][1], owner_grants[k][2]);
    expect_owners(k, t);
  endtask

  // Shadow tables written in halves, refused while pending, and cut by hrst_n
  task automatic half_written_case();
    logic [63:0] a [3];
    logic [63:0] b;
    logic [63:0] c;
    logic [31:0] d;
    bit          e;
    for (int k = 0; k < 3; k++)
      a[k] = guarded_table(k, 3);
    b = guarded_table(2, 3);
    c = guarded_table(0, 3);
    tag_cores(1'b1);
    load_tables(a[0], a[1], a[2]);
    for (int k = 0; k < 3; k++)
      expect_owners(k, a[k]);
    traffic(1'b1, 3'b111, 50, 20, 0);
    cycles(80);

    // low word, a wrap, then the high word, with no commit: the active table stays
    wr(SLOT0_LO + 8, b[31:0]);
    cycles(40);
    wr(SLOT0_LO + 12, b[63:32]);
    cycles(80);
    expect_spread(1, a[1], "table 1 written without a commit");

    // a write to a table with its commit pending is refused, and the committed table lands whole
    early_in_slots();
    wr(SLOT_COMMIT, 32'h2);
    owner_check[1] = 1'b0;
    wr_error(SLOT0_LO + 8, c[31:0]);
    expect_reg(SLOT_COMMIT, 32'h7, 32'h2, "commit pending after a refused shadow write");
    cycles(40);
    expect_reg(SLOT_COMMIT, 32'h7, 32'h0, "commit after the wrap");
    expect_reg(SLOT0_LO + 8, 32'hFFFF_FFFF, b[31:0], "shadow table 1 low after a refused write");
    expect_owners(1, b);
    early_in_slots();
    wr(SLOT_COMMIT, 32'h2);
    wr_error(SLOT0_LO + 12, c[63:32]);
    expect_reg(SLOT_COMMIT, 32'h7, 32'h2, "second commit pending after a refused shadow write");
    cycles(40);
    expect_reg(SLOT0_LO + 12, 32'hFFFF_FFFF, b[63:32], "shadow table 1 high after a refused write");
    cycles(60);
    expect_spread(1, b, "table 1 after its commit");

    // accepted once the pending bit is clear
    wr(SLOT0_LO + 8, c[31:0]);
    expect_reg(SLOT0_LO + 8, 32'hFFFF_FFFF, c[31:0], "shadow write after the commit landed");
    wr(SLOT0_LO + 12, c[63:32]);

    // hrst_n with a commit pending: the active tables keep their values
    // the pairs are disabled first, so that only the tables are under test here
    wr(CTRL, 32'h0);
    early_in_slots();
    wr(SLOT_COMMIT, 32'h2);
    reset_pulse(1'b0, 6, 1.1, period / 2.0 + 0.3);
    wait (!pulse_busy);
    cycles(4);
    expect_reg(SLOT_COMMIT, 32'h7, 32'h0, "commit after hclk reset");
    expect_reg(SLOT0_LO + 8, 32'hFFFF_FFFF, SLOT_LO_RESET, "shadow table 1 after hclk reset");
    cycles(80);
    expect_spread(1, b, "table 1 after hclk reset with its commit pending");

    // hrst_n one hclk edge ahead of the wrap that would take a pending commit
    wr(SLOT0_LO + 8, c[31:0]);
    wr(SLOT0_LO + 12, c[63:32]);
    early_in_slots();
    wr(SLOT_COMMIT, 32'h2);
    do begin
      @(posedge hclk);
      #0.1;
    end while (slot_p != 5'd28 && slot_p != 5'd29);
    reset_pulse(1'b0, 6, 1.0, period / 2.0 + 0.3);
    wait (!pulse_busy);
    cycles(4);
    expect_reg(SLOT_COMMIT, 32'h7, 32'h0, "commit after hclk reset ahead of its wrap");
    cycles(80);
    expect_spread(1, b, "table 1 after hclk reset ahead of its wrap");

    // hrst_n in the data phase of a shadow write, with a commit of table 1 pending
    wr(SLOT0_LO + 8, c[31:0]);
    wr(SLOT0_LO + 12, c[63:32]);
    early_in_slots();
    wr(SLOT_COMMIT, 32'h2);
    @(posedge hclk);
    reset_pulse(1'b0, 8, 2.0 * 2.0 * period + 5.0, 3.1);
    ctl_xfer(SLOT0_LO + 16, 1'b1, c[31:0], 3'd2, d, e);
    wait (!pulse_busy);
    cycles(4);
    expect_reg(SLOT_COMMIT, 32'h7, 32'h0, "commit after hclk reset in a shadow write");
    expect_reg(SLOT0_LO + 16, 32'hFFFF_FFFF, SLOT_LO_RESET, "shadow table 2 after hclk reset in its write");
    cycles(80);
    expect_spread(1, b, "table 1 after hclk reset in a shadow write");
    expect_spread(2, a[2], "table 2 after hclk reset in its own write");
    expect_spread(0, a[0], "table 0 through the case");

    traffic(1'b0);
    cycles(30);
    for (int k = 0; k < 3; k++)
      owner_check[k] = 1'b0;
    tag_cores(1'b0);
    expect_no_overrun_drift("half-written tables");
  endtask

  // ==========================================================================
  // bursts_errors: bursts through the crossbar, error responses, DMA
  // ==========================================================================
  task automatic test_bursts_errors();
    logic [31:0] d;
    int          waits;
    for (int k = 0; k < 3; k++)
      target_waits(k, 0, 2);
    set_lags(16, 16, 16);
    traffic(1'b1, 3'b111, 50, 70, 2);
    g_pair[0].u_core.unmapped_pct = 5;
    g_pair[1].u_core.unmapped_pct = 5;
    g_pair[2].u_core.unmapped_pct = 5;
    g_pair[0].u_core.error_pct    = 6;
    g_pair[1].u_core.error_pct    = 6;
    g_pair[2].u_core.error_pct    = 6;
    enable_pairs(3'b111);
    cycles(1500);

    // control-port errors
    rd_error(12'h01C);
    wr_error(12'h080, 32'h1);
    rd_error(12'hFFC);
    rd_error(ID, 3'd0);
    wr_error(IRQ_EN, 32'h1, 3'd1);
    wr(ID, 32'h0);
    expect_reg(ID, 32'hFFFF_FFFF, 32'h4C53_4901, "ID after a write");
    wr(CMP_COUNT0, 32'h0);

    // reads right after writes
    wr_rd(IRQ_EN, 32'h155, IRQ_EN, d, waits);
    if (d[14:0] !== 15'h155 || waits != 1)
      fail($sformatf("read after write: %h with %0d wait states", d, waits));
    wr_rd(IRQ_EN, 32'h2AAA, IRQ_EN, d, waits);
    if (d[14:0] !== 15'h2AAA || waits != 1)
      fail($sformatf("read after write: %h with %0d wait states", d, waits));
    wr_rd(SLOT0_LO + 20, SLOT_HI_RESET, SLOT0_LO + 16, d, waits);
    if (waits != 1)
      fail($sformatf("read after write to another register: %0d wait states", waits));
    wr(IRQ_EN, 32'h0);
    cycles(200);
    traffic(1'b0);
    cycles(40);
    expect_no_overrun_drift("bursts");

    for (int n = 0; n < 3; n++)
      for (int k = 0; k < 3; k++) begin
        automatic int incr = 0;
        automatic int wrap = 0;
        case (n)
          0: begin incr = g_pair[0].u_core.bursts[k][0]; wrap = g_pair[0].u_core.bursts[k][1]; end
          1: begin incr = g_pair[1].u_core.bursts[k][0]; wrap = g_pair[1].u_core.bursts[k][1]; end
          default: begin incr = g_pair[2].u_core.bursts[k][0]; wrap = g_pair[2].u_core.bursts[k][1]; end
        endcase
        if (incr == 0 || wrap == 0)
          fail($sformatf("core %0d made %0d INCR4 and %0d WRAP4 bursts to target %0d", n, incr, wrap, k));
      end
    if (dma_checked < 1000)
      fail("too few DMA words checked");

    lag_port_cases();

    // every IRQ_EN bit set with STATUS clear: ctl_irq stays low
    wr(STATUS, 32'h7FFF);
    cycles(8);
    expect_reg(STATUS, 32'h7FFF, 32'h0, "STATUS cleared with traffic off");
    wr(IRQ_EN, 32'h7FFF);
    repeat (4) @(posedge hclk);
    if (ctl_irq !== 1'b0)
      fail("ctl_irq high with every IRQ_EN bit set and STATUS clear");
    wr(IRQ_EN, 32'h0);
  endtask

  task automatic expect_lags(input int l0, input int l1, input int l2, input string what);
    expect_reg(LAG0,     32'hFF, l0, {"LAG0 ", what});
    expect_reg(LAG0 + 4, 32'hFF, l1, {"LAG1 ", what});
    expect_reg(LAG0 + 8, 32'hFF, l2, {"LAG2 ", what});
  endtask

  // Word writes to LAGn, each checked cycle by cycle: a wait state, then OKAY
  // or the two ERROR cycles. Traffic is off whenever a pair is enabled here.
  task automatic lag_port_cases();
    int          prior [3];
    logic [31:0] d;
    logic [31:0] refused [$];
    logic [31:0] accepted [$];
    expect_reg(CTRL, 32'h7, 32'h7, "pairs before the LAG cases");
    expect_lags(16, 16, 16, "before the LAG cases");

    // every pair enabled: refused after the wait state, whatever the value
    seq_wr(LAG0, 32'd32);
    seq_wr(LAG0 + 4, 32'd100);
    seq_wr(LAG0 + 8, 32'd240);
    seq_wr(LAG0 + 4, 32'd16);
    seq_wr(LAG0, 32'h8000_0020);
    seq_wr(LAG0 + 8, 32'd241);
    seq_run();
    for (int i = 0; i < 6; i++)
      seq_expect(i, "WEe", $sformatf("LAG write %0d with every pair enabled", i));
    expect_lags(16, 16, 16, "after writes with every pair enabled");

    // CTRL clears pair 1, then LAG writes directly behind it
    seq_wr(CTRL, 32'h5);
    seq_wr(LAG0 + 4, 32'd48);
    seq_wr(LAG0, 32'd48);
    seq_wr(LAG0 + 8, 32'd48);
    seq_run();
    seq_expect(0, "O", "CTRL write clearing pair 1");
    seq_expect(1, "WO", "LAG1 write right behind CTRL clearing pair 1");
    seq_expect(2, "WEe", "LAG0 write with pair 0 enabled");
    seq_expect(3, "WEe", "LAG2 write with pair 2 enabled");
    expect_lags(16, 48, 16, "after CTRL then LAG");

    // CTRL sets pair 1 again, then LAG1 directly behind it
    cycles(20);
    sot_counts(prior);
    seq_wr(CTRL, 32'h7);
    seq_wr(LAG0 + 4, 32'd64);
    seq_run();
    seq_expect(0, "O", "CTRL write setting pair 1");
    seq_expect(1, "WEe", "LAG1 write right behind CTRL setting pair 1");
    traffic(1'b1, 3'b111, 50, 20, 2);
    await_traces(3'b010, prior);
    traffic(1'b0);
    cycles(40);
    expect_lags(16, 48, 16, "after CTRL enable then LAG");

    // LAG then CTRL: CTRL's address phase waits through the LAG wait state
    seq_wr(LAG0, 32'd80);
    seq_wr(CTRL, 32'h6);
    seq_run();
    seq_expect(0, "WEe", "LAG0 write ahead of CTRL clearing pair 0");
    seq_expect(1, "O", "CTRL write clearing pair 0 behind a LAG write");
    expect_reg(CTRL, 32'h7, 32'h6, "CTRL behind a refused LAG write");
    cycles(20);
    sot_counts(prior);
    seq_wr(LAG0, 32'd80);
    seq_wr(CTRL, 32'h7);
    seq_run();
    seq_expect(0, "WO", "LAG0 write ahead of CTRL setting pair 0");
    seq_expect(1, "O", "CTRL write setting pair 0 behind a LAG write");

    // replay at the new lags
    traffic(1'b1, 3'b111, 50, 20, 2);
    await_traces(3'b001, prior);
    cycles(700);
    traffic(1'b0);
    cycles(40);
    expect_lags(80, 48, 16, "after LAG then CTRL enable");
    expect_no_overrun_drift("replay at lags 80, 48 and 16");
    expect_reg(STATUS, 32'h0FFF, 32'h0, "replay at lags 80, 48 and 16");
    wr(CTRL, 32'h0);
    cycles(20);

    // range bounds and high bits on each register. Each accepted value is read
    // directly after its write, and each refused one after a write elsewhere.
    accepted = '{32'd16, 32'd17, 32'h80, 32'hA5, 32'd239, 32'd240};
    refused  = '{32'd15, 32'd241, 32'd0, 32'h0F, 32'hFF, 32'hF1, 32'h100, 32'h110, 32'h1F0,
                 32'h120, 32'h8000_0020, 32'hFFFF_FF20, 32'hFFFF_FFFF};
    for (int b = 8; b < 32; b++)
      refused.push_back((32'd1 << b) | 32'h20);
    for (int n = 0; n < 3; n++) begin
      automatic logic [11:0] a = LAG0 + 12'(4 * n);
      foreach (accepted[i]) begin
        seq_wr(a, accepted[i]);
        seq_rd(a);
      end
      seq_run();
      foreach (accepted[i]) begin
        seq_expect(2 * i, "WO", $sformatf("LAG%0d write of %0d", n, accepted[i]));
        seq_expect_read(2 * i + 1, "WO", 32'hFF, accepted[i],
                        $sformatf("LAG%0d read right after writing %0d", n, accepted[i]));
      end
      foreach (refused[i]) begin
        seq_wr(a, refused[i]);
        seq_wr(IRQ_EN, 32'h0);
        seq_rd(a);
      end
      seq_run();
      foreach (refused[i]) begin
        seq_expect(3 * i, "WEe", $sformatf("LAG%0d write of %h", n, refused[i]));
        seq_expect(3 * i + 1, "O", "IRQ_EN write behind a refused LAG write");
        seq_expect_read(3 * i + 2, "WO", 32'hFF, 32'd240,
                        $sformatf("LAG%0d after a refused write of %h", n, refused[i]));
      end
    end

    // byte and halfword writes: the immediate ERROR of release 1.1, no wait state
    for (int n = 0; n < 3; n++) begin
      automatic logic [11:0] a = LAG0 + 12'(4 * n);
      automatic logic [7:0]  v = 8'(32 + n);
      seq_wr(a, 32'h20, 3'd0);
      seq_wr(a, 32'h20, 3'd1);
      seq_wr(a + 1, 32'h20, 3'd0);
      seq_wr(a + 2, 32'h20, 3'd1);
      seq_wr(a, 32'h20, 3'd3);
      seq_wr(a, v);
      seq_wr(a + 3, 32'h20, 3'd0);
      seq_wr(a + 1, 32'h20);
      seq_wr(IRQ_EN, 32'h0);
      seq_rd(a);
      seq_run();
      for (int i = 0; i < 5; i++)
        seq_expect(i, "Ee", $sformatf("LAG%0d write %0d of a byte, halfword or doubleword", n, i));
      seq_expect(5, "WO", $sformatf("LAG%0d word write between narrow writes", n));
      seq_expect(6, "Ee", $sformatf("LAG%0d byte write at offset 3", n));
      seq_expect(7, "Ee", $sformatf("LAG%0d misaligned word write", n));
      seq_expect(8, "O", "IRQ_EN write behind narrow LAG writes");
      seq_expect_read(9, "WO", 32'hFF, v, $sformatf("LAG%0d after narrow writes", n));
    end
    seq_wr(12'h01C, 32'h20);
    seq_wr(12'h01C, 32'h20, 3'd0);
    seq_run();
    seq_expect(0, "Ee", "word write to the unmapped word after LAG2");
    seq_expect(1, "Ee", "byte write to the unmapped word after LAG2");
    expect_lags(32, 33, 34, "after narrow writes");

    // back-to-back word writes, accepted and refused, and reads right behind them
    seq_wr(LAG0, 32'h21);
    seq_wr(LAG0 + 4, 32'h22);
    seq_wr(LAG0 + 8, 32'h23);
    seq_wr(LAG0, 32'h24);
    seq_wr(LAG0 + 4, 32'h05);
    seq_wr(LAG0 + 8, 32'h26);
    seq_wr(LAG0 + 8, 32'h1_0026);
    seq_wr(LAG0 + 4, 32'h27);
    seq_rd(LAG0 + 4);
    seq_wr(LAG0 + 8, 32'h28);
    seq_rd(LAG0);
    seq_wr(LAG0, 32'h29);
    seq_rd(CTRL);
    seq_run();
    seq_expect(0, "WO", "first of back-to-back LAG writes");
    seq_expect(1, "WO", "second of back-to-back LAG writes");
    seq_expect(2, "WO", "third of back-to-back LAG writes");
    seq_expect(3, "WO", "LAG0 written again behind LAG2");
    seq_expect(4, "WEe", "refused LAG1 write between accepted ones");
    seq_expect(5, "WO", "LAG2 write behind a refused one");
    seq_expect(6, "WEe", "LAG2 write of 0x10026 behind an accepted one");
    seq_expect(7, "WO", "LAG1 write behind a refused one");
    seq_expect_read(8, "WO", 32'hFF, 32'h27, "LAG1 read right after its write");
    seq_expect(9, "WO", "LAG2 write behind a read");
    seq_expect_read(10, "WO", 32'hFF, 32'h24, "LAG0 read right after a LAG2 write");
    seq_expect(11, "WO", "LAG0 write behind a read");
    seq_expect_read(12, "WO", 32'h7, 32'h0, "CTRL read right after a LAG0 write");
    expect_lags(32'h29, 32'h27, 32'h28, "after back-to-back writes");

    // LAG writes while the commit of table 0 is pending. The sequence takes 24
    // core cycles, so it starts right after a wrap to end before the wrap that
    // takes the commit.
    rd(SLOT0_LO, d);
    do @(posedge hclk); while (slot_p > 5'd2);
    seq_wr(SLOT_COMMIT, 32'h1);
    seq_wr(LAG0, 32'h50);
    seq_wr(SLOT0_LO, d);
    seq_wr(LAG0 + 4, 32'hF1);
    seq_wr(SLOT0_LO + 4, d);
    seq_wr(LAG0 + 8, 32'h52);
    seq_run();
    seq_expect(0, "O", "SLOT_COMMIT write ahead of LAG writes");
    seq_expect(1, "WO", "LAG0 write with a commit pending");
    seq_expect(2, "Ee", "shadow write with its commit pending, behind a LAG write");
    seq_expect(3, "WEe", "LAG1 write of 241 with a commit pending");
    seq_expect(4, "Ee", "shadow write with its commit pending, behind a refused LAG write");
    seq_expect(5, "WO", "LAG2 write with a commit pending");
    cycles(80);
    expect_reg(SLOT_COMMIT, 32'h7, 32'h0, "commit landed after the LAG writes");
    expect_lags(32'h50, 32'h27, 32'h52, "after writes with a commit pending");
    set_lags(16, 16, 16);
    $display("bursts_errors: %0d control-port responses checked cycle by cycle", seq_checked);
  endtask

  // ==========================================================================
  // start_turn: enable-to-fetch gaps, checker turnaround
  // ==========================================================================
  task automatic test_start_turn();
    logic [31:0] q0 [3];
    logic [31:0] q1 [3];
    int          gaps  [4] = '{0, 1, 5, 30};
    int          turns [3] = '{1, 6, 8};
    guard_tables(1);
    set_lags(16, 16, 16);
    traffic(1'b1, 3'b111, 50, 20, 1);
    core_run(0, 1'b0);
    enable_pairs(3'b110);
    g_pair[0].u_core.noise = 1'b1;

    foreach (gaps[i]) begin
      automatic int gap = gaps[i];
      automatic int prior = link_get(0, "sot_sent");
      core_run(0, 1'b0);
      wr(CTRL, 32'h6);
      cycles(30);
      g_pair[0].u_core.gap_left = 0;
      wr(CTRL, 32'h7);
      repeat (gap) @(posedge core_clk);
      core_run(0, 1'b1);
      cycles(120);
      if (link_get(0, "sot_sent") != prior + 1)
        fail($sformatf("gap %0d: no start request", gap));
      read_counts(q0);
      cycles(40);
      read_counts(q1);
      if (q1[0] - q0[0] < 30)
        fail($sformatf("gap %0d: pair 0 is not comparing", gap));
    end

    foreach (turns[i]) begin
      automatic int turn = turns[i];
      wr(CTRL, 32'h6);
      cycles(10);
      link_set(0, "turn", turn);
      enable_pairs(3'b001, 3'b110);
      cycles(150);
      expect_link_status(0, 32'h0, $sformatf("turnaround %0d", turn));
    end

    // beyond the queue's reach
    begin
      automatic int prior = link_get(0, "err_count");
      wr(CTRL, 32'h6);
      cycles(10);
      link_set(0, "turn", 10);
      link_set(0, "err_any", 1);
      link_set(0, "div_any", 1);
      wr(CTRL, 32'h7);
      cycles(150);
      if (link_get(0, "err_count") == prior)
        fail("turnaround 10 raised no flag_err");
      expect_link_status(0, L_OVERRUN, "turnaround 10");
      wr(CTRL, 32'h6);
      cycles(10);
      link_set(0, "turn", 2);
      link_set(0, "err_any", 0);
      link_set(0, "div_any", 0);
      clear_status();
      enable_pairs(3'b001, 3'b110);
      cycles(100);
      expect_link_status(0, 32'h0, "after turnaround 10");
    end

    // turnarounds 7 to 10 just after and just before the start-up aperture
    for (int side = 0; side < 2; side++)
      for (int turn = 7; turn <= 10; turn++)
        turn_phase_case(turn, side == 0 ? 0.05 : period - 0.05);
    enable_pairs(3'b001, 3'b110);
    cycles(100);
    expect_link_status(0, 32'h0, "after the turnaround sweep");
    traffic(1'b0);
    cycles(30);
  endtask

  // A record waits for the turnaround plus 8 cycles, one more after a late
  // start-up and one more for an elastic-buffer bubble, so 7 and 8 may overflow
  // the queue and 9 or more always does. An overflow first drops the 17th push.
  task automatic turn_phase_case(input int turn, input real p);
    int          start;
    int          div_prior;
    int          late_prior;
    int          latency;
    bit          overflow;
    string       edge_seen;
    string       outcome;
    logic [31:0] d;
    wr(CTRL, 32'h6);
    cycles(10);
    move_link(0, p);
    late_prior = link_get(0, "late");

    // the flag latency at this start-up tells whether the elastic buffer runs with a bubble
    link_set(0, "worst", 0);
    enable_pairs(3'b001, 3'b110);
    link_set(0, "inject", 1);
    wait_taken(0, "inject", 2000);
    cycles(24);
    latency = link_get(0, "worst");
    wr(CTRL, 32'h6);
    cycles(20);
    clear_status();

    div_prior = link_get(0, "div_count");
    link_set(0, "turn", turn);
    link_set(0, "err_any", 1);
    link_set(0, "div_any", 1);
    err_size[0] = 0;
    err_logging = 1'b1;
    enable_pairs(3'b001, 3'b110);
    cycles(150);
    err_logging = 1'b0;
    start = link_get(0, "sot_dep") + 12;
    rd(LINK_STATUS0, d);
    overflow = d[2];
    if ((d[5:0] & ~L_OVERRUN[5:0]) != 6'd0)
      fail($sformatf("turnaround %0d at phase %0.2f ns: LINK_STATUS0 %h, only OVERRUN may be set", turn, p, d));
    if (turn >= 9 && !overflow)
      fail($sformatf("turnaround %0d at phase %0.2f ns: no OVERRUN", turn, p));
    if (turn >= 9 && err_size[0] == 0)
      fail($sformatf("turnaround %0d at phase %0.2f ns: no flag_err", turn, p));
    if (overflow && (err_size[0] == 0 || err_log[0][0] < start || err_log[0][0] > start + 2))
      fail($sformatf("turnaround %0d at phase %0.2f ns: first flag_err in cycle %0d, the 17th push is in %0d",
                     turn, p, err_size[0] > 0 ? err_log[0][0] : -1, start));
    if (!overflow && (err_size[0] != 0 || link_get(0, "div_count") != div_prior))
      fail($sformatf("turnaround %0d at phase %0.2f ns: %0d flag_err and %0d flag_div cycles without OVERRUN",
                     turn, p, err_size[0], link_get(0, "div_count") - div_prior));
    edge_seen = link_get(0, "late") == late_prior ? "on its edge" : "one period late";
    outcome   = overflow ? $sformatf("OVERRUN from the 17th push, %0d flag_err cycles", err_size[0]) : "no fault";
    $display("start_turn: turnaround %0d at phase %0.2f ns, start-up %s, flag latency %0d, %s",
             turn, p, edge_seen, latency, outcome);
    wr(CTRL, 32'h6);
    cycles(10);
    link_set(0, "turn", 2);
    link_set(0, "err_any", 0);
    link_set(0, "div_any", 0);
    clear_status();
  endtask

  // ==========================================================================
  // model_cases: corner cases of the link and replay protocol
  // ==========================================================================
  task automatic test_model_cases();
    logic [31:0] q0 [3];
    logic [31:0] q1 [3];
    guard_tables(1);
    set_lags(16, 20, 24);
    traffic(1'b1, 3'b111, 50, 20, 1);
    enable_pairs(3'b111);
    cycles(60);

    // start of trace with bad parity
    wr(CTRL, 32'h6);
    cycles(10);
    link_set(0, "err_any", 1);
    link_set(0, "par_sot", 1);
    link_set(0, "par_data", 0);
    link_set(0, "par_lane", 3);
    wr(CTRL, 32'h7);
    cycles(100);
    expect_link_status(0, L_PARITY | L_OVERRUN, "start of trace with bad parity");
    link_set(0, "par_sot", 0);
    link_set(0, "par_lane", -1);
    restart_pair(0);
    link_set(0, "err_any", 0);
    clear_status();
    cycles(40);
    expect_link_status(0, 32'h0, "after the bad start");

    sot_upset_case();
    new_trace_case();
    lost_start_case();

    // a start request before the first record is queued: one UNDERRUN, then the real start
    begin
      automatic int prior = link_get(1, "err_count");
      wr(CTRL, 32'h5);
      cycles(30);
      read_counts(q0);
      link_set(1, "err_any", 1);
      wr(CTRL, 32'h7);
      link_set(1, "spur_sot", 1);
      cycles(80);
      read_counts(q1);
      if (link_get(1, "err_count") != prior + 1)
        fail($sformatf("request before the first record: %0d flag_err pulses, expected 1",
                       link_get(1, "err_count") - prior));
      if (q1[1] == q0[1])
        fail("no compare after the start request that found the queue empty");
      expect_link_status(1, L_UNDERRUN, "request prior the first record");
    end
    wr(CTRL, 32'h5);
    cycles(10);
    link_set(1, "err_any", 0);
    clear_status();

    // bad parity and a start request while the pair is disabled raise nothing
    cycles(30);
    link_set(1, "par_any", 1);
    link_set(1, "par_data", 0);
    link_set(1, "par_lane", 2);
    wait_taken(1, "par_lane", 50);
    link_set(1, "spur_sot", 1);
    wait_taken(1, "spur_sot", 50);
    cycles(40);
    expect_link_status(1, 32'h0, "bad parity and a start request while disabled");
    enable_pairs(3'b010, 3'b101);
    cycles(40);
    expect_link_status(1, 32'h0, "after the underrun");

    overflow_case();

    // link reset in mid-trace, then disable and enable
    begin
      automatic int prior = link_get(0, "err_count");
      link_set(0, "err_any", 1);
      #3.1;
      rx_rst_n[0] = 1'b0;
      cycles(5);
      #0.9;
      rx_rst_n[0] = 1'b1;
      cycles(30);

      // compare stopped: bad parity and a start request raise nothing, and nothing overflows
      link_set(0, "par_any", 1);
      link_set(0, "par_data", 0);
      link_set(0, "par_lane", 1);
      wait_taken(0, "par_lane", 100);
      link_set(0, "spur_sot", 1);
      wait_taken(0, "spur_sot", 100);
      cycles(40);
      if (link_get(0, "err_count") != prior + 1)
        fail($sformatf("link reset in mid-trace: %0d flag_err pulses, expected 1",
                       link_get(0, "err_count") - prior));
      link_set(0, "err_any", 0);
      expect_link_status(0, L_RESET, "link reset in mid-trace");
      restart_pair(0);
      clear_status();
      read_counts(q0);
      cycles(40);
      read_counts(q1);
      if (q1[0] == q0[0])
        fail("pair 0 does not compare after the link reset and restart");
    end

    // disable and enable in mid-traffic, back to back and with a gap
    begin
      int waits;
      logic [31:0] d;
      wr_rd(CTRL, 32'h5, CTRL, d, waits);
      wr(CTRL, 32'h7);
      cycles(80);
      wr(CTRL, 32'h5);
      cycles(3);
      enable_pairs(3'b010, 3'b101);
      cycles(60);
    end

    turnaround_case();

    // back-to-back transfers with and without wait states, noise in masked fields
    for (int n = 0; n < 3; n++)
      link_set(n, "noise", 1);
    traffic(1'b1, 3'b111, 70, 10, 0);
    cycles(300);
    for (int k = 0; k < 3; k++)
      target_waits(k, 0, 3);
    cycles(300);

    // start bit after the start is ignored
    link_set(2, "late_sot", 1);
    wait_taken(2, "late_sot");
    cycles(60);
    expect_link_status(2, 32'h0, "late start bit");
    traffic(1'b0);
    cycles(40);
    expect_reg(STATUS, 32'h0FFF, 32'h0, "model cases end");
  endtask

  // pair 0 disabled with its core idle, so that the next trace starts at a chosen fetch
  task automatic quiet_pair0();
    wr(CTRL, 32'h6);
    core_run(0, 1'b0);
    cycles(30);
    g_pair[0].u_core.gap_left = 0;
  endtask

  // sot upset on the IDLE request just before the start, lane 3 parity left bad
  task automatic sot_upset_case();
    logic [31:0] c0;
    logic [31:0] c1;
    int          prior_err;
    int          prior_cmp;
    int          sent;
    quiet_pair0();
    link_set(0, "turn", 3);
    rd(CMP_COUNT0, c0);
    prior_err = link_get(0, "err_count");
    prior_cmp = link_get(0, "compared");
    link_set(0, "err_any", 1);
    link_set(0, "sot_early", 1);
    wr(CTRL, 32'h7);
    repeat (5) @(posedge core_clk);
    core_run(0, 1'b1);
    wait_taken(0, "sot_early", 200);
    cycles(60);
    rd(CMP_COUNT0, c1);
    sent = link_get(0, "compared") - prior_cmp;
    if (link_get(0, "err_count") != prior_err + 1)
      fail($sformatf("sot upset before the start: %0d flag_err pulses, expected 1",
                     link_get(0, "err_count") - prior_err));
    link_set(0, "err_any", 0);
    expect_link_status(0, L_PARITY, "sot upset before the start");

    // the requests still in flight lie between a send and its compare
    if (int'(c1 - c0) > sent || int'(c1 - c0) + 12 < sent)
      fail($sformatf("sot upset before the start: %0d compares for %0d compared requests sent", c1 - c0, sent));
    clear_status();
  endtask

  // enable, disable 14 cycles later, enable again after 16 disabled cycles
  task automatic new_trace_case();
    logic [31:0] c0;
    logic [31:0] c1;
    int          first;
    int          off;
    int          again;
    quiet_pair0();
    link_set(0, "turn", 6);
    g_pair[0].u_core.burst_pct = 0;
    wr(CTRL, 32'h7);
    core_run(0, 1'b1);
    first = cycle;
    cycles(8);
    wr(CTRL, 32'h6);
    core_run(0, 1'b0);
    off = cycle;
    cycles(10);
    g_pair[0].u_core.gap_left = 0;
    wr(CTRL, 32'h7);
    core_run(0, 1'b1);
    again = cycle;
    if (off - first != 14 || again - off != 16)
      fail($sformatf("new trace case ran with enable, disable and enable at %0d, %0d, %0d", first, off, again));
    rd(CMP_COUNT0, c0);
    cycles(60);
    rd(CMP_COUNT0, c1);
    if (c1 == c0)
      fail("no compare in the trace enabled 16 cycles after a disable");
    expect_link_status(0, 32'h0, "trace enabled 16 cycles after a disable");

    // the turnaround changes only between traces, as a checker's cannot change inside one
    wr(CTRL, 32'h6);
    g_pair[0].u_core.burst_pct = 20;
    link_set(0, "turn", 2);
  endtask

  // start request lost to bad lane 0 parity: OVERRUN from the 17th push until the disable
  task automatic lost_start_case();
    logic [31:0] c0;
    logic [31:0] c1;
    int          prior_cmp;
    int          pushes;
    int          start;
    quiet_pair0();
    rd(CMP_COUNT0, c0);
    prior_cmp = link_get(0, "compared");
    link_set(0, "err_any", 1);
    link_set(0, "par_sot", 1);
    link_set(0, "par_data", 0);
    link_set(0, "par_lane", 0);
    err_size[0] = 0;
    err_logging = 1'b1;
    wr(CTRL, 32'h7);
    core_run(0, 1'b1);
    wait_taken(0, "par_lane", 200);
    cycles(60);
    wr(CTRL, 32'h6);
    cycles(40);
    err_logging = 1'b0;
    link_set(0, "par_sot", 0);
    rd(CMP_COUNT0, c1);
    pushes = link_get(0, "compared") - prior_cmp;
    start  = link_get(0, "sot_dep") + 12;
    if (err_size[0] != pushes - 15)
      fail($sformatf("lost start: %0d flag_err cycles for %0d pushes, expected %0d",
                     err_size[0], pushes, pushes - 15));
    else if (err_log[0][0] >= start || err_log[0][1] < start || err_log[0][1] > start + 2)
      fail($sformatf("lost start: PARITY flag in cycle %0d and OVERRUN from %0d, the 17th push is in %0d",
                     err_log[0][0], err_log[0][1], start));
    else
      for (int i = 2; i < err_size[0]; i++)
        if (err_log[0][i] != err_log[0][1] + i - 1) begin
          fail($sformatf("lost start: flag_err low in cycle %0d before the disable", err_log[0][i - 1] + 1));
          break;
        end
    if (c1 != c0)
      fail($sformatf("lost start: %0d compares", c1 - c0));
    link_set(0, "err_any", 0);
    expect_link_status(0, L_PARITY | L_OVERRUN, "lost start");
    clear_status();
    enable_pairs(3'b001, 3'b110);
    cycles(40);
    expect_link_status(0, 32'h0, "after the lost start");
  endtask

  // queue overflow with no start request: one flag_err per push beyond 16, W1C clears in its events
  task automatic overflow_case();
    int prior_err;
    int prior_cmp;
    int pushes;
    wr(CTRL, 32'h3);
    cycles(30);
    clear_status();
    wr(IRQ_EN, 32'h20);
    prior_err = link_get(2, "err_count");
    prior_cmp = link_get(2, "compared");
    link_set(2, "err_any", 1);
    link_set(2, "sot_off", 1);
    wr(CTRL, 32'h7);
    cycles(100);
    irq_watch = 1'b1;
    for (int i = 0; i < 4; i++) begin
      wr(LINK_STATUS0 + 8, L_OVERRUN);
      wr(STATUS, 32'h20);
    end
    expect_link_status(2, L_OVERRUN, "queue overflow, W1C written during it");
    expect_reg(STATUS, 32'h3F, 32'h20, "STATUS.LINK_ERR written with 1 during the overflow");
    irq_watch = 1'b0;
    link_set(2, "sot_off", 0);
    wr(CTRL, 32'h3);
    cycles(40);
    pushes = link_get(2, "compared") - prior_cmp;
    if (link_get(2, "err_count") - prior_err != pushes - 16)
      fail($sformatf("queue overflow: %0d flag_err cycles for %0d pushes, expected %0d",
                     link_get(2, "err_count") - prior_err, pushes, pushes - 16));
    wr(IRQ_EN, 32'h0);
    link_set(2, "err_any", 0);
    clear_status();
    enable_pairs(3'b100, 3'b011);
    cycles(40);
    expect_link_status(2, 32'h0, "after the overflow");
  endtask

  // checker turnaround 7 and 10 with rx_clk0 7.3 ns after core_clk
  task automatic turnaround_case();
    int start;
    wr(CTRL, 32'h6);
    cycles(30);
    phase_step(0, 7.3 - g_pair[0].u_link.phi);
    cycles(4);
    link_set(0, "free", 1);
    rx_rst_n[0] = 1'b0;
    cycles(6);
    #0.7;
    rx_rst_n[0] = 1'b1;
    cycles(20);
    link_set(0, "turn", 7);
    enable_pairs(3'b001, 3'b110);
    cycles(200);
    expect_link_status(0, 32'h0, "turnaround 7 at 7.3 ns");

    wr(CTRL, 32'h6);
    cycles(30);
    link_set(0, "turn", 10);
    link_set(0, "err_any", 1);
    link_set(0, "div_any", 1);
    err_size[0] = 0;
    err_logging = 1'b1;
    enable_pairs(3'b001, 3'b110);
    cycles(60);
    err_logging = 1'b0;
    start = link_get(0, "sot_dep") + 12;
    if (err_size[0] == 0)
      fail("turnaround 10: no flag_err");
    else if (err_log[0][0] < start || err_log[0][0] > start + 2)
      fail($sformatf("turnaround 10: first flag_err in cycle %0d, the 17th push is in %0d", err_log[0][0], start));
    expect_link_status(0, L_OVERRUN, "turnaround 10 at 7.3 ns");
    wr(CTRL, 32'h6);
    cycles(30);
    link_set(0, "turn", 2);
    link_set(0, "err_any", 0);
    link_set(0, "div_any", 0);
    clear_status();
    enable_pairs(3'b001, 3'b110);
    cycles(60);
    expect_link_status(0, 32'h0, "after turnaround 10");
  endtask

  // ==========================================================================
  // Fresh start for a test that follows another in one run
  // ==========================================================================
  // Both domains are reset together, so tables, lags, enables and commits
  // hold their reset values, and the agents' settings are put back.
  task automatic fresh_start();
    traffic(1'b0);
    busy_all(1'b0, 90);
    tag_cores(1'b0);
    for (int n = 0; n < 3; n++) begin
      target_waits(n, 0, 0);
      link_set(n, "noise", 0);
      link_set(n, "monitor_off", 0);
    end
    cycles(40);
    wr(CTRL, 32'h0);
    cycles(20);
    #2.7;
    hrst_n     = 1'b0;
    core_rst_n = 1'b0;
    cycles(6);
    #(period / 2.0 - 0.4);
    hrst_n     = 1'b1;
    core_rst_n = 1'b1;
    cycles(10);
    for (int n = 0; n < 3; n++) begin
      link_set(n, "err_any", 0);
      link_set(n, "div_any", 0);
    end
  endtask

  // ==========================================================================
  // slot_starve: a single read against back-to-back reads, reset tables
  // ==========================================================================
  function automatic logic [31:0] target_base(input int k);
    return {4'(2 * k), 28'd0};
  endfunction

  task automatic core_hog(input int n, input int k, input bit on);
    case (n)
      0: begin g_pair[0].u_core.targets = 3'(1 << k); g_pair[0].u_core.run = on; end
      1: begin g_pair[1].u_core.targets = 3'(1 << k); g_pair[1].u_core.run = on; end
      default: begin g_pair[2].u_core.targets = 3'(1 << k); g_pair[2].u_core.run = on; end
    endcase
  endtask

  task automatic core_shot(input int n, input logic [31:0] a);
    case (n)
      0: begin g_pair[0].u_core.shot_addr = a; g_pair[0].u_core.shot = 1'b1; end
      1: begin g_pair[1].u_core.shot_addr = a; g_pair[1].u_core.shot = 1'b1; end
      default: begin g_pair[2].u_core.shot_addr = a; g_pair[2].u_core.shot = 1'b1; end
    endcase
  endtask

  task automatic base_reads(input bit on);
    traffic(1'b0, 3'b111, 0, 0, 0);
    g_pair[0].u_core.fixed_addr = on;
    g_pair[1].u_core.fixed_addr = on;
    g_pair[2].u_core.fixed_addr = on;
    g_pair[0].u_core.size_mix   = !on;
    g_pair[1].u_core.size_mix   = !on;
    g_pair[2].u_core.size_mix   = !on;
  endtask

  task automatic test_slot_starve();
    fresh_start();
    base_reads(1'b1);
    for (int k = 0; k < 3; k++)
      for (int victim = 0; victim < 3; victim++) begin
        starve_case(k, victim, 3'(1 << ((victim + 2) % 3)));
        starve_case(k, victim, 3'b111 & ~3'(1 << victim));
      end
    base_reads(1'b0);
    cycles(20);
    expect_reg(STATUS, 32'h7000, 32'h0, "no overrun with the reset tables");
  endtask

  // The victim's read is issued at every slot count in turn while each core
  // in hogs reads target k back to back.
  task automatic starve_case(input int k, input int victim, input logic [2:0] hogs);
    int worst = 0;
    for (int n = 0; n < 3; n++)
      if (hogs[n])
        core_hog(n, k, 1'b1);
    cycles(10);
    for (int count = 0; count < 32; count++) begin
      int accepted = -1;
      int done     = -1;
      int guard    = 0;
      do begin
        @(posedge core_clk);
        #0.1;
      end while (slot_p != 5'(count));
      core_shot(victim, target_base(k) + 32'h100);
      while (accepted < 0 && guard < 40) begin
        @(posedge core_clk);
        guard++;
        if (mc_htrans[victim] == NONSEQ && mc_hready[victim] === 1'b1)
          accepted = cycle;
      end
      while (accepted >= 0 && done < 0 && cycle < accepted + 200) begin
        @(posedge core_clk);
        if (mc_hready[victim] === 1'b1)
          done = cycle;
      end
      if (accepted < 0 || done < 0 || done > accepted + 11) begin
        fail($sformatf("target %0d: read of core %0d accepted in cycle %0d against cores %b completed in cycle %0d, bound %0d",
                       k, victim, accepted, hogs, done, accepted + 11));
        break;
      end
      if (done - accepted > worst)
        worst = done - accepted;
    end
    for (int n = 0; n < 3; n++)
      core_hog(n, k, 1'b0);
    cycles(20);
    $display("slot_starve: target %0d, core %0d read against back-to-back reads of cores %b: done by t+%0d",
             k, victim, hogs, worst);
  endtask

  // ==========================================================================
  // commit_reset: core reset in every cycle of a pending commit's round
  // ==========================================================================
  // SLOT_COMMIT is written so that its data phase ends less than two core
  // cycles before a wrap, which leaves it pending through the whole next round.
  // Each case drops core_rst_n in one cycle of that round, at one alignment to
  // hclk, and the committed table must land whole at the first wrap after it.
  task automatic test_commit_reset();
    logic [63:0] reset_table [3];
    logic [63:0] committed   [3];
    bit          done [32][2];
    int          order [32];
    int          remaining = 64;
    int          cases     = 0;
    int          flips     = 0;
    fresh_start();
    for (int k = 0; k < 3; k++)
      reset_table[k] = {SLOT_HI_RESET, SLOT_LO_RESET};
    committed    = reset_table;
    committed[1] = guarded_table(1, 1);
    for (int c = 0; c < 32; c++) begin
      order[c]   = (c + 30) % 32;
      done[c][0] = 1'b0;
      done[c][1] = 1'b0;
    end
    wr(SLOT0_LO + 8, committed[1][31:0]);
    wr(SLOT0_LO + 12, committed[1][63:32]);
    tag_cores(1'b1);
    traffic(1'b1, 3'b010, 50, 0, 0);
    cycles(40);

    while (remaining > 0 && cases + flips < 200) begin
      int          start;
      int          count = -1;
      bit          edge_aligned;
      bit          wrapped = 1'b0;
      int          hold;
      real         offset;
      string       place;
      string       outcome;
      logic [31:0] d;
      int          errors_before = all_errors();

      // an hclk edge in slot 25 or 26, which sets each count's alignment
      do begin
        @(posedge hclk);
        #0.1;
      end while (slot_p != 5'd25 && slot_p != 5'd26);
      start = slot_p;
      foreach (order[i])
        if (count < 0 && !done[order[i]][(order[i] - start) % 2 == 0])
          count = order[i];
      if (count < 0) begin
        core_reset(1 + flips % 2, 2.3);
        flips++;
        cycles(8);
        continue;
      end
      edge_aligned = (count - start) % 2 == 0;
      place        = edge_aligned ? "on an hclk edge" : "between hclk edges";

      // a pin low for less than one period can fall between the link monitor's samples
      hold   = 2 + (cases / 2) % 6;
      offset = 0.3 + real'((cases * 13) % 69) / 10.0;

      wr(SLOT_COMMIT, 32'h2);
      #0.1;
      if (slot_p != 5'd31 && slot_p != 5'd0)
        fail($sformatf("commit_reset: SLOT_COMMIT data phase ended in slot %0d, not within two cycles of a wrap", slot_p));

      // the cycle of the chosen count in the round after the wrap
      while (!wrapped || slot_p != 5'(count)) begin
        if (slot_p == 5'd0)
          wrapped = 1'b1;
        if (!wrapped || slot_p != 5'(count)) begin
          @(posedge core_clk);
          #0.1;
        end
      end
      if ((hclk === 1'b1) != edge_aligned)
        fail($sformatf("commit_reset: count %0d cycle alignment to hclk is not the one chosen", count));
      reset_pulse(1'b1, hold, offset - 0.1, period / 2.0 - 0.4);

      rd(SLOT_COMMIT, d);
      if (d[2:0] !== 3'b010)
        fail($sformatf("commit_reset: core_rst_n fell %0.1f ns into count %0d, starting %s: SLOT_COMMIT %h after the fall, expected 2",
                       offset, count, place, d[2:0]));
      wait (!pulse_busy);
      watch_rounds(reset_table, committed);
      expect_reg(SLOT_COMMIT, 32'h7, 32'h2, $sformatf("commit_reset: count %0d, pending after the reset", count));

      // from the first wrap after the reset every grant follows the committed table
      do begin
        @(posedge core_clk);
        #0.1;
      end while (slot_p != 5'd31);
      @(posedge core_clk);
      #0.1;
      expect_owners(1, committed[1]);
      cycles(70);
      for (int o = 0; o < 3; o++)
        if (owner_grants[1][o] == 0)
          fail($sformatf("commit_reset: count %0d, no grant of core %0d after the wrap", count, o));
      if (!round_moved[1])
        fail($sformatf("commit_reset: core_rst_n fell %0.1f ns into count %0d, starting %s: no round followed the committed table",
                       offset, count, place));
      owner_check[1] = 1'b0;
      round_watch    = 1'b0;
      expect_reg(SLOT_COMMIT, 32'h7, 32'h0, $sformatf("commit_reset: count %0d, pending after the landing wrap", count));
      outcome = all_errors() == errors_before ? "table landed whole at the first wrap after it" : "MISMATCH";
      $display("commit_reset: core_rst_n fell %0.1f ns into count %0d, starting %s, low for %0d edges: %s",
               offset, count, place, hold, outcome);
      done[count][edge_aligned] = 1'b1;
      remaining--;
      cases++;
    end
    if (remaining > 0)
      fail($sformatf("commit_reset: %0d cases not reached", remaining));
    expect_reg(SLOT0_LO + 8, 32'hFFFF_FFFF, committed[1][31:0], "commit_reset: shadow table 1 low kept");
    expect_reg(SLOT0_LO + 12, 32'hFFFF_FFFF, committed[1][63:32], "commit_reset: shadow table 1 high kept");
    traffic(1'b0);
    tag_cores(1'b0);
    cycles(30);
    expect_no_overrun_drift("commit_reset end");
    $display("commit_reset: %0d core resets inside a pending commit's round, %0d more to move the hclk alignment",
             cases, flips);
  endtask

  // ==========================================================================
  // ecc_neighbours: uncorrectable records among single transfers
  // ==========================================================================
  // Each injection makes one record uncorrectable in a control bit and a check
  // bit. The link monitor holds every other replayed word to the model, and
  // the checker's HWDATA is noise outside write data phases, so a record taken
  // for the wrong phase shows as a wrong word or a data divergence.
  task automatic test_ecc_neighbours();
    int bits [4] = '{32, 33, 34, 77};
    fresh_start();
    guard_tables(3);
    for (int k = 0; k < 3; k++)
      target_waits(k, 0, 2);
    set_lags(16, 16, 16);
    link_set(0, "noise", 1);
    g_pair[0].u_core.targets   = 3'b111;
    g_pair[0].u_core.write_pct = 50;
    g_pair[0].u_core.burst_pct = 0;
    g_pair[0].u_core.gap_max   = 0;
    g_pair[0].u_core.run       = 1'b1;
    enable_pairs(3'b001);
    cycles(40);
    for (int i = 0; i < 32; i++) begin
      g_pair[0].u_core.gap_max = i % 3;
      neighbour_case(bits[i % 4], 88 + (i / 4 + i) % 8);
    end
    $display("ecc_neighbours: 32 uncorrectable records, each of bits 32, 33, 34 and 77 with every check bit");
    traffic(1'b0);
    cycles(30);
    link_set(0, "noise", 0);
    expect_reg(STATUS, 32'h01C0, 32'h0, "ecc_neighbours: no corrected error");

    write_phase_starts();
  endtask

  task automatic neighbour_case(input int bit_a, input int bit_b);
    string       what       = $sformatf("ECC_INJ bits %0d and %0d", bit_a, bit_b);
    int          err_prior  = link_get(0, "err_count");
    int          div_prior  = link_get(0, "div_count");
    int          ue_prior   = link_get(0, "ue_seen");
    int          divs;
    logic [31:0] count_prior;
    logic [31:0] cause;
    logic [2:0]  classes   = bit_a == 77 ? 3'b000 : bit_a == 34 ? 3'b010 : 3'b011;
    rd(ECC_COUNT0, count_prior);

    // The uncorrected record itself is compared, so a flipped HTRANS or
    // HWRITE may diverge once, in the address and control classes only.
    link_set(0, "err_any", 1);
    link_set(0, "div_any", bit_a != 77);
    if (bit_a == 77)
      g_pair[0].u_link.ue_mask = 34'h1_0000_0000;
    wr(ECC_INJ, 32'h8001_0000 | 32'(bit_b << 8) | 32'(bit_a));
    if (bit_a == 77) begin
      link_set(0, "ue_lo", ctl_last_end - 1 + 16);
      link_set(0, "ue_hi", ctl_last_end + 6 + 16);
    end
    cycles(50);
    expect_reg(ECC_COUNT0, 32'hFFFF_FFFF, count_prior + 32'h0001_0000, {what, ": ECC_COUNT0"});
    if (link_get(0, "err_count") != err_prior + 1)
      fail($sformatf("%s: %0d flag_err pulses, expected 1", what, link_get(0, "err_count") - err_prior));
    if (bit_a == 77 && link_get(0, "ue_seen") != ue_prior + 1)
      fail($sformatf("%s: the flipped HREADY did not show in the replay", what));
    divs = link_get(0, "div_count") - div_prior;
    rd(DIV_CAUSE0, cause);
    if (divs > 1 || (bit_a < 34 && divs != 1) || (divs == 0 && cause[2:0] !== 3'b000) ||
        (divs == 1 && (cause[1] !== 1'b1 || (cause[2:0] & ~classes) !== 3'b000)))
      fail($sformatf("%s: %0d flag_div pulses with DIV_CAUSE0 %b", what, divs, cause[2:0]));
    link_set(0, "ue_lo", -1);
    link_set(0, "ue_hi", -1);
    link_set(0, "err_any", 0);
    link_set(0, "div_any", 0);
    wr(DIV_CAUSE0, 32'h7);
    wr(STATUS, 32'h7FFF);

    // write data are still compared after the uncorrected record
    div_prior = link_get(0, "div_count");
    link_set(0, "inject", 2);
    wait_taken(0, "inject", 400);
    cycles(24);
    if (link_get(0, "div_count") != div_prior + 1)
      fail($sformatf("%s: %0d flag_div pulses for a write data divergence after it", what,
                     link_get(0, "div_count") - div_prior));
    expect_reg(DIV_CAUSE0, 32'h7, 32'h4, {what, ": cause of the write data divergence after it"});
    wr(DIV_CAUSE0, 32'h7);
    wr(STATUS, 32'h7FFF);
  endtask

  // A pair enabled while its core is in the data phase of a write starts with
  // records that are not write data phases, because the write was accepted
  // before the trace. The checker's HWDATA is noise in those records.
  task automatic write_phase_starts();
    for (int k = 0; k < 3; k++)
      target_waits(k, 1, 2);
    for (int n = 0; n < 3; n++)
      link_set(n, "noise", 1);
    traffic(1'b1, 3'b111, 100, 0, 0);
    wr(CTRL, 32'h0);
    cycles(20);
    enable_pairs(3'b111);
    for (int i = 0; i < 12; i++) begin
      restart_pair(i % 3);
      cycles(30);
    end
    traffic(1'b0);
    cycles(30);
    for (int n = 0; n < 3; n++)
      link_set(n, "noise", 0);
    expect_reg(STATUS, 32'h0FFF, 32'h0, "ecc_neighbours: traces started in write data phases");
    expect_no_overrun_drift("ecc_neighbours end");
  endtask

  // ==========================================================================
  // ecc_start: uncorrectable HTRANS at the start of a trace
  // ==========================================================================
  // Pair 0 is enabled while its core is idle, and one record is made
  // uncorrectable in HTRANS and a check bit: a leading IDLE record, which reads
  // back as BUSY or NONSEQ, or the first non-IDLE record, which reads back as
  // SEQ or IDLE. The trace starts at the record as it was recorded, so only a
  // hit first record may diverge, in the control class, and every other record
  // is compared as recorded.
  int inj_landing = -1;

  task automatic test_ecc_start();
    int bit_a;
    int bit_b;
    bit first;
    int lag;
    fresh_start();
    guard_tables(3);
    for (int k = 0; k < 3; k++)
      target_waits(k, 0, 2);
    g_pair[0].u_core.targets   = 3'b111;
    g_pair[0].u_core.write_pct = 50;
    g_pair[0].u_core.burst_pct = 20;
    g_pair[0].u_core.gap_max   = 1;
    find_landing();

    // each HTRANS bit with every check bit, over both places and four lags
    for (int i = 0; i < 16; i++) begin
      bit_a = 32 + i % 2;
      first = (i / 2) % 2;
      bit_b = 88 + 2 * (i / 4) + ((i % 2) ^ first);
      lag   = 16 + 8 * (i / 4);
      start_case(bit_a, bit_b, first, lag, (i / 4) % 2 == 0 ? 30 : 1);
    end
    $display("ecc_start: 16 uncorrectable HTRANS records at trace starts, each ECC_INJ landing %0d cycles after its address phase",
             inj_landing);
    wr(CTRL, 32'h0);
    cycles(30);
    expect_reg(STATUS, 32'h0FFF, 32'h0, "ecc_start end");
  endtask

  // The cycle of the record that an ECC_INJ write hits is found once, from a
  // data bit of an idle record, whose replayed response shows the error.
  task automatic find_landing();
    logic [31:0] count_prior;
    int          ue_prior = link_get(0, "ue_seen");
    rd(ECC_COUNT0, count_prior);
    wr(LAG0, 32'd16);
    link_set(0, "err_any", 1);
    link_set(0, "ue_mask", 1);
    wr(CTRL, 32'h1);
    cycles(4);
    wr(ECC_INJ, 32'h8001_0000 | 32'(88 << 8) | 32'd45);
    link_set(0, "ue_lo", ctl_last_start + 16);
    link_set(0, "ue_hi", ctl_last_end + 6 + 16);
    cycles(40);
    if (link_get(0, "ue_seen") != ue_prior + 1)
      fail("ecc_start: the double error in an idle record's HRDATA did not show in the replay");
    else
      inj_landing = link_get(0, "ue_index") - 16 - int'(ctl_last_start);
    expect_reg(ECC_COUNT0, 32'hFFFF_FFFF, count_prior + 32'h0001_0000, "ecc_start landing: ECC_COUNT0");
    link_set(0, "ue_lo", -1);
    link_set(0, "ue_hi", -1);
    link_set(0, "ue_mask", 0);
    link_set(0, "err_any", 0);
    wr(CTRL, 32'h0);
    wr(STATUS, 32'h7FFF);
  endtask

  // core 0's first transfer in cycle t
  task automatic first_fetch_at(input int t);
    #1.0;
    while (cycle < t - 1) begin
      @(posedge core_clk);
      #1.0;
    end
    if (cycle != t - 1)
      fail($sformatf("ecc_start: first transfer due in cycle %0d, set in cycle %0d", t, cycle + 1));
    g_pair[0].u_core.gap_left = 0;
    core_run(0, 1'b1);
  endtask

  task automatic start_case(input int bit_a, input int bit_b, input bit first, input int lag, input int gap);
    string       what = $sformatf("ECC_INJ bits %0d and %0d in a leading IDLE record, lag %0d", bit_a, bit_b, lag);
    int          err_prior;
    int          div_prior;
    int          sent_prior;
    int          sent;
    int          divs;
    int          hit;
    int          start;
    int unsigned write_start;
    logic [31:0] count_prior;
    logic [31:0] c0;
    logic [31:0] c1;
    logic [31:0] cause;

    if (first)
      what = $sformatf("ECC_INJ bits %0d and %0d in the first non-IDLE record, lag %0d", bit_a, bit_b, lag);

    // disabled, idle, new lag
    wr(CTRL, 32'h0);
    core_run(0, 1'b0);
    cycles(30);
    wr(LAG0, lag);
    rd(ECC_COUNT0, count_prior);
    rd(CMP_COUNT0, c0);
    err_prior  = link_get(0, "err_count");
    div_prior  = link_get(0, "div_count");
    sent_prior = link_get(0, "compared");
    link_set(0, "err_any", 1);
    link_set(0, "div_any", first);

    // enabled while idle, then the injection and the first transfer
    wr(CTRL, 32'h1);
    cycles(3);
    write_start = ctl_last_start;
    fork
      wr(ECC_INJ, 32'h8001_0000 | 32'(bit_b << 8) | 32'(bit_a));
      begin
        wait (ctl_last_start != write_start);
        first_fetch_at(ctl_last_start + inj_landing + (first ? 0 : gap));
      end
    join
    hit = ctl_last_start + inj_landing;
    cycles(lag + 120);
    rd(CMP_COUNT0, c1);
    sent = link_get(0, "compared") - sent_prior;
    core_run(0, 1'b0);
    cycles(lag + 30);

    // the trace started where the case meant
    start = link_get(0, "sot_dep") - lag;
    if (first ? start != hit : start != hit + gap)
      fail($sformatf("%s: the trace started in cycle %0d and the injection hit cycle %0d", what, start, hit));

    // one UE, one flag_err, no link fault, and the hit first record's divergence
    expect_reg(ECC_COUNT0, 32'hFFFF_FFFF, count_prior + 32'h0001_0000, {what, ": ECC_COUNT0"});
    if (link_get(0, "err_count") != err_prior + 1)
      fail($sformatf("%s: %0d flag_err pulses, expected 1", what, link_get(0, "err_count") - err_prior));
    divs = link_get(0, "div_count") - div_prior;
    rd(DIV_CAUSE0, cause);
    if (divs != int'(first) || cause[2:0] !== (first ? 3'b010 : 3'b000))
      fail($sformatf("%s: %0d flag_div pulses with DIV_CAUSE0 %b", what, divs, cause[2:0]));
    expect_link_status(0, 32'h0, what);
    expect_reg(STATUS, 32'h0249, first ? 32'h0201 : 32'h0200, {what, ": STATUS"});
    if (int'(c1 - c0) > sent || int'(c1 - c0) + 12 < sent)
      fail($sformatf("%s: %0d compares for %0d compared requests sent", what, c1 - c0, sent));
    link_set(0, "err_any", 0);
    link_set(0, "div_any", 0);
    wr(LINK_STATUS0, 32'h3F);
    wr(DIV_CAUSE0, 32'h7);
    wr(STATUS, 32'h7FFF);
  endtask

  // ==========================================================================
  // w1c_reset: W1C clears that complete just before hrst_n falls
  // ==========================================================================
  task automatic test_w1c_reset();
    real offsets [7] = '{0.1, 1.2, 2.5, 3.7, 4.9, 6.2, 7.4};
    fresh_start();
    guard_tables(1);
    set_lags(16, 16, 16);
    traffic(1'b1, 3'b111, 50, 20, 1);
    enable_pairs(3'b111);
    cycles(40);
    for (int i = 0; i < 21; i++)
      w1c_case(i / 7, i % 3, offsets[i % 7], 2 + i % 4);
    traffic(1'b0);
    cycles(30);
    $display("w1c_reset: STATUS, DIV_CAUSEn and LINK_STATUSn each cleared by a write that hrst_n follows by 0.1 to 7.4 ns");
  endtask

  // Register 0 is STATUS with ECC_CE[n] set, 1 DIV_CAUSEn after an address
  // divergence, 2 LINK_STATUSn after a parity error.
  task automatic w1c_case(input int register, input int n, input real offset, input int hold);
    string       names [3] = '{"STATUS", "DIV_CAUSE", "LINK_STATUS"};
    logic [11:0] a         = register == 0 ? STATUS : register == 1 ? DIV_CAUSE0 + 12'(4 * n) : LINK_STATUS0 + 12'(4 * n);
    logic [31:0] mask      = register == 0 ? 32'h7FFF : register == 1 ? 32'h7 : 32'h3F;
    logic [31:0] bits      = register == 0 ? 32'(64 << n) : register == 1 ? 32'h1 : L_PARITY;
    string       what      = $sformatf("%s%0s, hrst_n %0.1f ns after the W1C write", names[register],
                                       register == 0 ? "" : $sformatf("%0d", n), offset);
    clear_status();
    case (register)
      0: begin
        wr(ECC_INJ, 32'h8000_0032 | 32'(n << 20));
        cycles(50);
      end
      1: begin
        link_set(n, "inject", 0);
        wait_taken(n, "inject", 2000);
        cycles(24);
      end
      default: begin
        link_set(n, "err_any", 1);
        link_set(n, "par_data", 0);
        link_set(n, "par_lane", n);
        wait_taken(n, "par_lane");
        cycles(20);
        link_set(n, "err_any", 0);
      end
    endcase
    expect_reg(a, mask, bits, {what, ": before the write"});

    // wr returns on the hclk edge that completes the write
    wr(a, register == 0 ? bits : mask);
    #(offset);
    hrst_n = 1'b0;
    cycles(hold);
    #(period / 2.0 + 0.3);
    hrst_n = 1'b1;
    cycles(6);
    expect_reg(a, mask, 32'h0, {what, ": after the reset"});
    clear_status();
    enable_pairs(3'b111);
  endtask

  // ==========================================================================
  // Test selection, watchdog and verdict
  // ==========================================================================
  task automatic set_phases(input real p0, input real p1, input real p2);
    g_pair[0].u_link.phase = p0;
    g_pair[1].u_link.phase = p1;
    g_pair[2].u_link.phase = p2;
    g_pair[0].u_link.period = period;
    g_pair[1].u_link.period = period;
    g_pair[2].u_link.period = period;
    // in zero-delay simulation the aperture lies at the core edge, with no width
    g_pair[0].u_link.shift_free = p0 < 0.05 || p0 > period - 0.05;
    g_pair[1].u_link.shift_free = p1 < 0.05 || p1 > period - 0.05;
    g_pair[2].u_link.shift_free = p2 < 0.05 || p2 > period - 0.05;
  endtask

  // a run names one test, or several separated by commas that run in order
  string names [$];

  function automatic int test_index(input string name);
    case (name)
      "workload":       return 0;
      "divergence":     return 1;
      "lag_phase":      return 2;
      "reset_core":     return 3;
      "reset_ctl":      return 4;
      "reset_link":     return 5;
      "parity":         return 6;
      "ecc":            return 7;
      "slots":          return 8;
      "bursts_errors":  return 9;
      "start_turn":     return 10;
      "model_cases":    return 11;
      "slot_starve":    return 12;
      "commit_reset":   return 13;
      "ecc_neighbours": return 14;
      "w1c_reset":      return 15;
      "ecc_start":      return 16;
      default:          return -1;
    endcase
  endfunction

  initial begin
    int from = 0;
    $timeformat(-9, 1, " ns", 8);
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period));
    for (int i = 0; i <= test.len(); i++)
      if (i == test.len() || test[i] == ",") begin
        names.push_back(test.substr(from, i - 1));
        from = i + 1;
      end
    case (names[0])
      "divergence": set_phases(0.9, 3.75, 6.6);
      "lag_phase":  set_phases(0.5, 7.0, 3.75);
      "reset_core": set_phases(2.5, 4.0, 5.5);
      "reset_ctl":  set_phases(3.0, 4.5, 6.0);
      "reset_link": set_phases(2.0, 3.5, 5.0);
      "parity":     set_phases(1.5, 3.75, 6.0);
      "ecc":        set_phases(2.0, 4.0, 6.0);
      "model_cases": set_phases(2.5, 4.5, 6.5);
      default:      set_phases(2.0, 3.75, 5.5);
    endcase
    start_up();
    foreach (names[i]) begin
      if (test_index(names[i]) < 0) begin
        fail($sformatf("unknown test %s", names[i]));
        break;
      end
      selected = test_index(names[i]);
      wait (selected < 0);
    end
    finish();
  end

  // one process per test, which keeps each compiled coroutine small
  int selected = -1;

  initial begin wait (selected ==  0); test_workload();       selected = -1; end
  initial begin wait (selected ==  1); test_divergence();     selected = -1; end
  initial begin wait (selected ==  2); test_lag_phase();      selected = -1; end
  initial begin wait (selected ==  3); test_reset_core();     selected = -1; end
  initial begin wait (selected ==  4); test_reset_ctl();      selected = -1; end
  initial begin wait (selected ==  5); test_reset_link();     selected = -1; end
  initial begin wait (selected ==  6); test_parity();         selected = -1; end
  initial begin wait (selected ==  7); test_ecc();            selected = -1; end
  initial begin wait (selected ==  8); test_slots();          selected = -1; end
  initial begin wait (selected ==  9); test_bursts_errors();  selected = -1; end
  initial begin wait (selected == 10); test_start_turn();     selected = -1; end
  initial begin wait (selected == 11); test_model_cases();    selected = -1; end
  initial begin wait (selected == 12); test_slot_starve();    selected = -1; end
  initial begin wait (selected == 13); test_commit_reset();   selected = -1; end
  initial begin wait (selected == 14); test_ecc_neighbours(); selected = -1; end
  initial begin wait (selected == 15); test_w1c_reset();      selected = -1; end
  initial begin wait (selected == 16); test_ecc_start();      selected = -1; end

  task automatic finish();
    int words = 0;
    for (int n = 0; n < 3; n++)
      words += link_get(n, "words");
    $display("test %s: %0d cycles, %0d replayed words and %0d DMA words checked",
             test, cycle, words, dma_checked);
    if (words == 0)
      fail("no replayed word was checked");
    if (all_errors() == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", all_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #(400_000.0);
    fail("watchdog: test did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
