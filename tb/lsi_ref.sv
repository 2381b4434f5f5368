// ============================================================================
// lsi_ref.sv : reference model of lsi from its specification
// ============================================================================
`timescale 1ns/1ps

module lsi_ref (
  input  logic        core_clk,
  input  logic        hclk,
  input  logic        core_rst_n,
  input  logic        hrst_n,

  input  logic [31:0] mc_haddr  [3],
  input  logic [1:0]  mc_htrans [3],
  input  logic        mc_hwrite [3],
  input  logic [2:0]  mc_hsize  [3],
  input  logic [2:0]  mc_hburst [3],
  input  logic [3:0]  mc_hprot  [3],
  input  logic [31:0] mc_hwdata [3],

  input  logic [1:0]  tgt_htrans [3],
  input  logic        tgt_hready [3],
  input  logic        tgt_hresp  [3],
  input  logic [31:0] tgt_hrdata [3],

  input  logic        ctl_hsel,
  input  logic [11:0] ctl_haddr,
  input  logic [1:0]  ctl_htrans,
  input  logic        ctl_hwrite,
  input  logic [2:0]  ctl_hsize,
  input  logic [31:0] ctl_hwdata,
  input  logic        ctl_hready,

  output logic        core_up,
  output logic        mc_hready_p [3],
  output logic        mc_hresp_p  [3],
  output logic [31:0] mc_hrdata_p [3],
  output logic        tgt_addr_p  [3],
  output logic [31:0] tgt_haddr_p [3],
  output logic        tgt_hwrite_p [3],
  output logic [2:0]  tgt_hsize_p [3],
  output logic [3:0]  tgt_hprot_p [3],
  output logic        tgt_wvalid_p [3],
  output logic [31:0] tgt_hwdata_p [3],
  output logic [2:0]  overrun,
  output logic [4:0]  slot,

  output logic [33:0] dep_resp [3],
  output logic [76:0] dep_req  [3],
  output logic        dep_sot  [3],
  output logic [2:0]  dep_meta [3],

  output logic        hclk_up,
  output logic        ctl_hreadyout_p,
  output logic        ctl_hresp_p,
  output logic [31:0] ctl_hrdata_p,
  output logic [31:0] ctl_hrdata_mask,
  output logic [2:0]  pair_en,
  output logic [7:0]  lag [3]
);

  localparam logic [1:0]  IDLE    = 2'd0;
  localparam logic [1:0]  NONSEQ  = 2'd2;
  localparam logic [33:0] RESP_IDLE = 34'h1_0000_0000;
  localparam int          HIST    = 512;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================
  logic core_sync;
  logic hclk_sync;
  logic core_copy;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      core_sync <= 1'b0;
      core_up   <= 1'b0;
    end else begin
      core_sync <= 1'b1;
      core_up   <= core_sync;
    end

  // The arbiter, the request state and the target ports change only on edges.
  // Their copy of the reset is released one edge after the rest of the domain.
  initial
    core_copy = 1'b0;

  always @(posedge core_clk)
    core_copy <= core_up;

  always_ff @(posedge hclk or negedge hrst_n)
    if (!hrst_n) begin
      hclk_sync <= 1'b0;
      hclk_up   <= 1'b0;
    end else begin
      hclk_sync <= 1'b1;
      hclk_up   <= hclk_sync;
    end

  // configuration registers and commits follow a copy released one hclk edge late
  logic hclk_copy;

  initial
    hclk_copy = 1'b0;

  always @(posedge hclk)
    hclk_copy <= hclk_up;

  // ==========================================================================
  // Core cycle count, also read by the control port model
  // ==========================================================================
  int unsigned mcyc = 0;

  always @(posedge core_clk)
    mcyc <= mcyc + 1;

  // ==========================================================================
  // Control port registers
  // ==========================================================================
  // A word write to LAGn spends K_LAG_WAIT, then K_LAG_DONE or the two ERROR cycles.
  typedef enum int {K_NONE, K_WRITE, K_READ, K_READ_WAIT, K_ERR1, K_ERR2, K_LAG_WAIT, K_LAG_DONE, K_SLOT} kind_t;

  kind_t       dp_kind;
  logic        hreadyout_r;
  logic        hresp_r;
  logic [11:0] dp_addr;
  logic [31:0] shadow [6];
  logic [14:0] irq_en;
  logic [2:0]  commit_req;
  logic [2:0]  commit_ack;
  logic [2:0]  commit_done;
  int unsigned commit_cycle [3];
  logic        status_clr_tog;
  logic [14:0] status_clr_val;

  function automatic bit mapped(input logic [11:0] a);
    case (a)
      12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018,
      12'h020, 12'h024, 12'h030,
      12'h040, 12'h044, 12'h048, 12'h050, 12'h054, 12'h058,
      12'h060, 12'h064, 12'h068, 12'h070, 12'h074, 12'h078,
      12'h100, 12'h104, 12'h108, 12'h10C, 12'h110, 12'h114: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit lag_ok(input logic [31:0] v);
    return v >= 32'd16 && v <= 32'd240;
  endfunction

  function automatic bit is_lag(input logic [11:0] a);
    return a == 12'h010 || a == 12'h014 || a == 12'h018;
  endfunction

  // the refusal bit registered at the end of the wait state
  function automatic bit lag_refused(input logic [11:0] a, input logic [31:0] v);
    return pair_en[(a - 12'h010) >> 2] || !lag_ok(v);
  endfunction

  function automatic bit is_shadow(input logic [11:0] a);
    return a >= 12'h100 && a <= 12'h114;
  endfunction

  // a shadow write is refused while its table's commit is pending
  function automatic bit slot_refused(input logic [11:0] a);
    automatic int k = int'(a - 12'h100) >> 3;
    return commit_req[k] != commit_done[k];
  endfunction

  // reset slot tables: guards at odd entries and entry 30, owners (s / 2) mod 3
  function automatic logic [1:0] reset_owner(input int s);
    return s % 2 == 1 || s == 30 ? 2'd3 : 2'((s / 2) % 3);
  endfunction

  function automatic logic [31:0] reset_word(input int half);
    logic [31:0] w;
    for (int s = 0; s < 16; s++)
      w[2*s +: 2] = reset_owner(16 * half + s);
    return w;
  endfunction

  // read value and mask of the fields that the model predicts
  function automatic logic [63:0] read_value(input logic [11:0] a);
    case (a)
      12'h000: return {32'hFFFF_FFFF, 32'h4C53_4901};
      12'h004: return {32'h0000_0007, 29'd0, pair_en};
      12'h00C: return {32'h0000_7FFF, 17'd0, irq_en};
      12'h010: return {32'h0000_00FF, 24'd0, lag[0]};
      12'h014: return {32'h0000_00FF, 24'd0, lag[1]};
      12'h018: return {32'h0000_00FF, 24'd0, lag[2]};
      12'h100: return {32'hFFFF_FFFF, shadow[0]};
      12'h104: return {32'hFFFF_FFFF, shadow[1]};
      12'h108: return {32'hFFFF_FFFF, shadow[2]};
      12'h10C: return {32'hFFFF_FFFF, shadow[3]};
      12'h110: return {32'hFFFF_FFFF, shadow[4]};
      12'h114: return {32'hFFFF_FFFF, shadow[5]};
      default: return 64'd0;
    endcase
  endfunction

  // The copy is 0 from the first hclk edge after the pin falls, so the
  // configuration registers keep their values on that edge and hold their
  // reset values from the second. The control port is already in reset on the
  // first edge, so a write whose data phase ends there is lost.
  always @(posedge hclk)
    if (!hclk_copy) begin
      pair_en <= '0;
      irq_en  <= '0;
      for (int n = 0; n < 3; n++)
        lag[n] <= 8'd16;
      for (int i = 0; i < 6; i++)
        shadow[i] <= reset_word(i % 2);
      commit_req <= commit_ack;
    end

  always @(posedge hclk or negedge hclk_up) begin
    if (!hclk_up) begin
      dp_kind         <= K_NONE;
      dp_addr         <= '0;
      hreadyout_r     <= 1'b0;
      hresp_r         <= 1'b0;
      ctl_hrdata_p    <= '0;
      ctl_hrdata_mask <= '0;
    end else begin
      automatic kind_t       next_kind = K_NONE;
      automatic bit          wrote     = 1'b0;
      automatic logic [63:0] rv;

      // write of the data phase that ends here
      if (hclk_sync && (dp_kind == K_WRITE || dp_kind == K_LAG_DONE ||
                        (dp_kind == K_SLOT && !slot_refused(dp_addr)))) begin
        wrote = 1'b1;
        case (dp_addr)
          12'h004: pair_en <= ctl_hwdata[2:0];
          12'h008: begin
            status_clr_val <= ctl_hwdata[14:0];
            status_clr_tog <= ~status_clr_tog;
          end
          12'h00C: irq_en <= ctl_hwdata[14:0];
          12'h010: lag[0] <= ctl_hwdata[7:0];
          12'h014: lag[1] <= ctl_hwdata[7:0];
          12'h018: lag[2] <= ctl_hwdata[7:0];
          12'h020:
            for (int k = 0; k < 3; k++)
              if (ctl_hwdata[k]) begin
                if (commit_req[k] == commit_ack[k])
                  commit_req[k] <= ~commit_req[k];
                commit_cycle[k] <= mcyc + 1;
              end
          12'h100: shadow[0] <= ctl_hwdata;
          12'h104: shadow[1] <= ctl_hwdata;
          12'h108: shadow[2] <= ctl_hwdata;
          12'h10C: shadow[3] <= ctl_hwdata;
          12'h110: shadow[4] <= ctl_hwdata;
          12'h114: shadow[5] <= ctl_hwdata;
          default: ;
        endcase
      end

      // next data phase
      if (dp_kind == K_ERR1 || (dp_kind == K_SLOT && slot_refused(dp_addr)))
        next_kind = K_ERR2;
      else if (dp_kind == K_LAG_WAIT)
        next_kind = lag_refused(dp_addr, ctl_hwdata) ? K_ERR1 : K_LAG_DONE;
      else if (dp_kind == K_READ_WAIT)
        next_kind = K_READ;
      else if (ctl_hsel && ctl_hready && ctl_htrans[1]) begin
        dp_addr <= ctl_haddr;
        if (ctl_hsize != 3'd2 || ctl_haddr[1:0] != 2'b00 || !mapped(ctl_haddr))
          next_kind = K_ERR1;
        else if (ctl_hwrite && is_lag(ctl_haddr))
          next_kind = K_LAG_WAIT;
        else if (ctl_hwrite && is_shadow(ctl_haddr))
          next_kind = K_SLOT;
        else if (ctl_hwrite)
          next_kind = K_WRITE;
        else if (wrote)
          next_kind = K_READ_WAIT;
        else
          next_kind = K_READ;
      end
      dp_kind <= next_kind;

      // outputs of the next cycle
      hreadyout_r     <= !(next_kind == K_READ_WAIT || next_kind == K_ERR1 || next_kind == K_LAG_WAIT);
      hresp_r         <= next_kind == K_ERR1 || next_kind == K_ERR2;
      ctl_hrdata_mask <= '0;
      if (next_kind == K_READ) begin
        rv = read_value(dp_kind == K_READ_WAIT ? dp_addr : ctl_haddr);
        ctl_hrdata_p    <= rv[31:0];
        ctl_hrdata_mask <= rv[63:32];
      end
    end
  end

  // a shadow write is decided inside its data phase
  logic slot_error_now;

  assign slot_error_now  = dp_kind == K_SLOT && slot_refused(dp_addr);
  assign ctl_hreadyout_p = hreadyout_r && !slot_error_now;
  assign ctl_hresp_p     = hresp_r || slot_error_now;

  // ==========================================================================
  // Target data phases, as the targets see them
  // ==========================================================================
  logic dopen [3];

  initial
    for (int k = 0; k < 3; k++)
      dopen[k] = 1'b0;

  always @(posedge core_clk)
    for (int k = 0; k < 3; k++)
      if (tgt_htrans[k] == NONSEQ && tgt_hready[k])
        dopen[k] <= 1'b1;
      else if (tgt_hready[k])
        dopen[k] <= 1'b0;

  // ==========================================================================
  // Main-core ports, slot arbiter and target ports
  // ==========================================================================
  typedef enum int {S_IDLE, S_WAIT, S_ADDR, S_DATA, S_UNMAP} state_t;

  state_t      st       [3];
  logic [31:0] pa_addr  [3];
  logic        pa_write [3];
  logic [2:0]  pa_size  [3];
  logic [3:0]  pa_prot  [3];
  logic [1:0]  pa_tgt   [3];
  logic [31:0] pa_wdata [3];
  logic        pa_cap   [3];
  logic [1:0]  table_a  [3][32];
  logic        status_clr_seen;
  logic        mr_hready [3];
  logic        mr_hresp  [3];
  logic [31:0] mr_hrdata [3];
  logic        gr_write  [3];
  logic [31:0] gr_wdata  [3];

  // the core's pins go to 0 as soon as the reset pin falls
  always_comb
    for (int n = 0; n < 3; n++) begin
      mc_hready_p[n] = core_up && mr_hready[n];
      mc_hresp_p[n]  = core_up && mr_hresp[n];
      mc_hrdata_p[n] = core_up ? mr_hrdata[n] : '0;
    end

  function automatic logic [1:0] decode(input logic [3:0] top);
    case (top)
      4'h0:    return 2'd0;
      4'h2:    return 2'd1;
      4'h4:    return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  // The grant of the cycle in which the pin falls is still registered on the
  // first edge after it, and the arbiter's state is reset from the second.
  // The port is ready on the edge that releases the copy.
  always @(posedge core_clk) begin
    if (!core_copy) begin
      for (int n = 0; n < 3; n++) begin
        st[n]        <= S_IDLE;
        pa_cap[n]    <= 1'b0;
        mr_hready[n] <= 1'b1;
        mr_hresp[n]  <= 1'b0;
        mr_hrdata[n] <= '0;
      end
      for (int k = 0; k < 3; k++) begin
        tgt_addr_p[k] <= 1'b0;
        for (int s = 0; s < 32; s++)
          table_a[k][s] <= reset_owner(s);
      end
      slot            <= '0;
      status_clr_seen <= status_clr_tog;
    end else begin
      automatic state_t      nst   [3];
      automatic logic [31:0] wdata [3];
      automatic logic        ready [3];
      automatic logic [2:0]  ovr   = overrun;

      for (int k = 0; k < 3; k++)
        ready[k] = !tgt_addr_p[k] && !(dopen[k] && !tgt_hready[k]);

      // main-core ports
      for (int n = 0; n < 3; n++) begin
        nst[n]   = st[n];
        wdata[n] = pa_wdata[n];
        if (pa_cap[n]) begin
          wdata[n]    = mc_hwdata[n];
          pa_wdata[n] <= mc_hwdata[n];
          pa_cap[n]   <= 1'b0;
        end
        mr_hready[n] <= 1'b0;
        mr_hresp[n]  <= 1'b0;
        mr_hrdata[n] <= '0;
        case (st[n])
          S_IDLE:
            if (mc_hready_p[n] && mc_htrans[n][1]) begin
              pa_addr[n]  <= mc_haddr[n];
              pa_write[n] <= mc_hwrite[n];
              pa_size[n]  <= mc_hsize[n];
              pa_prot[n]  <= mc_hprot[n];
              pa_tgt[n]   <= decode(mc_haddr[n][31:28]);
              pa_cap[n]   <= 1'b1;
              if (decode(mc_haddr[n][31:28]) == 2'd3) begin
                nst[n] = S_UNMAP;
                mr_hresp[n] <= 1'b1;
              end else
                nst[n] = S_WAIT;
            end else
              mr_hready[n] <= 1'b1;
          S_UNMAP: begin
            nst[n] = S_IDLE;
            mr_hready[n] <= 1'b1;
            mr_hresp[n]  <= 1'b1;
          end
          S_ADDR:
            nst[n] = S_DATA;
          S_DATA: begin
            mr_hresp[n] <= tgt_hresp[pa_tgt[n]];
            if (tgt_hready[pa_tgt[n]]) begin
              nst[n] = S_IDLE;
              mr_hready[n] <= 1'b1;
              if (!pa_write[n])
                mr_hrdata[n] <= tgt_hrdata[pa_tgt[n]];
            end
          end
          default: ;
        endcase
      end

      // slot arbiter
      if (status_clr_tog != status_clr_seen) begin
        ovr &= ~status_clr_val[14:12];
        status_clr_seen <= status_clr_tog;
      end
      for (int k = 0; k < 3; k++) begin
        automatic logic [1:0] owner = table_a[k][slot];
        tgt_addr_p[k] <= 1'b0;
        if (owner != 2'd3 && st[owner] == S_WAIT && pa_tgt[owner] == 2'(k)) begin
          if (ready[k]) begin
            nst[owner]       = S_ADDR;
            tgt_addr_p[k]   <= 1'b1;
            tgt_haddr_p[k]  <= pa_addr[owner];
            tgt_hwrite_p[k] <= pa_write[owner];
            tgt_hsize_p[k]  <= pa_size[owner];
            tgt_hprot_p[k]  <= pa_prot[owner];
            gr_write[k]     <= pa_write[owner];
            gr_wdata[k]     <= wdata[owner];
          end else
            ovr[k] = 1'b1;
        end
      end
      overrun <= ovr;

      for (int n = 0; n < 3; n++)
        st[n] <= nst[n];

      // Table commits are taken at the wrap, and none from the first hclk edge
      // of a control port reset, because a cut shadow write may have landed.
      // A core reset pin that fell before the wrap edge keeps the commit for
      // the first wrap after the reset.
      slot <= slot + 5'd1;
      if (slot == 5'd31 && core_up)
        for (int k = 0; k < 3; k++)
          if (hclk_copy && commit_req[k] != commit_ack[k] && int'(mcyc + 1 - commit_cycle[k]) >= 2) begin
            for (int s = 0; s < 16; s++) begin
              table_a[k][s]      <= shadow[2*k][2*s +: 2];
              table_a[k][s + 16] <= shadow[2*k + 1][2*s +: 2];
            end
            commit_ack[k] <= commit_req[k];
          end
    end

    if (!core_up) begin
      for (int n = 0; n < 3; n++) begin
        mr_hready[n] <= 1'b0;
        mr_hresp[n]  <= 1'b0;
        mr_hrdata[n] <= '0;
      end
      overrun <= '0;
    end
  end

  // write data expected in each target data phase, kept through a core reset
  initial
    for (int k = 0; k < 3; k++)
      tgt_wvalid_p[k] = 1'b0;

  always @(posedge core_clk)
    for (int k = 0; k < 3; k++)
      if (tgt_addr_p[k] && tgt_hready[k]) begin
        tgt_wvalid_p[k] <= gr_write[k];
        tgt_hwdata_p[k] <= gr_wdata[k];
      end else if (tgt_hready[k])
        tgt_wvalid_p[k] <= 1'b0;

  // whether the request of core n waits in this cycle, and whether it is granted
  function automatic bit waiting(input int n);
    return st[n] == S_WAIT;
  endfunction

  function automatic bit grant_due(input int n);
    automatic int k = pa_tgt[n];
    return core_copy && st[n] == S_WAIT && k < 3 && table_a[k][slot] == 2'(n) &&
           !tgt_addr_p[k] && !(dopen[k] && !tgt_hready[k]);
  endfunction

  // the pending bit clears at the first hclk edge after the wrap edge
  always @(posedge hclk)
    commit_done <= commit_ack;

  initial begin
    commit_req     = '0;
    commit_ack     = '0;
    commit_done    = '0;
    status_clr_tog = 1'b0;
    status_clr_val = '0;
  end

  // ==========================================================================
  // Records, traces and replay
  // ==========================================================================
  logic [76:0] h_req  [3][HIST];
  logic [33:0] h_resp [3][HIST];
  logic        h_sot  [3][HIST];
  logic [2:0]  h_meta [3][HIST];
  int unsigned h_tid  [3][HIST];

  int unsigned trace_count = 0;
  int unsigned tid      [3];
  logic        en_prev  [3];
  logic        en_delay [3];
  logic        w_valid  [3];
  logic        w_write  [3];
  logic        w_seen   [3];
  logic        sot_done [3];

  initial
    for (int n = 0; n < 3; n++) begin
      en_prev[n]  = 1'b0;
      en_delay[n] = 1'b0;
      tid[n]      = 0;
      for (int i = 0; i < HIST; i++) begin
        h_tid[n][i]  = 0;
        h_req[n][i]  = '0;
        h_resp[n][i] = RESP_IDLE;
        h_sot[n][i]  = 1'b0;
        h_meta[n][i] = '0;
      end
    end

  always @(posedge core_clk) begin
    automatic int unsigned c = mcyc;
    for (int n = 0; n < 3; n++) begin
      automatic logic        en      = en_delay[n] && core_up;
      automatic logic        nonidle = mc_htrans[n] != IDLE;
      automatic logic        wdp;
      automatic logic        sot;
      automatic int unsigned i       = c % HIST;
      automatic int          t;
      automatic int unsigned j;

      if (en && !en_prev[n]) begin
        trace_count++;
        tid[n]      = trace_count;
        w_valid[n]  = 1'b0;
        w_write[n]  = 1'b0;
        w_seen[n]   = 1'b0;
        sot_done[n] = 1'b0;
      end
      en_prev[n] = en;

      // the enable is registered beside the pair, one cycle behind CTRL
      en_delay[n] = pair_en[n] && core_up;

      wdp = en && w_valid[n] && w_write[n] && !w_seen[n];
      sot = en && !sot_done[n] && nonidle;
      if (sot)
        sot_done[n] = 1'b1;

      h_req[n][i]  = {mc_hprot[n], mc_hburst[n], mc_hsize[n], mc_hwrite[n], mc_htrans[n],
                      mc_hwdata[n], mc_haddr[n]};
      h_resp[n][i] = {mc_hresp_p[n], mc_hready_p[n], wdp ? 32'd0 : mc_hrdata_p[n]};
      h_sot[n][i]  = sot;
      h_meta[n][i] = {en && sot_done[n], nonidle, wdp};
      h_tid[n][i]  = en ? tid[n] : 0;

      if (en) begin
        if (mc_hready_p[n] && nonidle) begin
          w_valid[n] = 1'b1;
          w_write[n] = mc_hwrite[n];
          w_seen[n]  = 1'b0;
        end else if (mc_hready_p[n])
          w_seen[n] = 1'b1;
      end

      // departure in cycle c+3 carries record t; it entered the buffer in cycle c-1
      t = int'(c) + 3 - int'(lag[n]);
      j = (c + HIST - 1) % HIST;
      if (t >= 0 && h_tid[n][t % HIST] != 0 && h_tid[n][j] == h_tid[n][t % HIST]) begin
        dep_resp[n] <= h_resp[n][t % HIST];
        dep_meta[n] <= h_meta[n][t % HIST];
        dep_sot[n]  <= h_sot[n][t % HIST];
      end else begin
        dep_resp[n] <= RESP_IDLE;
        dep_meta[n] <= t >= 0 ? {1'b0, h_meta[n][t % HIST][1:0]} : 3'd0;
        dep_sot[n]  <= 1'b0;
      end
      dep_req[n] <= t >= 0 ? h_req[n][t % HIST] : '0;
    end
  end

endmodule
