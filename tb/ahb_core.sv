// ============================================================================
// ahb_core.sv : AHB-Lite master standing in for one main core
// ============================================================================
`timescale 1ns/1ps

module ahb_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  id,
  input  logic        hready,
  input  logic        hresp,
  input  logic [31:0] hrdata,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata
);

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] BUSY   = 2'd1;
  localparam logic [1:0] NONSEQ = 2'd2;
  localparam logic [1:0] SEQ    = 2'd3;
  localparam logic [2:0] SINGLE = 3'd0;
  localparam logic [2:0] WRAP4  = 3'd2;
  localparam logic [2:0] INCR4  = 3'd3;

  // traffic settings, written by the testbench
  bit          run          = 1'b0;
  logic [2:0]  targets      = 3'b111;
  int          write_pct    = 50;
  int          burst_pct    = 20;
  int          gap_max      = 3;
  int          unmapped_pct = 0;
  int          error_pct    = 0;
  int          size_mix     = 1;
  bit          noise        = 1'b1;
  bit          busy_in_reset = 1'b1;
  bit          busy_stream  = 1'b0;
  int          busy_pct     = 90;
  bit          tag          = 1'b0;
  bit          fixed_addr   = 1'b0;

  // one single word read of shot_addr, issued at the next ready edge
  bit          shot         = 1'b0;
  logic [31:0] shot_addr    = '0;

  // counts, read by the testbench
  int unsigned accepted = 0;
  int unsigned completed = 0;
  int unsigned errors_seen = 0;
  int unsigned busy_cycles = 0;
  int unsigned bursts [3][2];

  logic [31:0] seed;
  int          beats_left;
  int          gap_left;
  logic [31:0] burst_base;
  logic        d_active;
  logic        d_write;
  logic [31:0] d_wdata;

  function automatic logic [31:0] rnd();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  function automatic int pick(input int pct);
    return int'(rnd() % 100) < pct;
  endfunction

  function automatic logic [31:0] target_base();
    logic [1:0] k;
    do
      k = 2'(rnd() % 3);
    while (!targets[k]);
    case (k)
      2'd0:    return 32'h0000_0000;
      2'd1:    return 32'h2000_0000;
      default: return 32'h4000_0000;
    endcase
  endfunction

  task automatic new_transfer();
    logic [31:0] base;
    logic [31:0] offset;
    if (pick(unmapped_pct))
      base = {4'h1 + 4'(2 * (rnd() % 6)), 28'd0};
    else
      base = target_base();
    offset = {16'd0, rnd() & 32'h0000_FFFF};
    if (fixed_addr)
      offset = '0;
    if (tag)
      offset[25:24] = id;
    if (pick(error_pct))
      offset[27:20] = 8'hEE;
    htrans = NONSEQ;
    hwrite = pick(write_pct);
    hprot  = 4'(rnd());
    if (pick(burst_pct)) begin
      hsize      = 3'd2;
      hburst     = pick(50) ? INCR4 : WRAP4;
      burst_base = base | offset;
      if (hburst == INCR4)
        burst_base[3:0] = 4'd0;
      else
        burst_base[1:0] = 2'd0;
      haddr      = burst_base;
      beats_left = 3;
      if (base[31:28] == 4'h0 || base[31:28] == 4'h2 || base[31:28] == 4'h4)
        bursts[base[30:29]][hburst == INCR4 ? 0 : 1]++;
    end else begin
      hburst = SINGLE;
      hsize  = size_mix ? 3'(rnd() % 3) : 3'd2;
      haddr  = base | offset;
      if (hsize == 3'd1)
        haddr[0] = 1'b0;
      if (hsize == 3'd2)
        haddr[1:0] = 2'b00;
      beats_left = 0;
    end
    gap_left = gap_max > 0 ? int'(rnd() % (gap_max + 1)) : 0;
  endtask

  task automatic next_beat();
    htrans = SEQ;
    if (hburst == INCR4)
      haddr = haddr + 32'd4;
    else
      haddr = {haddr[31:4], haddr[3:0] + 4'd4};
    beats_left--;
  endtask

  // BUSY or IDLE with every field new in every cycle
  task automatic busy_cycle();
    htrans = pick(busy_pct) ? BUSY : IDLE;
    haddr  = rnd();
    hwrite = rnd() & 1;
    hsize  = 3'(rnd());
    hburst = 3'(rnd());
    hprot  = 4'(rnd());
    if (htrans == BUSY)
      busy_cycles++;
  endtask

  task automatic idle_cycle();
    htrans = IDLE;
    if (noise) begin
      haddr  = rnd();
      hwrite = rnd() & 1;
      hsize  = 3'(rnd());
      hburst = 3'(rnd());
      hprot  = 4'(rnd());
    end
  endtask

  initial begin
    seed       = 32'h1234_5677 + 32'(id) * 32'h0101_3579;
    beats_left = 0;
    gap_left   = 0;
    d_active   = 1'b0;
    d_write    = 1'b0;
    d_wdata    = '0;
    haddr      = '0;
    htrans     = IDLE;
    hwrite     = 1'b0;
    hsize      = 3'd2;
    hburst     = SINGLE;
    hprot      = '0;
    hwdata     = '0;
  end

  // A reset pin that falls after an edge acts from the next edge, so HWDATA
  // is held until the first edge after the fall, as a core that shares
  // core_rst_n with the block must hold it.
  always begin
    logic ready;
    logic up;
    @(posedge clk);
    ready = hready;
    up    = rst_n;
    #0.5;
    if (!up) begin
      // the block drops every transfer in reset, so restart with a single
      d_active   = 1'b0;
      beats_left = 0;
      if (htrans == SEQ) begin
        htrans = NONSEQ;
        hburst = SINGLE;
      end
      if (htrans == IDLE && run && busy_in_reset)
        new_transfer();
      else if (htrans == IDLE)
        idle_cycle();
    end else if (ready) begin
      if (d_active) begin
        completed++;
        if (hresp)
          errors_seen++;
      end
      d_active = htrans[1];
      d_write  = hwrite;
      d_wdata  = rnd();
      if (htrans[1])
        accepted++;
      if (beats_left > 0)
        next_beat();
      else if (shot) begin
        shot   = 1'b0;
        htrans = NONSEQ;
        hwrite = 1'b0;
        hsize  = 3'd2;
        hburst = SINGLE;
        haddr  = shot_addr;
      end else if (busy_stream)
        busy_cycle();
      else if (!run)
        idle_cycle();
      else if (gap_left > 0) begin
        gap_left--;
        idle_cycle();
      end else
        new_transfer();
    end
    hwdata = d_active && d_write ? d_wdata : rnd();
  end

endmodule
